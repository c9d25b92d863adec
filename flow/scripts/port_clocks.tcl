# PORT REGISTER LEAVES
# Port budgets count from the mean clock arrival, and sign-off holds every register on a port path (one that captures
# from an input port or launches to an output port) within 62.5 ps of that mean at each corner. The registers behind
# the input ports sit at the block's edges, at the far end of the tree; the read crossbar's response registers sit
# behind their own clock gates, near the gates' early macro tree. Each round measures every leaf's port registers
# against the mean of all registers:
# - a leaf more than port_tolerance after the mean at the fast corner is lifted one buffer level: the cell that feeds
#   it (its buffer, or the clock gate above it) is fed from the net above the next buffer up. A gate stays in the
#   path, so gated registers stay gated. A net takes lifted cells only while it has fewer than max_lift_loads
#   loads, the latest leaves first. Judged at the slow corner as well, this lifted gated leaves onto their weak
#   clock gate's output and made them up to 113 ps late at SS, so lateness is judged at the fast corner only.
# - a leaf more than port_tolerance_slow before the mean at the slow corner gets a delay buffer between its driver
#   and its loads.
namespace eval port_clocks {
    # A cell is lifted onto a net only while that net has fewer loads than this.
    variable max_lift_loads 6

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
                # A net that takes many lifted cells slows everything below it: one with 19 loads made a free
                # leaf of two port registers 110 ps late at SS.
                set loads 0
                foreach iterm [[$above getNet] getITerms] {
                    if {[$iterm isInputSignal]} {
                        incr loads
                    }
                }
                if {$loads >= $::port_clocks::max_lift_loads} {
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

    proc arrival {pin side corner} {
        set vertex [lindex [$pin vertices] 0]
        set found [::clock_arrival::edges $vertex rise $side]
        dict for {key time} $found {
            if {[lindex $key 0] eq "clk" && [lindex $key 1] eq $corner} {
                return [sta::time_sta_ui $time]
            }
        }
        return ""
    }

    # Registers only: the clock gates are end points of the input paths (their enables) and start points of the
    # output paths' clock side, and are no port registers.
    proc is_register {inst} {
        return [expr {$inst ne "NULL" && ![[$inst getMaster] isBlock]
            && [regexp {^(ASYNC_DFF|DFF|SDF|DLL|DHL)} [[$inst getMaster] getName]]}]
    }

    proc mean {values} {
        return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }

    # Puts a delay buffer between the leaf's driver and all of its loads, at the middle of the loads.
    proc delay_leaf {leaf_name index} {
        set block [ord::get_db_block]
        set leaf [$block findNet $leaf_name]
        set loads {}
        set xs {}
        set ys {}
        set first NULL
        foreach iterm [$leaf getITerms] {
            if {[$iterm isInputSignal]} {
                if {$first eq "NULL"} {
                    set first $iterm
                }
                lappend loads [get_pins [$iterm getName]]
                lassign [[$iterm getInst] getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {![llength $loads]} {
            return ""
        }
        set dbu [$block getDbUnitsPerMicron]
        set name port_clk_delay_$index
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $leaf_name -load_pins $loads -buffer_name $name \
            -net_name ${name}_out -location [list [expr {[mean $xs] / double($dbu)}] [expr {[mean $ys] / double($dbu)}]]
        # The loads now hang on the buffer's output net. insert_buffer appends a number to the names it is given.
        return [[$first getNet] getName]
    }
}

set port_tolerance 8.0
set port_tolerance_slow 40.0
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
    if {![port_clocks::is_register $inst]} {
        continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        continue
    }
    dict lappend port_leaves [[$clock getNet] getName] [get_pins [$inst getName]/CLK]
}

# Leaf nets of the registers that launch to an output port.
foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
    if {[$pin is_top_level_port]} {
        continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![port_clocks::is_register $inst]} {
        continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        continue
    }
    dict lappend port_leaves [[$clock getNet] getName] [get_pins [$inst getName]/CLK]
}
set delayed 0

for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set latencies [clock_balance::register_latencies clk]
    foreach corner {fast slow} {
        set all {}
        foreach class {free gated} {
            if {[dict exists $latencies $class,$corner]} {
                lappend all {*}[dict get $latencies $class,$corner]
            }
        }
        set mean_of($corner) [port_clocks::mean $all]
    }
    set lifted 0
    set added 0
    set done {}
    set worst -1e9
    set worst_slow -1e9
    set earliest_slow 1e9
    set late 0
    set early 0
    set moved {}
    # Every leaf is measured before any is changed, since an edit leaves the parasitics stale for the next query.
    set measured {}
    dict for {leaf_name pins} $port_leaves {
        set fast_times {}
        set slow_times {}
        foreach pin [lsort -unique $pins] {
            set time [port_clocks::arrival $pin min fast]
            if {$time ne ""} {
                lappend fast_times $time
            }
            set time [port_clocks::arrival $pin max slow]
            if {$time ne ""} {
                lappend slow_times $time
            }
        }
        if {![llength $fast_times] || ![llength $slow_times]} {
            continue
        }
        dict set measured $leaf_name [list [expr {[port_clocks::mean $fast_times] - $mean_of(fast)}] \
            [expr {[port_clocks::mean $slow_times] - $mean_of(slow)}]]
    }
    set to_delay {}
    set to_lift {}
    dict for {leaf_name excesses} $measured {
        lassign $excesses excess excess_slow
        set worst [expr {max($worst, $excess)}]
        set worst_slow [expr {max($worst_slow, $excess_slow)}]
        set earliest_slow [expr {min($earliest_slow, $excess_slow)}]
        if {$excess_slow < -$port_tolerance_slow} {
            incr early
            lappend to_delay $leaf_name $excess_slow
        } elseif {$excess > $port_tolerance} {
            incr late
            lappend to_lift $leaf_name [list $excess $excess_slow]
        }
    }
    # The delay buffers go in first: insert_buffer refuses the parasitics that a lift's reconnection leaves stale.
    foreach {leaf_name excess_slow} $to_delay {
        set new_leaf [port_clocks::delay_leaf $leaf_name $delayed]
        if {$new_leaf ne ""} {
            incr delayed
            incr added
            dict set moved $leaf_name $new_leaf
            puts [format "port_clocks: round %d %s %.1f ps before the mean at the slow corner, delayed one buffer" \
                $round $leaf_name [expr {-$excess_slow}]]
        }
    }
    # The latest leaves first, since the nets above take only a few.
    set ordered {}
    foreach {leaf_name excesses} $to_lift {
        lappend ordered [list $leaf_name {*}$excesses]
    }
    foreach entry [lsort -real -decreasing -index 1 $ordered] {
        lassign $entry leaf_name excess excess_slow
        set node [port_clocks::lift [$block findNet $leaf_name] $done]
        if {$node ne ""} {
            lappend done $node
            incr lifted
            puts [format "port_clocks: round %d %s %.1f ps (fast) and %.1f ps (slow) after the mean, %s lifted one level" \
                $round $leaf_name $excess $excess_slow $node]
        }
    }
    # The loads of a delayed leaf hang on the buffer's output net now.
    dict for {old_leaf new_leaf} $moved {
        dict set port_leaves $new_leaf [dict get $port_leaves $old_leaf]
        dict unset port_leaves $old_leaf
    }
    puts [format "port_clocks: round %d mean %.1f ps at the fast corner and %.1f ps at the slow, %d port leaves, %d late, %d lifted, %d early, %d delayed, latest %.1f ps (fast) and %.1f ps (slow) after the mean, earliest %.1f ps before it (slow)" \
        $round $mean_of(fast) $mean_of(slow) [dict size $port_leaves] $late $lifted $early $added $worst $worst_slow \
        [expr {-$earliest_slow}]]
    if {$lifted == 0 && $added == 0} {
        break
    }
}
