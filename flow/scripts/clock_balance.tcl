# Clock arrival figures and hold endpoints of the built tree, shared by cts_done.tcl and standalone reports. Hook
# scripts are sourced inside a procedure, so these procedures live in their own namespace.
source /opt/signoff/sdc.tcl

namespace eval clock_balance {
    # The clock gate above a clock net, or "" when the net reaches its source through buffers only.
    proc gate_above {net} {
        while {$net ne "NULL"} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                return ""
            }
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                return $inst
            }
            set inputs {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend inputs $iterm
                }
            }
            if {[llength $inputs] != 1} {
                return ""
            }
            set net [[lindex $inputs 0] getNet]
        }
        return ""
    }

    # {class {corner {latencies}}} for the registers of one clock, class gated or free; early latencies at the fast
    # corner and late ones at the slow corner.
    proc register_latencies {clock_name} {
        sta::worst_slack_cmd max
        set block [ord::get_db_block]
        set found {}
        foreach pin [sta::all_registers -clock_pins] {
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
                continue
            }
            set iterm [$inst findITerm [lindex [split [sta::get_full_name $pin] /] end]]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                continue
            }
            set class [expr {[gate_above [$iterm getNet]] eq "" ? "free" : "gated"}]
            set vertex [lindex [$pin vertices] 0]
            foreach side {min max} {
                dict for {key time} [::clock_arrival::edges $vertex rise $side] {
                    lassign $key clock corner
                    if {$clock ne $clock_name} {
                        continue
                    }
                    if {($side eq "min" && $corner eq "fast") || ($side eq "max" && $corner eq "slow")} {
                        dict lappend found $class,$corner [sta::time_sta_ui $time]
                    }
                }
            }
        }
        return $found
    }

    proc stats {values} {
        set sum [tcl::mathop::+ {*}$values]
        return [list [llength $values] [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] \
            [tcl::mathfunc::max {*}$values]]
    }

    # Mean late arrival of gated minus free registers at one corner, after printing the table.
    proc report_latencies {label clock_name {corner fast}} {
        set found [register_latencies $clock_name]
        foreach class {free gated} {
            foreach each {fast slow} {
                if {![dict exists $found $class,$each]} {
                    continue
                }
                lassign [stats [dict get $found $class,$each]] count low mean high
                puts [format "clock_balance: %-12s %s %-5s %-4s %5d registers, latency min %6.1f mean %6.1f max %6.1f ps" \
                    $label $clock_name $class $each $count $low $mean $high]
            }
        }
        if {![dict exists $found gated,$corner] || ![dict exists $found free,$corner]} {
            return 0.0
        }
        return [expr {[lindex [stats [dict get $found gated,$corner]] 2] - [lindex [stats [dict get $found free,$corner]] 2]}]
    }

    # Hold endpoints below zero slack, sorted by capture class and pin, with the mean clock skew of each group.
    proc report_hold {label {limit 20000}} {
        set block [ord::get_db_block]
        set ends [find_timing_paths -path_delay min -group_path_count $limit -endpoint_path_count 1 -slack_max 0.0]
        set groups {}
        foreach path_end $ends {
            set end_pin [get_property $path_end endpoint]
            set start_pin [get_property $path_end startpoint]
            set pin_name [get_full_name $end_pin]
            set port [lindex [split $pin_name /] end]
            set classes {}
            foreach pin [list $start_pin $end_pin] {
                if {[$pin is_top_level_port]} {
                    lappend classes port
                    continue
                }
                set inst [sta::sta_to_db_inst [$pin instance]]
                set clock_net ""
                foreach iterm [$inst getITerms] {
                    if {[[$iterm getMTerm] getName] in {CLK clk rclk wclk} && [$iterm getNet] ne "NULL"} {
                        set clock_net [$iterm getNet]
                    }
                }
                if {[[$inst getMaster] isBlock]} {
                    lappend classes sram
                } elseif {$clock_net eq ""} {
                    lappend classes other
                } else {
                    lappend classes [expr {[gate_above $clock_net] eq "" ? "free" : "gated"}]
                }
            }
            set key "[lindex $classes 0]->[lindex $classes 1] $port"
            set skew [sta::time_sta_ui [$path_end clk_skew]]
            dict lappend groups $key [list [sta::time_sta_ui [$path_end slack]] $skew]
        }
        puts "clock_balance: $label [llength $ends] hold endpoints below 0 ps"
        foreach key [lsort [dict keys $groups]] {
            set rows [dict get $groups $key]
            set slacks [lmap row $rows {lindex $row 0}]
            set skews [lmap row $rows {lindex $row 1}]
            puts [format "clock_balance: %-12s %-20s %5d endpoints, worst %6.1f ps, mean clock skew %6.1f ps" \
                $label $key [llength $rows] [tcl::mathfunc::min {*}$slacks] [lindex [stats $skews] 2]]
        }
        return [llength $ends]
    }
}
