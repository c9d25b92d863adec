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

# CONGESTION MAP
# The heat map is populated only when the router runs with the GUI's data source, so a batch run may find it empty.
# The picture is then drawn from the route guides instead (congestion_picture.py).
if {[catch {gui::dump_heatmap Routing $::env(REPORTS_DIR)/5_1_grt_congestion.csv} message]} {
    puts "route_done: no congestion heat map in batch mode ($message)"
}
