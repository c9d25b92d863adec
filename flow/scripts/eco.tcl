# Closing ECO on the routed block. Reads the final database with the sign-off run's parasitics (ECO_SPEF_DIR holds
# SS.spef and FF.spef), repairs slew, capacitance and timing, and routes only the nets that the repair touched.
# The result is written as 6_1_fill.odb of the ECO variant, whose final report and GDS the flow then makes.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PARASITICS
read_spef -corner slow $::env(ECO_SPEF_DIR)/SS.spef
read_spef -corner fast $::env(ECO_SPEF_DIR)/FF.spef
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min

# MISSES
# The shift-mode check switches the constraints, so it runs on its own and leaves the flow's constraints loaded.
source [file join [file dirname [info script]] shift_hold.tcl]
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
set setup_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
shift_hold::enter
set shift_misses [llength [shift_hold::misses 0.0]]
shift_hold::leave
puts [format "eco: %d slew and %d capacitance misses, setup %.1f ps, hold %.1f ps, %d shift-mode hold misses" \
    $slew_misses $cap_misses $setup_worst $hold_worst $shift_misses]
set clean [expr {$slew_misses == 0 && $cap_misses == 0 && $setup_worst >= 0 && $hold_worst >= 0 && $shift_misses == 0}]

if {$clean} {
    puts "eco: nothing to repair, the routed database is written unchanged"
    orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
    orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
    exit
}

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
set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
shift_hold::repair ""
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
