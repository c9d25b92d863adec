# Corner-by-corner timing, clock skew and hold cells of one stage's database, outside the flow:
#   build/flow-full/orfs.sh run RUN_SCRIPT=flow/scripts/cts_report.tcl STAGE=4_cts
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE).odb $::env(STAGE).sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] cts_wires.tcl]
if {[info exists ::env(SPEF_DIR)]} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(SPEF_DIR)/$corner.spef
    }
} else {
    estimate_parasitics -placement
}

# HOLD CELLS
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
        dict incr counts [[$inst getMaster] getName]
    }
}
set total 0
dict for {master count} $counts {
    puts [format "cts_report: hold cells %-24s %6d" $master $count]
    incr total $count
}
puts "cts_report: hold cells total $total"

# HOLD CELLS BY CLASS
# Each hold cell is counted once, by the pin at the end of its chain and the source at its start: an SRAM input, a
# path from an input port, a scan link (SI), the scan enable (SE), or another data pin.
source [file join [file dirname [info script]] netlist_walk.tcl]
set classes {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match hold* [$inst getName]]} {
        continue
    }
    set sink $inst
    set end ""
    for {set hops 0} {$hops < 32 && $end eq ""} {incr hops} {
        set net [[walk::output_iterm $sink] getNet]
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[string match hold* [[$iterm getInst] getName]]} {
                set next [$iterm getInst]
            } else {
                set end $iterm
            }
        }
        if {$end eq "" && $next eq ""} {
            break
        }
        if {$end eq ""} {
            set sink $next
        }
    }
    set from [walk::source [[walk::input_iterm $inst] getNet]]
    if {$end eq ""} {
        set class other
    } elseif {[[[$end getInst] getMaster] isBlock]} {
        set class sram
    } elseif {[lindex $from 0] eq "bterm"} {
        set class port
    } elseif {[[$end getMTerm] getName] eq "SI"} {
        set class scan_link
    } elseif {[[$end getMTerm] getName] eq "SE"} {
        set class scan_enable
    } else {
        set class data
    }
    dict incr classes $class
}
foreach class {sram port scan_link scan_enable data other} {
    puts [format "cts_report: hold cells %-12s %6d" $class [expr {[dict exists $classes $class] ? [dict get $classes $class] : 0}]]
}

# SLACK BY CORNER
foreach corner {slow fast} {
    foreach side {max min} {
        set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count 1]
        set worst [expr {[llength $paths] ? [sta::time_sta_ui [[lindex $paths 0] slack]] : "none"}]
        set tns 0.0
        set failing 0
        foreach path_end [find_timing_paths -path_delay $side -corner $corner -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max 0.0] {
            set tns [expr {$tns + [sta::time_sta_ui [$path_end slack]]}]
            incr failing
        }
        puts [format "cts_report: %-4s %s WNS %7.1f ps TNS %9.1f ps, %d endpoints below 0" $corner \
            [expr {$side eq "max" ? "setup" : "hold "}] $worst $tns $failing]
    }
    report_clock_skew -corner $corner -digits 1
}
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1
report_checks -path_delay max -corner slow -group_path_count 3 -digits 1
