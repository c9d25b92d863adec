# Release 1.3 ECO, first session at the slow corner: the patch's cones copied into release 1.2's signed database,
# placed beside their drivers, buffered and repaired for setup on new cells only. ECO_PATCH is the patch that
# scripts/eco_cones.py wrote. The session writes 6_0_1_placed.odb and the lists that the later sessions read.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
set ::clock_tree_built 1
read_sdc $::env(PWL_SDC)
set_propagated_clock [all_clocks]
set_false_path -hold -from [get_ports test_mode] ;# static between test phases, as in the flow
set block [ord::get_db_block]
set db [ord::get_db]
source [file join [file dirname [info script]] status_eco_common.tcl]

# START STATE
set start_insts [dict create]
foreach inst [$block getInsts] {
    dict set start_insts [$inst getName] 1
}
set start_nets [dict create]
foreach net [$block getNets] {
    dict set start_nets [$net getName] [llength [$net getITerms]]
}
estimate_parasitics -placement
set loop_before [status_eco::allocator_loop]
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "eco: before the patch, placement estimate: setup %.1f ps, allocator loop %.1f ps" $setup_before $loop_before]

# REGISTERS BY NAME
# The database's names escape brackets, and each register carries the type suffix of 1.2's synthesis.
set registers [dict create]
foreach inst [$block getInsts] {
    dict set registers [status_eco::base_name [$inst getName]] $inst
}

# PATCH
set patch [open $::env(ECO_PATCH)]
set lines [split [string trim [read $patch]] "\n"]
close $patch
set new_cells [dict create]
set new_nets [dict create]
set touched [dict create]   ;# start nets that gain or lose a pin
set gained [dict create]    ;# start nets that gain a pin
set roots {}
set cells_made 0
foreach line $lines {
    set words [split $line " "]
    switch [lindex $words 0] {
        cell {
            lassign $words - name master_name source
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "eco: no master $master_name"
            }
            dict set new_cells $name [odb::dbInst_create $block $master eco13_$name]
            incr cells_made
        }
        pin {
            lassign $words - name pin kind ref
            set iterm [[dict get $new_cells $name] findITerm $pin]
            if {$kind eq "new"} {
                if {![dict exists $new_nets $ref]} {
                    dict set new_nets $ref [odb::dbNet_create $block eco13_$ref]
                }
                $iterm connect [dict get $new_nets $ref]
            } elseif {$kind eq "leaf"} {
                set net [status_eco::leaf_net $block $registers $ref]
                $iterm connect $net
                dict set touched [$net getName] $net
                dict set gained [$net getName] $net
            } else {
                error "eco: constant $ref at $name/$pin, which the script does not tie"
            }
        }
        root {
            lappend roots [lrange $words 1 end]
        }
    }
}

# ROOTS
# Each root pin leaves its 1.2 net for the new cone. A 1.2 net that no longer has a load gives up its driver, and
# the sweep follows the driver's inputs while their nets lose their last load too.
set removed {}
foreach root $roots {
    lassign $root point kind ref
    set iterm [status_eco::root_iterm $block $registers $point]
    set old [$iterm getNet]
    $iterm disconnect
    if {$kind eq "new"} {
        $iterm connect [dict get $new_nets $ref]
    } elseif {$kind eq "leaf"} {
        set net [status_eco::leaf_net $block $registers $ref]
        $iterm connect $net
        dict set touched [$net getName] $net
        dict set gained [$net getName] $net
    } else {
        error "eco: constant root $point"
    }
    if {$old ne "NULL"} {
        dict set touched [$old getName] $old
        lappend removed {*}[status_eco::sweep $block $old]
    }
}
foreach name [dict keys $touched] {
    if {[$block findNet $name] eq "NULL"} {
        dict unset touched $name
    }
}
global_connect
puts "eco: $cells_made cells and [dict size $new_nets] nets added for [llength $roots] roots,\
      [llength $removed] cells removed, [dict size $touched] nets of 1.2 gain or lose pins"
set removed_file [open $::env(RESULTS_DIR)/eco_removed.txt w]
puts $removed_file [join $removed "\n"]
close $removed_file

# PLACEMENT
# Each new cell goes to the mean place of the pins it connects, anchored on the 1.2 pins, so that a reduction sits
# by its drivers and a decode by its register. No new cell may come within a margin of the clock leaf that sets
# 1.2's clock slew.
set keep_out [status_eco::keep_out $block]
status_eco::place_by_connections $block [dict values $new_cells] $keep_out

