source [file join [file dirname [info script]] cts_wires.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_balance::report_latencies "tree" clk
clock_balance::report_hold "tree"

# The tree as built, kept for work on the steps below without building it again.
write_db $::env(RESULTS_DIR)/4_0_tree.odb

# The leaf net of the nearest register that no clock gate drives.
proc nearest_free_leaf {block x y clock_net} {
    set best ""
    set best_distance 1e30
    foreach inst [$block getInsts] {
        if {![string match {DFF*} [[$inst getMaster] getName]] && ![string match {SDF*} [[$inst getMaster] getName]]} {
            continue
        }
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        lassign [$inst getLocation] inst_x inst_y
        set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
        if {$distance >= $best_distance} {
            continue
        }
        set net [$iterm getNet]
        if {[clock_balance::gate_above $net] ne ""} {
            continue
        }
        set root $net
        while {[$root getFirstOutput] ne "NULL"} {
            set driver [[$root getFirstOutput] getInst]
            set input ""
            foreach term [$driver getITerms] {
                if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
                    set input [$term getNet]
                }
            }
            if {$input eq ""} {
                break
            }
            set root $input
        }
        if {[$root getName] ne $clock_net} {
            continue
        }
        set best $net
        set best_distance $distance
    }
    return $best
}

# GATED AND FREE BRANCHES
# The tree builder puts the clock gates on its macro tree. Should the registers behind them come out late against
# the free ones, the free branch is delayed at its root until the mean early arrivals at the fast corner agree.
estimate_parasitics -placement
set offset [clock_balance::report_latencies "tree" clk]
set regs_net [$block findNet clk_regs]
set loads {}
foreach iterm [$regs_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend loads [get_pins [$iterm getName]]
    }
}
set feed [$regs_net getName]
set root_term [$regs_net getFirstOutput]
if {$root_term eq "NULL"} {
    set root_term [lindex [$regs_net getITerms] 0]
}
lassign [[$root_term getInst] getLocation] root_x root_y
set dbu [$block getDbUnitsPerMicron]
set delay_buffer BUFx4_ASAP7_75t_L
set inserted 0
set per_stage 0.0
while {$offset > 4.0 && $inserted < 40} {
    set stages [expr {$per_stage > 0 ? max(1, int(floor($offset / $per_stage))) : 1}]
    for {set stage 0} {$stage < $stages} {incr stage} {
        set name clk_regs_delay_$inserted
        insert_buffer -buffer_cell $delay_buffer -net $feed -load_pins $loads -buffer_name $name \
            -net_name ${name}_out -location [list [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]]
        set feed [[$block findInst $name] findITerm Y]
        set feed [[$feed getNet] getName]
        incr inserted
    }
    estimate_parasitics -placement
    set before $offset
    set offset [clock_balance::report_latencies "delay $inserted" clk]
    set per_stage [expr {max(1.0, ($before - $offset) / $stages)}]
}
puts [format "cts_done: %d delay buffers at the free branch root, gated minus free %.1f ps at the fast corner" \
    $inserted $offset]
detailed_placement
estimate_parasitics -placement
clock_balance::report_latencies "balanced" clk

source [file join [file dirname [info script]] sram_clocks.tcl]
source [file join [file dirname [info script]] port_clocks.tcl]
source [file join [file dirname [info script]] scan_reorder.tcl]
detailed_placement
estimate_parasitics -placement
clock_balance::report_latencies "taps" clk

# TIMING REPAIR AFTER THE TREE
# Port budgets count from the mean clock arrival, which exists only once the tree is built, so the SDC is read again
# before repair. The flow no longer knows SDC_FILE here, so it comes as PWL_SDC.
set ::clock_tree_built 1
read_sdc $::env(PWL_SDC)
estimate_parasitics -placement
clock_balance::report_hold "sdc"

# STATIC TEST CONTROL
# test_mode changes only between test phases and sign-off holds it by case analysis in both modes, so its hold
# checks would only add repair buffers. scan_en keeps its hold check, since the shift mode times it as an input.
set_false_path -hold -from [get_ports test_mode] ;# static between test phases
clock_balance::report_hold "static"

# HOLD DELAY CELLS
# The platform bars the HB delay cells along with every other weak cell. Hold repair may use them here, since one
# of them does the work of two or three buffers on the SRAM inputs, the input ports and the scan links.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
repair_timing_helper
set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
detailed_placement

source [file join [file dirname [info script]] shift_hold.tcl]
shift_hold::repair -placement
check_placement -verbose
estimate_parasitics -placement
puts "cts_done: setup WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
    hold WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
clock_balance::report_latencies "repaired" clk

source [file join [file dirname [info script]] check_slices.tcl]
