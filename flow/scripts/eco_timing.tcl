# Timing of a routed database at one corner, on the flow's own extraction: the worst setup or hold slack, the
# allocator's loop and the paths through cells of the release 1.3 ECO. TIMING_ODB is the database and TIMING_TAG
# names the report. The corner is the one that CORNERS loads.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TIMING_ODB) 6_0_routed.sdc
set ::clock_tree_built 1
read_sdc $::env(PWL_SDC)
set_propagated_clock [all_clocks]
set_false_path -hold -from [get_ports test_mode] ;# static between test phases, as in the flow
source [file join [file dirname [info script]] status_eco_common.tcl]

set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef $::env(RESULTS_DIR)/timing_$::env(TIMING_TAG).spef
write_spef $spef
read_spef $spef

set kind [expr {$::env(CORNERS) eq "fast" ? "min" : "max"}]
set worst [sta::time_sta_ui [sta::worst_slack_cmd $kind]]
puts [format "eco_timing %s: worst %s slack %.1f ps" $::env(TIMING_TAG) [expr {$kind eq "max" ? "setup" : "hold"}] $worst]
if {$kind eq "max"} {
    puts [format "eco_timing %s: allocator loop %.1f ps" $::env(TIMING_TAG) [status_eco::allocator_loop]]
}
set status_paths [find_timing_paths -path_delay $kind -from [get_cells u_allocator.free_slot_q*] \
                      -to [get_cells u_cdc_handshake.rsp_rdata*] -group_path_count 1]
if {[llength $status_paths]} {
    puts [format "eco_timing %s: STATUS read from free_slot_q %.1f ps" $::env(TIMING_TAG) \
              [sta::time_sta_ui [[lindex $status_paths 0] slack]]]
    report_checks -path_delay $kind -from [get_cells u_allocator.free_slot_q*] -to [get_cells u_cdc_handshake.rsp_rdata*] \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1
}
set new_cells [get_cells -quiet eco13_*]
if {[llength $new_cells]} {
    set paths [find_timing_paths -path_delay $kind -through [get_pins -of_objects $new_cells] -group_path_count 1]
    set through 1e9
    foreach path $paths {
        set through [expr {min($through, [sta::time_sta_ui [$path slack]])}]
    }
    puts [format "eco_timing %s: through new cells %.1f ps" $::env(TIMING_TAG) $through]
    report_checks -path_delay $kind -through [get_pins -of_objects $new_cells] -format end -group_path_count 10
}
report_checks -path_delay $kind -format full_clock_expanded -fields {slew cap} -digits 1
