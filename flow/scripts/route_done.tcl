# CONGESTION MAP
# The heat map is populated only when the router runs with the GUI's data source, so a batch run may find it empty.
# The picture is then drawn from the route guides instead (congestion_picture.py).
if {[catch {gui::dump_heatmap Routing $::env(REPORTS_DIR)/5_1_grt_congestion.csv} message]} {
    puts "route_done: no congestion heat map in batch mode ($message)"
}
