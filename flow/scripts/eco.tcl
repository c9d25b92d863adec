# Closing ECO on the routed block. Reads the final database with the sign-off run's parasitics (ECO_SPEF_DIR holds
# SS.spef and FF.spef), repairs slew, capacitance and timing, and routes only the nets that the repair touched.
# The result is written as 6_1_fill.odb of the ECO variant, whose final report and GDS the flow then makes.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PARASITICS
read_spef -corner slow $::env(ECO_SPEF_DIR)/SS.spef
read_spef -corner fast $::env(ECO_SPEF_DIR)/FF.spef
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min

# REPAIR
# Locations before the repair, to find the cells that it adds, resizes or moves.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
repair_design -slew_margin 5 -cap_margin 5 -verbose
repair_timing -setup -setup_margin 0 -verbose
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}] ;# delay cells, for hold only
repair_timing -hold -hold_margin 5 -verbose

# The flow's constraints give the reset pins no hold check, as in the functional mode. In the shift mode the
# synchronizers are bypassed and both pins are timed inputs, so hold is repaired again with those constraints.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) shift
unset_path_exceptions -hold -from [get_ports {rst_n presetn}]
read_sdc $::env(PWL_SDC)
report_worst_slack -min
repair_timing -hold -hold_margin 5 -verbose
set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
unset ::env(SIGNOFF_MODE)
unset_case_analysis [get_ports {scan_en test_mode}]
read_sdc $::env(PWL_SDC)
report_worst_slack -max
report_worst_slack -min
detailed_placement
check_placement

# REROUTE
# The wires of every net on a changed cell are removed, so that the router lays them again.
set changed 0
set nets [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
}
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: $changed cells added, resized or moved; [dict size $nets] nets to route again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt -verbose 1

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
