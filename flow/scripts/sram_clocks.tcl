# SRAM CLOCK TAPS
# Each SRAM clock pin gets a buffer of its own beside the pin, fed from the register tree at the point that leads the
# staging registers by the macro's hold time. The tap starts at the leaf of the nearest free register and climbs
# one level of the tree at a time until the hold slack at every input of that clock is at least sram_hold_target.
# The Liberty views ask 50 ps of hold at every input, where a staging register's clock-to-output and wire give
# about 20 ps at the fast corner, so a tap about 40 ps ahead of the staging leaves is expected.
namespace eval sram_clocks {
    variable inputs {
        clk {we_in ce_in addr_in* wd_in*}
        rclk {ren_in raddr_in*}
        wclk {wen_in waddr_in* wdata_in* wmask_in*}
    }

    proc input_pins {inst_name pin_name} {
        variable inputs
        set pins {}
        foreach iterm [[[ord::get_db_block] findInst $inst_name] getITerms] {
            set name [[$iterm getMTerm] getName]
            foreach pattern [dict get $inputs $pin_name] {
                if {[string match $pattern $name] && [$iterm getNet] ne "NULL"} {
                    lappend pins [sta::find_pin $inst_name/$name]
                }
            }
        }
        return $pins
    }

    # Worst slack of the paths that end on the pins, in ps.
    proc worst_slack {pins side} {
        set worst 1e9
        foreach path_end [find_timing_paths -path_delay $side -to $pins -group_path_count 1 -endpoint_path_count 1] {
            set worst [expr {min($worst, [sta::time_sta_ui [$path_end slack]])}]
        }
        return $worst
    }

    # The net one level up the tree: the input net of the buffer that drives this one, or "" at a gate or the root.
    proc parent {net} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return ""
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        return [$input getNet]
    }
}

# 15 ps, as the tree of cts-3 was designed. A higher target climbs the taps further up the trunk; hold repair
# covers the rest of the flow's margin.
set sram_hold_target 15.0
set sram_tap_buffer BUFx12_ASAP7_75t_L
# The pins join their leaves first and the buffers go in after one update of the parasitics, since the resizer
# refuses to edit a net whose parasitics went stale under it (EST-0104).
set sram_leaves {}
foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin_name clock_net
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lassign [$iterm getAvgXY] - x y
    set leaf [nearest_free_leaf $block $x $y $clock_net]
    if {$leaf eq ""} {
        error "sram_clocks: no register leaf of $clock_net for $inst_name/$pin_name"
    }
    $iterm connect $leaf
    lappend sram_leaves $leaf
}
estimate_parasitics -placement

set sram_taps {}
set dbu [$block getDbUnitsPerMicron]
foreach entry $::sram_clock_pins leaf $sram_leaves {
    lassign $entry inst_name pin_name clock_net
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lassign [$iterm getAvgXY] - x y
    set index [llength $sram_taps]
    insert_buffer -buffer_cell $sram_tap_buffer -net [$leaf getName] -load_pins [sta::find_pin $inst_name/$pin_name] \
        -buffer_name sram_clock_tap_$index -net_name sram_clock_$index \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set buffer [[[$iterm getNet] getFirstOutput] getInst]
    lappend sram_taps [list $inst_name $pin_name [$buffer getName] $leaf 0]
}

# Climb while hold at the macro inputs falls short and a level remains.
for {set round 0} {$round < 8} {incr round} {
    estimate_parasitics -placement
    set moved 0
    set updated {}
    foreach tap $sram_taps {
        lassign $tap inst_name pin_name buffer_name tap_net levels
        set pins [sram_clocks::input_pins $inst_name $pin_name]
        set hold [sram_clocks::worst_slack $pins min]
        set setup [sram_clocks::worst_slack $pins max]
        puts [format "sram_clocks: round %d %s/%s on %s (%d up): hold %.1f ps, setup %.1f ps" \
            $round $inst_name $pin_name [$tap_net getName] $levels $hold $setup]
        set up [sram_clocks::parent $tap_net]
        if {$hold < $sram_hold_target && $up ne ""} {
            set input [[$block findInst $buffer_name] findITerm A]
            $input disconnect
            $input connect $up
            set tap_net $up
            incr levels
            incr moved
        }
        lappend updated [list $inst_name $pin_name $buffer_name $tap_net $levels]
    }
    set sram_taps $updated
    if {$moved == 0} {
        break
    }
}
foreach tap $sram_taps {
    lassign $tap inst_name pin_name buffer_name tap_net levels
    puts "sram_clocks: $inst_name/$pin_name fed by $buffer_name from [$tap_net getName], $levels levels above the leaf"
}
