# PORT-PATH HOLD
# The global router's estimate puts more delay on the long wires behind the input ports' buffers than the extraction
# of the routed block finds. Paths from input ports are therefore repaired once more, with every minimum input delay
# lowered by the margin below and a hold margin of 0, so that no other endpoint is touched. OpenSTA has no command
# that returns an input delay, and one with a reference pin can't be unset, so the delays are taken from write_sdc
# and set again from its lines afterwards. The constraints written after the repair must equal those written before.
namespace eval port_hold {
    # On the long wire behind a port buffer the estimate gave 16.3 ps more hold slack than the extraction found
    # (scan_in[3] at the slow corner, signoff-4, the cause of the one miss). No other path at that corner lost more
    # than 8.7 ps, and no port path at the fast corner more than 11.8 ps. The 20 ps cover that drift and leave about
    # 4 ps for a parent's flat timing.
    variable margin 20 ;# ps

    # The repair's own setup guard is not kept once the buffers are placed and routed. With a guard of 0 the
    # intake's ras_ready lost 31.5 ps of setup on 1.0's global route and fell to -11.8 ps on 1.1's, so the repair
    # keeps 30 ps of setup slack and leaves such a path below the hold margin instead.
    variable setup_guard 30 ;# ps

    proc write_constraints {name} {
        set path [file join $::env(OBJECTS_DIR) $name]
        write_sdc -no_timestamp $path
        set handle [open $path]
        set text [read $handle]
        close $handle
        return $text
    }

    # Input delays that set a minimum, as {value options} pairs. write_sdc gives every one -add_delay, and a single
    # line without -min or -max where both are equal. A port with delays on two clocks (scan_en) is left out, because
    # a set_input_delay there merges into its delays and could not restore them. Its names go to the variable shared.
    variable shared {}

    proc min_input_delays {text} {
        variable shared
        set delays {}
        set clocks {}
        foreach line [split $text "\n"] {
            if {![string match {set_input_delay *} $line]} {
                continue
            }
            if {![regexp {^set_input_delay (-?[0-9]+\.[0-9]+) (-clock \[get_clocks \{([^\}]+)\}\] .*-add_delay .*\[get_ports \{([^\}]+)\}\])$} \
                      $line -> value options clock port]} {
                error "port_hold: input delay not read: $line"
            }
            dict set clocks $port $clock 1
            if {![regexp { -max } $options]} {
                lappend delays [list $value $options $port]
            }
        }
        set shared [lsort [dict keys [dict filter $clocks script {port names} {expr {[dict size $names] > 1}}]]]
        set found {}
        foreach delay $delays {
            lassign $delay value options port
            if {$port ni $shared} {
                lappend found [list $value $options]
            }
        }
        if {![llength $found]} {
            error "port_hold: the constraints set no minimum input delay"
        }
        return $found
    }

    # Worst hold slack of each port left out, in ps
    proc shared_paths {} {
        variable shared
        foreach port $shared {
            foreach corner {slow fast} {
                set worst [lindex [find_timing_paths -path_delay min -corner $corner -from [get_ports $port] \
                                       -sort_by_slack] 0]
                puts [format "port_hold: %s has delays on two clocks and keeps them, %s: worst hold %.2f ps" \
                          $port $corner [sta::time_sta_ui [$worst slack]]]
            }
        }
    }

    # Lowered by -add_delay, which keeps the smaller minimum on the same clock edge and reference pin.
    proc lower {delays margin} {
        foreach delay $delays {
            lassign $delay value options
            if {![regexp { -min } $options]} {
                set options "-min $options"
            }
            eval set_input_delay [expr {$value - $margin}] $options
        }
    }

    # Set again without -add_delay, which replaces the value.
    proc restore {delays} {
        foreach delay $delays {
            lassign $delay value options
            eval set_input_delay $value [string map {{ -add_delay} {}} $options]
        }
    }

    proc compare {before after} {
        if {$before ne $after} {
            error "port_hold: the constraints after the repair differ from those before it\
                (port_hold_before.sdc, port_hold_after.sdc in $::env(OBJECTS_DIR))"
        }
    }

    # Worst hold slack of the paths from input ports in ps, and their endpoints below the margin.
    proc port_paths {corner margin} {
        set inputs [all_inputs -no_clocks]
        set worst [lindex [find_timing_paths -path_delay min -corner $corner -from $inputs -sort_by_slack] 0]
        set worst [sta::time_sta_ui [$worst slack]]
        set below [find_timing_paths -path_delay min -corner $corner -from $inputs -group_path_count 100000 \
                       -endpoint_path_count 1 -slack_max $margin]
        return [list $worst [llength $below]]
    }

    proc summary {label} {
        variable margin
        foreach corner {slow fast} {
            lassign [port_paths $corner $margin] worst below
            puts [format "port_hold: %s, %s: port paths worst hold %.2f ps, %d endpoints below %g ps" \
                      $label $corner $worst $below $margin]
        }
        puts [format "port_hold: %s: setup WNS %.2f ps, hold WNS %.2f ps, %d instances" $label \
                  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
                  [llength [[ord::get_db_block] getInsts]]]
    }

    proc repair {} {
        variable margin
        variable setup_guard
        set before [write_constraints port_hold_before.sdc]
        set delays [min_input_delays $before]
        shared_paths
        lower $delays $margin
        unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
        repair_timing -hold -hold_margin 0 -setup_margin $setup_guard -verbose
        set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
        detailed_placement
        restore $delays
        compare $before [write_constraints port_hold_after.sdc]
    }
}