# ISOLATION BUFFERS
# A 1.2 net whose new loads lie beyond its 1.2 loads would carry their wire on a 1.2 driver, which the repair may
# not touch. The scan flop u_allocator.any_reserved drove a new load 125 um away, and its SS slew reached 0.368 ns
# after routing. Such loads therefore move behind a buffer beside the driver, and the repair buffers that buffer's
# net as a new net.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set micron [$block getDbUnitsPerMicron]
lassign $keep_out keep_x1 keep_y1 keep_x2 keep_y2
set isolated 0
foreach name [lsort [dict keys $gained]] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [set driver [status_eco::driver $net]] eq "NULL"} {
        continue
    }
    lassign [$driver getAvgXY] - driver_x driver_y
    set old_span 0
    set new_span 0
    set new_loads {}
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver} {
            continue
        }
        lassign [$iterm getAvgXY] - x y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {[string match eco13_* [[$iterm getInst] getName]]} {
            lappend new_loads $iterm
            set new_span [expr {max($new_span, $distance)}]
        } else {
            set old_span [expr {max($old_span, $distance)}]
        }
    }
    if {$new_span <= 20 * $micron || $new_span <= $old_span} {
        continue
    }
    set buffer [odb::dbInst_create $block $buffer_master eco13_isolate_$isolated]
    set buffer_net [odb::dbNet_create $block eco13_isolate_net_$isolated]
    foreach iterm $new_loads {
        $iterm disconnect
        $iterm connect $buffer_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffer_net
    if {$driver_x > $keep_x1 && $driver_x < $keep_x2 && $driver_y > $keep_y1 && $driver_y < $keep_y2} {
        set driver_y [expr {$driver_y - $keep_y1 < $keep_y2 - $driver_y ? $keep_y1 - 3 * $micron : $keep_y2 + 3 * $micron}]
    }
    $buffer setLocation $driver_x $driver_y
    $buffer setPlacementStatus PLACED
    dict set new_cells isolate_$isolated $buffer
    puts [format "eco: %s isolated, %d new loads up to %.1f um from its driver %s, 1.2 loads within %.1f um" $name \
              [llength $new_loads] [expr {double($new_span) / $micron}] [[$driver getInst] getName] \
              [expr {double($old_span) / $micron}]]
    incr isolated
}
global_connect
puts "eco: $isolated isolation buffers"

remove_fillers
status_eco::legalize $block $start_insts $keep_out

# BLOCKED SITES
# ECO_BLOCKED lists boxes (um) where a new cell's pin met a 1.2 pin that no route could clear; the route session
# writes them to eco_blocked.txt. An OAI22x1 there lost its input pin's track to a register's data pin below it, and
# when that cell was placed elsewhere the next OAI22x1 took the same site. A new cell in such a box therefore leaves
# a locked copy of itself on its site while it is legalized again from 3 um above, and the copy is removed.
if {[info exists ::env(ECO_BLOCKED)] && [file exists $::env(ECO_BLOCKED)]} {
    set file [open $::env(ECO_BLOCKED)]
    set boxes {}
    foreach line [split [string trim [read $file]] "\n"] {
        if {[llength $line] == 4} {
            lappend boxes [lmap value $line {expr {round($value * 1000)}}]
        }
    }
    close $file
    proc in_boxes {inst boxes} {
        set cell [$inst getBBox]
        foreach box $boxes {
            lassign $box x1 y1 x2 y2
            if {[$cell xMin] < $x2 && [$cell xMax] > $x1 && [$cell yMin] < $y2 && [$cell yMax] > $y1} {
                return 1
            }
        }
        return 0
    }
    for {set pass 0} {$pass < 3} {incr pass} {
        set copies {}
        set moved {}
        foreach inst [dict values $new_cells] {
            if {[in_boxes $inst $boxes]} {
                lassign [$inst getLocation] x y
                set copy [odb::dbInst_create $block [$inst getMaster] eco13_site_copy_[llength $copies]]
                $copy setLocation $x $y
                $copy setPlacementStatus LOCKED
                lappend copies $copy
                lappend moved $inst
                $inst setLocation $x [expr {$y + 3000}]
            }
        }
        if {![llength $moved]} {
            break
        }
        set locked $start_insts
        foreach inst [dict values $new_cells] {
            if {$inst ni $moved} {
                dict set locked [$inst getName] 1
            }
        }
        foreach copy $copies {
            dict set locked [$copy getName] 1
        }
        status_eco::legalize $block $locked $keep_out
        foreach copy $copies {
            odb::dbInst_destroy $copy
        }
        puts "eco: [llength $moved] new cells moved out of blocked sites"
    }
    foreach inst [dict values $new_cells] {
        if {[in_boxes $inst $boxes]} {
            error "eco: [$inst getName] stays in a blocked site"
        }
    }
}

# REPAIR ON NEW CELLS
# Every 1.2 cell and net is dont_touch, so that the repair buffers and sizes the new nets and cells alone.
status_eco::protect $block $start_insts $start_nets
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design -slew_margin 5 -cap_margin 5 -verbose
repair_timing -setup -setup_margin 0 -verbose
status_eco::legalize $block $start_insts $keep_out
estimate_parasitics -placement
set loop_after [status_eco::allocator_loop]
set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
report_checks -path_delay max -through [get_pins -of_objects [get_cells eco13_*]] -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1
puts [format "eco: after the patch, placement estimate: setup %.1f ps, allocator loop %.1f ps (%.1f before)" \
          $setup_after $loop_after $loop_before]
status_eco::crossing_nets $block

# HAND-OVER
status_eco::release $block
status_eco::name_new $block $start_insts $start_nets
foreach name [dict keys $gained] {
    if {[$block findNet $name] eq "NULL"} {
        dict unset gained $name
    }
}
status_eco::write_changed $block $start_nets $gained $::env(RESULTS_DIR)/eco_changed_nets.txt
orfs_write_db $::env(RESULTS_DIR)/6_0_1_placed.odb
