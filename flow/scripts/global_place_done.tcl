source [file join [file dirname [info script]] scan_stitch.tcl]

# SLICE RELEASE
# Scripted registers stay fixed through global placement and are released here, so that repair and detailed
# placement may shift them; check_slices.tcl holds them to their sites afterwards.
set sites [open $::env(RESULTS_DIR)/slice_sites.tsv]
set released 0
while {[gets $sites line] >= 0} {
    if {[string match #* $line]} {
        continue
    }
    set inst [[ord::get_db_block] findInst [lindex [split $line "\t"] 0]]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus PLACED
        incr released
    }
}
close $sites
puts "global_place_done: $released slice registers released"

# CHANNEL BLOCKAGES
# The partial blockages over the bank channels only steer global placement. The detailed placer reads them as
# hard, so they become soft here and repair buffers may use the channels.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        $blockage setSoft
    }
}

# TIMING AFTER GLOBAL PLACEMENT
global_connect
estimate_parasitics -placement
set timing_report $::env(REPORTS_DIR)/3_3_place_gp_timing.rpt
puts "global_place_done: setup WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, TNS [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
puts "global_place_done: hold WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps, TNS [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]] ps"
report_checks -path_delay max -sort_by_slack -group_path_count 40 -endpoint_path_count 1 -format end -digits 1 \
    > $timing_report
report_checks -path_delay max -sort_by_slack -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} \
    -digits 1 >> $timing_report
report_tns -max -digits 1 >> $timing_report
report_wns -max -digits 1 >> $timing_report
