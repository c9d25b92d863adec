source [file join [file dirname [info script]] cts_start.tcl]

# TIMING REPAIR AFTER THE TREE
# Port budgets count from the mean clock arrival, which exists only once the tree is built, so the SDC is read again
# before repair. The flow no longer knows SDC_FILE here, so it comes as PWL_SDC.
set ::clock_tree_built 1
read_sdc $::env(PWL_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "cts_done: setup WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
    hold WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"

source [file join [file dirname [info script]] check_slices.tcl]
