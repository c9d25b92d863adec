source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] netlist_walk.tcl]

# SLICE GROUPS
# Registers are found by instance name, or by the ports that they read or drive directly, since a register
# that drives an output takes the port's name. Rules:
#   export      stage 1 in the south band under its exp_in pin, stage 2 in the north band under its exp_out pin
#   bank_return in the channel of the bank whose rd_out pin it reads, spread over the bank's height in bit order
#   east_edge   at the y of its east pin, in columns from the east edge, and its feeders one column further in
#   columns     one column for each register stage from the stp pins, across the west zone, in bit order
set slice_groups {
    export   {u_export_pipe.*}          {exp_in_* exp_out_*}                  export
    return   {u_attr_store.*rd_return*} {}                                    bank_return
    crossbar {u_read_xbar.*}            {rd_rsp_* rd_req_*}                   east_edge
    setup    {u_setup.*}                {}                                    columns
}
set column_pitch 2.0      ;# between the columns of one slice
set zone_margin 3.0       ;# setup columns from the west edge and the regfiles

set block [ord::get_db_block]
set geometry [plan::geometry]
lassign [dict get $geometry core] core_x0 core_y0 core_x1 core_y1
set dbu [$block getDbUnitsPerMicron]

# FREE SITES
namespace eval slices {}
# Rows after tapcell, with the cells that are already placed in them. A register goes to the free site nearest its
# target, searching the nearest rows first.
set ::slices::rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend ::slices::rows [list [plan::to_microns [$box yMin]] [plan::to_microns [$box xMin]] [plan::to_microns [$box xMax]] \
        [plan::to_microns [[$row getSite] getWidth]] [$row getOrient]]
}
set ::slices::rows [lsort -real -index 0 $::slices::rows]
set ::slices::row_height [plan::to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set ::slices::taken [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    set y [plan::to_microns [$box yMin]]
    dict lappend ::slices::taken [format %.3f $y] [list [plan::to_microns [$box xMin]] [plan::to_microns [$box xMax]]]
}

proc slices::free_x {row_key x0 x1 site width target} {
    set busy {}
    if {[dict exists $::slices::taken $row_key]} {
        set busy [lsort -real -index 0 [dict get $::slices::taken $row_key]]
    }
    set best {}
    set start $x0
    foreach span [concat $busy [list [list $x1 $x1]]] {
        lassign $span busy_x0 busy_x1
        set last [expr {min($busy_x0, $x1) - $width}]
        if {$last >= $start - 1e-6} {
            set x [expr {min(max($target, $start), $last)}]
            set x [expr {$x0 + floor(($x - $x0) / $site + 1e-6) * $site}]
            if {$x < $start - 1e-6} {
                set x [expr {$x + $site}]
            }
            if {$x <= $last + 1e-6 && ($best eq "" || abs($x - $target) < abs($best - $target))} {
                set best $x
            }
        }
        set start [expr {max($start, $busy_x1)}]
    }
    return $best
}

proc slices::place_at_site {inst x y group} {
    set width [plan::to_microns [[$inst getMaster] getWidth]]
    set rows $::slices::rows
    set half [expr {$::slices::row_height / 2}]
    set count [llength $rows]
    set nearest 0
    while {$nearest < $count - 1 && [lindex $rows [expr {$nearest + 1}] 0] + $half <= $y} {
        incr nearest
    }

    # Walk outward from the nearest row and stop once the row distance alone exceeds the best cost.
    set best {}
    set below $nearest
    set above [expr {$nearest + 1}]
    while {$below >= 0 || $above < $count} {
        set dy_below [expr {$below >= 0 ? abs([lindex $rows $below 0] + $half - $y) : 1e9}]
        set dy_above [expr {$above < $count ? abs([lindex $rows $above 0] + $half - $y) : 1e9}]
        if {$dy_below <= $dy_above} {
            set index $below
            set dy $dy_below
            incr below -1
        } else {
            set index $above
            set dy $dy_above
            incr above
        }
        if {$best ne "" && $dy >= [lindex $best 0]} {
            break
        }
        lassign [lindex $rows $index] row_y row_x0 row_x1 site orient
        set found [slices::free_x [format %.3f $row_y] $row_x0 $row_x1 $site $width [expr {$x - $width / 2}]]
        if {$found eq ""} {
            continue
        }
        set cost [expr {$dy + abs($found + $width / 2 - $x)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $found $row_y $orient]
        }
    }
    if {$best eq ""} {
        error "slices: no free site for [$inst getName]"
    }
    lassign $best - site_x site_y orient
    dict lappend ::slices::taken [format %.3f $site_y] [list $site_x [expr {$site_x + $width}]]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setOrient $orient
    $inst setLocation [expr {round($site_x * $dbu)}] [expr {round($site_y * $dbu)}]
    $inst setPlacementStatus FIRM
    lappend ::slices::sites [list [$inst getName] $site_x $site_y $group]
}

proc slices::bit_index {name} {
    if {[regexp {\\?\[(\d+)\\?\][^\[]*$} $name -> bit]} {
        return $bit
    }
    return 0
}

proc slices::pin_center {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [plan::to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [plan::to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# GROUP MEMBERS
set flops {}
foreach inst [$block getInsts] {
    if {[walk::is_flop $inst]} {
        lappend flops $inst
    }
}
set members [dict create]
set group_of [dict create]
set claimed [dict create]
foreach {group pattern ports rule} $slice_groups {
    set found {}
    foreach flop $flops {
        if {[dict exists $claimed $flop]} {
            continue
        }
        set name [$flop getName]
        set hit [string match $pattern $name]
        if {!$hit && [llength $ports]} {
            set port [walk::port_of $flop]
            if {[llength $port]} {
                foreach port_pattern $ports {
                    if {[string match $port_pattern [[lindex $port 1] getName]]} {
                        set hit 1
                    }
                }
            }
        }
        if {$hit} {
            lappend found $flop
            dict set claimed $flop $group
        }
    }
    dict set members $rule $found
    dict set group_of $rule $group
    puts "slices: $group has [llength $found] registers ($pattern)"
}
set ::slices::sites {}

# EXPORT
foreach flop [dict get $members export] {
    set group [dict get $group_of export]
    set port [walk::port_of $flop]
    if {![llength $port]} {
        puts "slices: export register [$flop getName] faces no pin and is left to the placer"
        continue
    }
    lassign $port direction bterm
    set x [lindex [slices::pin_center $bterm] 0]
    lassign [dict get $geometry south_band] south_y0 south_y1
    lassign [dict get $geometry north_band] north_y0 north_y1
    if {$direction eq "input"} {
        slices::place_at_site $flop $x [expr {($south_y0 + $south_y1) / 2}] $group
    } else {
        slices::place_at_site $flop $x [expr {($north_y0 + $north_y1) / 2}] $group
    }
}

# READ RETURN
set bank_index [dict create]
foreach inst [plan::instances_of $plan::bank_master] bank [dict get $geometry banks] channel [dict get $geometry channels] {
    dict set bank_index $inst [list $bank $channel]
}
set by_bank [dict create]
foreach flop [dict get $members bank_return] {
    set from [walk::source [[$flop findITerm D] getNet]]
    if {[lindex $from 0] ne "iterm" || ![dict exists $bank_index [[lindex $from 1] getInst]]} {
        puts "slices: return register [$flop getName] reads no bank pin and is left to the placer"
        continue
    }
    set iterm [lindex $from 1]
    dict lappend by_bank [$iterm getInst] [list [slices::bit_index [[$iterm getMTerm] getName]] $flop]
}
lassign [dict get $geometry bank_size] bank_width bank_height
dict for {bank entries} $by_bank {
    lassign [dict get $bank_index $bank] origin channel
    lassign $channel channel_x0 channel_y0 channel_x1
    set entries [lsort -integer -index 0 $entries]
    set step [expr {$bank_height / [llength $entries]}]
    set index 0
    foreach entry $entries {
        slices::place_at_site [lindex $entry 1] [expr {$channel_x0 + 2.0}] [expr {$channel_y0 + ($index + 0.5) * $step}] [dict get $group_of bank_return]
        incr index
    }
}

# CROSSBAR
# Registers on an east pin take the row of that pin; a register that feeds one of them directly (through
# repeaters) goes one column further west in the same row, and so on back through the pipeline.
set placed [dict create]
set pending {}
foreach flop [dict get $members east_edge] {
    set port [walk::port_of $flop]
    if {[llength $port]} {
        set y [lindex [slices::pin_center [lindex $port 1]] 1]
        slices::place_at_site $flop [expr {$core_x1 - 1.0}] $y [dict get $group_of east_edge]
        dict set placed $flop [list [expr {$core_x1 - 1.0}] $y]
    } else {
        lappend pending $flop
    }
}
for {set pass 0} {$pass < 6 && [llength $pending]} {incr pass} {
    set left {}
    foreach flop $pending {
        set target {}
        foreach sink [walk::sinks [[$flop findITerm QN] getNet]] {
            if {[lindex $sink 0] eq "iterm" && [dict exists $placed [[lindex $sink 1] getInst]]} {
                set target [dict get $placed [[lindex $sink 1] getInst]]
                break
            }
        }
        if {[llength $target]} {
            lassign $target x y
            set x [expr {$x - $column_pitch}]
            slices::place_at_site $flop $x $y [dict get $group_of east_edge]
            dict set placed $flop [list $x $y]
        } else {
            lappend left $flop
        }
    }
    set pending $left
}
puts "slices: [dict get $group_of east_edge] leaves [llength $pending] registers to the placer"

# SETUP
# The register stage of each setup register is its distance from the stp pins in register-to-register steps.
set setup_set [dict create]
foreach flop [dict get $members columns] {
    dict set setup_set $flop 1
}
proc slices::combinational_reach {nets} {
    set reached {}
    set seen [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[walk::is_flop $inst]} {
                lappend reached $inst
            } elseif {![$master isBlock] && ![$master isSequential]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
    }
    return $reached
}
set stage [dict create]
set frontier_nets {}
foreach bterm [$block getBTerms] {
    if {[string match stp_* [$bterm getName]] && [$bterm getIoType] eq "INPUT"} {
        lappend frontier_nets [$bterm getNet]
    }
}
for {set depth 1} {[llength $frontier_nets] && $depth < 64} {incr depth} {
    set next_nets {}
    foreach flop [slices::combinational_reach $frontier_nets] {
        if {[dict exists $setup_set $flop] && ![dict exists $stage $flop]} {
            dict set stage $flop $depth
            lappend next_nets [[$flop findITerm QN] getNet]
        }
    }
    set frontier_nets $next_nets
}
set depth_count 0
set columns [dict create]
dict for {flop depth} $stage {
    dict lappend columns $depth $flop
    set depth_count [expr {max($depth_count, $depth)}]
}
set unstaged [expr {[dict size $setup_set] - [dict size $stage]}]
if {$depth_count > 0} {
    set west_x0 [expr {$core_x0 + $zone_margin}]
    set west_x1 [expr {[lindex [lindex [dict get $geometry regfiles] 0] 0] - $zone_margin}]
    set column_width [expr {($west_x1 - $west_x0) / $depth_count}]
    for {set depth 1} {$depth <= $depth_count} {incr depth} {
        if {![dict exists $columns $depth]} {
            continue
        }
        set names {}
        foreach flop [dict get $columns $depth] {
            lappend names [list [$flop getName] $flop]
        }
        set names [lsort -dictionary -index 0 $names]
        set x [expr {$west_x0 + ($depth - 0.5) * $column_width}]
        set step [expr {($core_y1 - $core_y0) / [llength $names]}]
        set index 0
        foreach entry $names {
            slices::place_at_site [lindex $entry 1] $x [expr {$core_y1 - ($index + 0.5) * $step}] [dict get $group_of columns]
            incr index
        }
    }
}
puts "slices: [dict get $group_of columns] has $depth_count register stages, $unstaged registers not reached from stp pins are left to the placer"

# SITES FILE
# The check after detailed placement compares each register with its site.
set out [open $::env(RESULTS_DIR)/slice_sites.tsv w]
puts $out "# instance\tx_um\ty_um\tgroup"
foreach site $::slices::sites {
    puts $out [join $site "\t"]
}
close $out
puts "slices: [llength $::slices::sites] registers placed at their sites"
