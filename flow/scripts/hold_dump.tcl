# HOLD SLACK DUMP
# Writes the hold slack of every endpoint within 40 ps of a miss, at the slow and the fast corner, under the project's
# constraints in the flow's mode, one line each: corner, endpoint, startpoint, slack in ps. HOLD_DUMP_STAGE is grt
# (the global-route database with the global router's parasitic estimate, as the flow's repair after global route
# sees it) or final (the routed base with sign-off's extraction, SS.spef and FF.spef in HOLD_DUMP_SPEF_DIR).
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(HOLD_DUMP_STAGE)
if {$stage eq "grt"} {
    load_design 5_1_grt.odb 5_1_grt.sdc
    estimate_parasitics -global_routing
} elseif {$stage eq "final"} {
    load_design 6_final.odb 6_final.sdc
    read_spef -corner slow $::env(HOLD_DUMP_SPEF_DIR)/SS.spef
    read_spef -corner fast $::env(HOLD_DUMP_SPEF_DIR)/FF.spef
} else {
    error "hold_dump: HOLD_DUMP_STAGE is grt or final, not $stage"
}

# The port budgets count from the mean clock arrival on these parasitics, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(PWL_SDC)
set_propagated_clock [all_clocks]

set out [open $::env(HOLD_DUMP_OUT).part w]
foreach corner {slow fast} {
    set count 0
    foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
                          -endpoint_path_count 1 -slack_max 40] {
        puts $out [format "%s\t%s\t%s\t%.2f" $corner [get_full_name [$path_end pin]] \
                       [get_full_name [get_property $path_end startpoint]] [sta::time_sta_ui [$path_end slack]]]
        incr count
    }
    puts "hold_dump: $stage $corner: $count endpoints within 40 ps"
}
close $out
file rename -force $::env(HOLD_DUMP_OUT).part $::env(HOLD_DUMP_OUT)
