# Closing ECO on the routed block. Reads the final database with the sign-off run's parasitics (ECO_SPEF_DIR holds
# SS.spef and FF.spef) and repairs what they show in up to three steps:
# 1. Setup misses, where no slew or capacitance miss stands, are repaired without routing, by swapping cells on each
#    failing path to a faster flavor of the same footprint and pins (RVT to LVT, LVT to SLVT), while hold stays met.
# 2. Hold misses alone, in either mode, are repaired the same way with slower flavors, while setup stays met.
# 3. Whatever is left (slew, capacitance, setup, shift-mode hold, hold that no swap reaches) is repaired with new and
#    resized cells, and the nets on added, resized or moved cells are routed again, with every other net held in
#    place (eco_hold.tcl). A flavor swap in place keeps its wires.
# The result is written as 6_1_fill.odb of the ECO variant, whose final report and GDS the flow then makes.
# ECO_HOLD_FLOOR (ps, default 0) raises the hold slack below which an endpoint counts as a miss; a run record uses it
# to exercise the repair on a database that has no miss. ECO_FORCE_ROUTED=1 skips the nothing-to-do exit and the
# flavor swaps, so that a run record can exercise the routed repair (step 3) on a database whose misses step 1 or 2
# mends.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PARASITICS
read_spef -corner slow $::env(ECO_SPEF_DIR)/SS.spef
read_spef -corner fast $::env(ECO_SPEF_DIR)/FF.spef
# The project's constraints are read again on these parasitics, as sign-off reads them. The port budgets count from
# the mean clock arrival, which the flow's written constraints froze at routing (scan-port hold read 1.3 ps there
# against -3.1 ps in sign-off at one endpoint of signoff-3).
read_sdc $::env(PWL_SDC)
set_propagated_clock [all_clocks]
set_false_path -hold -from [get_ports test_mode] ;# static between test phases, as in the flow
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
set hold_floor [expr {[info exists ::env(ECO_HOLD_FLOOR)] ? double($::env(ECO_HOLD_FLOOR)) : 0.0}]
puts [format "eco: %d slew and %d capacitance misses, setup %.1f ps, hold %.1f ps (floor %.1f), %d shift-mode hold misses" \
    $slew_misses $cap_misses $setup_worst $hold_worst $hold_floor $shift_misses]
set others_clean [expr {$slew_misses == 0 && $cap_misses == 0 && $setup_worst >= 0 && $shift_misses == 0}]
set hold_only [expr {$slew_misses == 0 && $cap_misses == 0 && $setup_worst >= 0}]
set forced [expr {[info exists ::env(ECO_FORCE_ROUTED)] && $::env(ECO_FORCE_ROUTED)}]
if {$forced} {
    puts "eco: ECO_FORCE_ROUTED set, the routed repair runs"
    set others_clean 0
    set hold_only 0
}

if {$others_clean && $hold_worst >= $hold_floor} {
    puts "eco: nothing to repair, the routed database is written unchanged"
    orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
    orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
    exit
}

# HOLD BY FLAVOR
# The three flavors of a cell share one footprint and pin layout, so a swap changes no wire. Each round takes the
# endpoints below the target, and tries the cells of each one's worst path from its start, one at a time: a swap
# stands if the endpoint's hold slack rose and the worst setup slack stayed at or above 0, and is undone otherwise.
# The endpoint's own register is left alone, since its flavor sets its hold time.
namespace eval eco_flavor {
    proc slower {master} {
        if {[regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> base flavor]} {
            return $base[dict get {SL L L R} $flavor]
        }
        return ""
    }

    proc footprint {master} {
        regsub {_ASAP7_75t_(R|L|SL)$} $master ""
    }

    proc faster {master} {
        if {[regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> base flavor]} {
            return $base[dict get {R L L SL} $flavor]
        }
        return ""
    }

    # Setup misses the other way round: a cell on the failing path takes a faster flavor if the endpoint's setup
    # slack rose and the worst hold stayed at or above the floor.
    proc repair_setup {hold_floor} {
        set swaps {}
        set tried [dict create]
        for {set round 0} {$round < 8} {incr round} {
            set path_ends [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
                               -slack_max 0.0]
            if {![llength $path_ends]} {
                break
            }
            set jobs {}
            foreach path_end $path_ends {
                set end_pin [$path_end pin]
                set end_inst [get_full_name [$end_pin instance]]
                set cells {}
                foreach point [get_property $path_end points] {
                    set cell [get_cells -quiet -of_objects [get_property $point pin]]
                    if {[llength $cell] && [get_full_name $cell] ne $end_inst && [get_full_name $cell] ni $cells} {
                        lappend cells [get_full_name $cell]
                    }
                }
                lappend jobs [list [get_full_name $end_pin] $cells]
            }
            set progress 0
            foreach job $jobs {
                lassign $job end_name cells
                set end_pin [sta::find_pin $end_name]
                foreach name $cells {
                    if {[get_property $end_pin slack_max] >= 0.0} {
                        break
                    }
                    set cell [sta::find_instance $name]
                    set master [get_property $cell ref_name]
                    set new [faster $master]
                    if {$new eq "" || [dict exists $tried $name,$new]} {
                        continue
                    }
                    dict set tried $name,$new 1
                    set setup_before [get_property $end_pin slack_max]
                    replace_cell $cell $new
                    set setup_after [get_property $end_pin slack_max]
                    set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
                    if {$setup_after > $setup_before && $hold_after >= $hold_floor} {
                        lappend swaps [list $name $master $new]
                        puts [format "eco: %s %s -> %s, setup at %s %.2f -> %.2f ps, worst hold %.1f ps" \
                                  $name $master $new $end_name $setup_before $setup_after $hold_after]
                        incr progress
                    } else {
                        replace_cell $cell $master
                    }
                }
            }
            if {!$progress} {
                break
            }
        }
        return $swaps
    }

