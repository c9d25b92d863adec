# SHIFT-MODE HOLD
# The flow's own constraints leave the reset pins without a hold check, since they are asynchronous in functional
# operation. The shift mode times them as inputs, because test_mode takes them past the synchronizers. Hold is
# therefore checked a second time under the shift constraints, and each endpoint below the margin gets HB delay
# cells ahead of its own pin. repair_timing is not used here: it put a 100 ps cell on rst_n itself, ahead of the
# whole reset tree, where the functional one-period bound on the reset pins then missed by 102 ps. The functional
# exceptions on the reset pins are taken off while the shift constraints are loaded. With parasitics "" (after
# read_spef) the parasitics are left as they are.
namespace eval shift_hold {
    proc update {parasitics} {
        if {$parasitics ne ""} {
            estimate_parasitics $parasitics
        }
    }

    proc enter {} {
        unset_path_exceptions -from [get_ports {rst_n presetn}]
        unset_path_exceptions -hold -from [get_ports test_mode]
        set ::env(SIGNOFF_MODE) shift
        set ::env(FLOW_SHIFT_CHECK) 1
        read_sdc $::env(PWL_SDC)
        set_propagated_clock [all_clocks]
    }

    proc leave {} {
        unset ::env(SIGNOFF_MODE) ::env(FLOW_SHIFT_CHECK)
        unset_case_analysis [get_ports test_mode]
        read_sdc $::env(PWL_SDC)
        set_propagated_clock [all_clocks]
        set_false_path -hold -from [get_ports test_mode] ;# static between test phases
    }

    # Endpoints below the margin, as {pin slack} pairs, worst first. Between 0 and the margin only paths from the
    # reset pins count, which no other repair sees. Any other endpoint there passed the flow's own repair, and a
    # delay cell on it can cost setup in the functional mode.
    proc misses {margin} {
        set found {}
        foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                              -slack_max $margin] {
            set slack [sta::time_sta_ui [$path_end slack]]
            set start [get_full_name [get_property $path_end startpoint]]
            if {$slack >= 0.0 && $start ni {rst_n presetn}} {
                continue
            }
            lappend found [list [get_full_name [$path_end pin]] $slack]
        }
        return $found
    }

    # Delay cells ahead of each listed register pin until its slack reaches the margin.
    proc insert_delays {margin parasitics} {
        set block [ord::get_db_block]
        set inserted 0
        for {set round 0} {$round < 6} {incr round} {
            set ends [misses $margin]
            if {![llength $ends]} {
                break
            }
            foreach end $ends {
                lassign $end pin_name slack
                set pin [sta::find_pin $pin_name]
                if {$pin eq "NULL" || $pin eq ""} {
                    puts "shift_hold: $pin_name is a port, left to the report"
                    continue
                }
                set net [get_nets -of_objects $pin]
                set name shift_hold_$inserted
                lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
                set dbu [$block getDbUnitsPerMicron]
                insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -net [get_full_name $net] -load_pins $pin \
                    -buffer_name $name -net_name ${name}_net -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
                puts [format "shift_hold: %s %.1f ps, %s inserted" $pin_name $slack $name]
                incr inserted
            }
            detailed_placement
            update $parasitics
        }
        return $inserted
    }

    proc repair {parasitics} {
        set margin $::env(HOLD_SLACK_MARGIN)
        enter
        update $parasitics
        set before [misses $margin]
        puts "shift_hold: [llength $before] endpoints below $margin ps in shift mode"
        foreach end [lrange $before 0 9] {
            puts [format "shift_hold:   %-50s %7.1f ps" {*}$end]
        }
        if {[llength $before]} {
            unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
            set inserted [insert_delays $margin $parasitics]
            set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
            puts "shift_hold: $inserted delay cells inserted by script"
        }
        set after [misses 0.0]
        puts "shift_hold: [llength $after] endpoints below 0 ps in shift mode after repair"
        leave
        update $parasitics
        return [llength $after]
    }
}
