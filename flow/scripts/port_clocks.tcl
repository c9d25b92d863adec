# PORT REGISTER LEAVES
# Input budgets count from the mean clock arrival, so a port register clocked after the mean needs that much more
# hold delay on its input. The registers behind the input ports sit at the block's edges, at the far end of the
# tree. Each leaf whose port registers come more than port_tolerance after the mean at the fast corner is lifted one
# buffer level: the cell that feeds it (its buffer, or the clock gate above it) is fed from the net above the next
# buffer up. A gate stays in the path, so gated registers stay gated.
namespace eval port_clocks {
    proc clock_input {inst} {
        foreach name {A CLK} {
            set iterm [$inst findITerm $name]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                return $iterm
            }
        }
        return NULL
    }

    # Feeds the leaf's driver, or the nearest gate above it, from one buffer level higher, unless that cell was
    # lifted already in this round. Returns the cell fed anew, or "".
    proc lift {leaf done} {
        set node [[$leaf getFirstOutput] getInst]
        for {set hops 0} {$hops < 8} {incr hops} {
            set input [clock_input $node]
            if {$input eq "NULL"} {
                return ""
            }
            set driver [[$input getNet] getFirstOutput]
            if {$driver eq "NULL"} {
                return ""
            }
            set upper [$driver getInst]
            set master [[$upper getMaster] getName]
            if {[string match BUF* $master]} {
                set above [clock_input $upper]
                if {$above eq "NULL" || [$node getName] in $done} {
                    return ""
                }
                $input disconnect
                $input connect [$above getNet]
                return [$node getName]
            }
            if {![string match ICG* $master]} {
                return ""
            }
            set node $upper
        }
        return ""
    }

    proc fast_arrival {pin} {
        set vertex [lindex [$pin vertices] 0]
        set found [::clock_arrival::edges $vertex rise min]
        dict for {key time} $found {
            if {[lindex $key 1] eq "fast"} {
                return [sta::time_sta_ui $time]
            }
        }
        return ""
    }
}

set port_tolerance 8.0
set port_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk pclk scan_en test_mode rst_n presetn}} {
        lappend port_inputs $port
    }
}

# Leaf nets of the registers that capture from an input port.
set port_leaves {}
foreach path_end [find_timing_paths -from $port_inputs -path_delay min -group_path_count 20000 \
                      -endpoint_path_count 1 -slack_max 1e6] {
    set pin [$path_end pin]
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
        continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        continue
    }
    dict lappend port_leaves [[$clock getNet] getName] [get_pins [$inst getName]/CLK]
}

for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set latencies [clock_balance::register_latencies clk]
    set all_fast {}
    foreach class {free gated} {
        if {[dict exists $latencies $class,fast]} {
            lappend all_fast {*}[dict get $latencies $class,fast]
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$all_fast] / [llength $all_fast]}]
    set lifted 0
    set done {}
    set worst -1e9
    set late 0
    dict for {leaf_name pins} $port_leaves {
        set times {}
        foreach pin [lsort -unique $pins] {
            set time [port_clocks::fast_arrival $pin]
            if {$time ne ""} {
                lappend times $time
            }
        }
        if {![llength $times]} {
            continue
        }
        set excess [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}]
        set worst [expr {max($worst, $excess)}]
        if {$excess <= $port_tolerance} {
            continue
        }
        incr late
        set node [port_clocks::lift [$block findNet $leaf_name] $done]
        if {$node ne ""} {
            lappend done $node
            incr lifted
            puts [format "port_clocks: round %d %s %.1f ps after the mean, %s lifted one level" $round $leaf_name $excess $node]
        }
    }
    puts [format "port_clocks: round %d mean %.1f ps at the fast corner, %d port leaves, %d late, %d lifted, latest %.1f ps after the mean" \
        $round $mean [dict size $port_leaves] $late $lifted $worst]
    if {$lifted == 0} {
        break
    }
}