    proc repair_hold {target} {
        set swaps {}
        set tried [dict create]
        for {set round 0} {$round < 8} {incr round} {
            set path_ends [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 \
                               -slack_max $target]
            if {![llength $path_ends]} {
                break
            }
            # Path ends do not outlive a timing update (a swap crashed on one), so each one's endpoint and cells are
            # read out first.
            set jobs {}
            foreach path_end $path_ends {
                set end_pin [$path_end pin]
                set end_inst [get_full_name [$end_pin instance]]
                set cells {}
                foreach point [get_property $path_end points] {
                    set cell [get_cells -quiet -of_objects [get_property $point pin]]
                    if {[llength $cell] && [get_full_name $cell] ne $end_inst && [get_full_name $cell] ni $cells} {
                        lappend cells [get_full_name $cell]
                    }
                }
                lappend jobs [list [get_full_name $end_pin] $cells]
            }
            set progress 0
            foreach job $jobs {
                lassign $job end_name cells
                set end_pin [sta::find_pin $end_name] ;# names hold brackets, so no pattern lookup
                foreach name $cells {
                    if {[get_property $end_pin slack_min] >= $target} {
                        break
                    }
                    set cell [sta::find_instance $name]
                    set master [get_property $cell ref_name]
                    set new [slower $master]
                    if {$new eq "" || [dict exists $tried $name,$new]} {
                        continue
                    }
                    dict set tried $name,$new 1
                    set hold_before [get_property $end_pin slack_min]
                    replace_cell $cell $new
                    set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
                    set hold_after [get_property $end_pin slack_min]
                    if {$hold_after > $hold_before && $setup_after >= 0.0} {
                        lappend swaps [list $name $master $new]
                        puts [format "eco: %s %s -> %s, hold at %s %.2f -> %.2f ps, worst setup %.1f ps" \
                                  $name $master $new $end_name $hold_before $hold_after $setup_after]
                        incr progress
                    } else {
                        replace_cell $cell $master
                    }
                }
            }
            if {!$progress} {
                break
            }
        }
        return $swaps
    }
}

# SETUP BY FLAVOR
# A setup miss without slew or capacitance misses is first taken by faster flavors, so that no wire changes. In the
# first clean run of release 1.1 the routed repair mended a 5.1 ps miss with one flavor change and a hold buffer,
# and the changed cell's rerouted net broke the corner spacing rule against held wires, which the router did not
# report.
if {!$forced && $slew_misses == 0 && $cap_misses == 0 && $setup_worst < 0} {
    set setup_swaps [eco_flavor::repair_setup $hold_floor]
    shift_hold::enter
    set shift_misses [llength [shift_hold::misses 0.0]]
    shift_hold::leave
    set setup_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold_worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "eco: %d setup flavor swaps, setup %.1f ps, hold %.1f ps, %d shift-mode hold misses" \
        [llength $setup_swaps] $setup_worst $hold_worst $shift_misses]
    set hold_only [expr {$setup_worst >= 0}]
    if {$setup_worst >= 0 && $shift_misses == 0 && $hold_worst >= $hold_floor} {
        puts "eco: setup repaired by flavor swaps alone, no wire changed"
        orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
        orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
        exit
    }
}

# Hold in both modes by flavor swaps: the functional constraints first, then the shift constraints, under which a
# swap must keep the shift mode's setup; the functional setup and hold are then read again. In make signoff's first
# closing run the routed repair met DRT-1231 (a pin without access point, on a net it had not touched) for one
# shift-mode miss on a scan input.
if {$hold_only} {
    set hold_target [expr {$hold_floor + 2.0}]
    set swaps [eco_flavor::repair_hold $hold_target]
    shift_hold::enter
    set shift_swaps [eco_flavor::repair_hold 2.0]
    set shift_misses [llength [shift_hold::misses 0.0]]
    shift_hold::leave
    set hold_worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set setup_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
    puts [format "eco: %d functional and %d shift-mode flavor swaps, hold %.1f ps, setup %.1f ps, %d shift-mode hold misses" \
        [llength $swaps] [llength $shift_swaps] $hold_worst $setup_worst $shift_misses]
    if {$hold_worst >= $hold_floor && $setup_worst >= 0 && $shift_misses == 0} {
        puts "eco: hold repaired by flavor swaps alone, no wire changed"
        orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
        orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
        exit
    }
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
# The wires of every net on a changed cell are removed, so that the router lays them again. A cell that kept its
# place and took another flavor of its master keeps its wires.
set changed 0
set swapped 0
set nets [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        continue
    }
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] x y master
        if {[list $x $y] eq [lrange $now 0 1] && [eco_flavor::footprint $master] eq [eco_flavor::footprint [lindex $now 2]]} {
            incr swapped
            continue
        }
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
puts "eco: $swapped flavor swaps keep their wires; $changed cells added, resized or moved; [dict size $nets] nets to route again"
global_route -end_incremental
set_thread_count $::env(ROUTE_CORES) ;# the router's result depends on its thread count, which the flow pins

# Every other routed net is held as special wiring while the router runs, so that it routes the changed nets alone.
# Run on the whole block (eco-3), the router rerouted its neighbours over the whole die: its first pass took 36 min on
# 12 threads, stopped once with DRT-1231 on a pin of a net no change touched, and left 1,595 M1 and M2 spacing
# violations that its second pass did not reduce.
source [file join [file dirname [info script]] eco_hold.tcl]
eco_hold::hold $block $nets
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt -verbose 1
set route_misses [drt::detailed_route_num_drvs]
eco_hold::release
if {$route_misses} {
    error "eco: the router left $route_misses violations on the changed nets"
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
