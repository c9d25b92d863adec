# SHIFT-MODE HOLD
# The flow's repair above ran with the functional constraints. Hold under the shift constraints is checked again on
# the global routes and repaired where the routes took it below the margin.
source [file join [file dirname [info script]] shift_hold.tcl]
global_route -start_incremental
shift_hold::repair -global_routing
global_route -end_incremental

# PORT-PATH HOLD
source [file join [file dirname [info script]] port_hold.tcl]
estimate_parasitics -global_routing
port_hold::summary before
global_route -start_incremental
port_hold::repair
global_route -end_incremental
estimate_parasitics -global_routing
port_hold::summary after

# SLEW AFTER THE TIMING AND HOLD REPAIRS
# The flow's repair_design runs right after global routing, ahead of its timing repair and the two hold repairs above.
# In the first release 1.1 sign-off run one net (a placement buffer with 111 loads) came out of this step at 341 ps
# on the global routes and 378 ps extracted, against the 320 ps limit, and the routed repair of the closing ECO could
# not route its fix beside the held nets. repair_design runs once more here, with the same margins, and its new and
# resized cells are legalized (without that, three overlaps stopped the fill step after detailed routing).
proc route_done_slew {label} {
    puts [format "route_done: %s: %d slew and %d capacitance violations, setup WNS %.2f ps" $label \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
        [sta::time_sta_ui [sta::worst_slack_cmd max]]]
}
estimate_parasitics -global_routing
route_done_slew "before the slew repair"
global_route -start_incremental
repair_design -verbose -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
route_done_slew "after the slew repair"
port_hold::summary "after the slew repair"

# CONGESTION MAP
# The heat map is populated only when the router runs with the GUI's data source, so a batch run may find it empty.
# The picture is then drawn from the route guides instead (congestion_picture.py).
if {[catch {gui::dump_heatmap Routing $::env(REPORTS_DIR)/5_1_grt_congestion.csv} message]} {
    puts "route_done: no congestion heat map in batch mode ($message)"
}
