# Release 1.3 ECO, second session at the fast corner alone: hold on the paths of new cells, in the functional and the
# shift constraints, repaired with new delay cells only. Writes 6_0_2_hold.odb.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_1_placed.odb 6_0_routed.sdc
set ::clock_tree_built 1
read_sdc $::env(PWL_SDC)
set_propagated_clock [all_clocks]
set_false_path -hold -from [get_ports test_mode] ;# static between test phases, as in the flow
set block [ord::get_db_block]
source [file join [file dirname [info script]] status_eco_common.tcl]
source [file join [file dirname [info script]] shift_hold.tcl]

# Cells and nets without the ECO's prefix are 1.2's, and stay as they are.
set start_insts [dict create]
foreach inst [$block getInsts] {
    if {![string match eco13_* [$inst getName]]} {
        dict set start_insts [$inst getName] 1
    }
}
set start_nets [dict create]
foreach net [$block getNets] {
    if {![string match eco13_* [$net getName]]} {
        dict set start_nets [$net getName] [llength [$net getITerms]]
    }
}
set keep_out [status_eco::keep_out $block]
estimate_parasitics -placement

# The placement estimate on 1.2's routed nets differs from their extraction, so only paths through new cells are
# judged here, and 1.2's own paths are left to sign-off.
proc new_hold {} {
    set paths [find_timing_paths -path_delay min -through [get_pins -of_objects [get_cells eco13_*]] \
                   -group_path_count 1]
    set worst 1e9
    foreach path $paths {
        set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}]
    }
    return $worst
}
set func_before [new_hold]
shift_hold::enter
set shift_before [new_hold]
shift_hold::leave
puts [format "eco: hold through new cells at FF, placement estimate: %.1f ps functional, %.1f ps shift" \
          $func_before $shift_before]

# REPAIR ON NEW CELLS
# The flow repairs hold to 10 ps (HOLD_SLACK_MARGIN). Below that the resizer adds delay cells on new nets alone.
if {min($func_before, $shift_before) < 10.0} {
    status_eco::protect $block $start_insts $start_nets
    set_dont_use $::env(DONT_USE_CELLS)
    unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}] ;# delay cells, for hold only
    repair_timing -hold -hold_margin 10 -verbose
    set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
    status_eco::legalize $block $start_insts $keep_out
    estimate_parasitics -placement
}
set func_after [new_hold]
shift_hold::enter
set shift_after [new_hold]
shift_hold::leave
puts [format "eco: hold through new cells at FF after repair: %.1f ps functional, %.1f ps shift" $func_after $shift_after]
report_checks -path_delay min -through [get_pins -of_objects [get_cells eco13_*]] -format end -group_path_count 10

status_eco::release $block
status_eco::name_new $block $start_insts $start_nets
status_eco::write_changed $block $start_nets [dict create] $::env(RESULTS_DIR)/eco_changed_nets.txt
orfs_write_db $::env(RESULTS_DIR)/6_0_2_hold.odb
