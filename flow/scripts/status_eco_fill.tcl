# Release 1.3 ECO, fourth session: every net is checked for a wire, the router's own check runs around the changed
# nets, and the block is filled. Writes 6_1_fill.odb.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(FILL_IN) 6_0_routed.sdc
set block [ord::get_db_block]
source [file join [file dirname [info script]] eco_hold.tcl]
source [file join [file dirname [info script]] status_eco_common.tcl]

set changed [dict create]
foreach list {eco_changed_nets.txt eco_route_extra.txt} {
    if {![file exists $::env(RESULTS_DIR)/$list]} {
        continue
    }
    set file [open $::env(RESULTS_DIR)/$list]
    foreach name [split [read $file] "\n"] {
        set net [status_eco::find_net $block $name]
        if {$name ne "" && $net ne "NULL"} {
            dict set changed [$net getName] $net
        }
    }
    close $file
}

# NETS WITHOUT WIRE
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        puts "eco: [$net getName] has no wire"
        incr unrouted
    }
}
if {$unrouted} {
    error "eco: $unrouted nets have no wire"
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ROUTER'S OWN CHECK AROUND THE CHANGED NETS
# As in the route session, the filled block's markers are compared with those of 1.2's signed block. A marker that
# 1.2 lacks fails, wherever it is, and those inside the boxes that cover each changed net's pins and wire shapes,
# 2 um wider on each side, are counted.
set margin 2000
set boxes {}
dict for {name net} $changed {
    set box [$net getTermBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    foreach shape [eco_hold::wire_shapes [$net getWire]] {
        if {[lindex $shape 0] eq "rect"} {
            lassign $shape - layer sx1 sy1 sx2 sy2
        } else {
            lassign $shape - kind via sx1 sy1
            lassign [list $sx1 $sy1] sx2 sy2
        }
        lassign [list [expr {min($x1, $sx1)}] [expr {min($y1, $sy1)}] [expr {max($x2, $sx2)}] \
                     [expr {max($y2, $sy2)}]] x1 y1 x2 y2
    }
    lappend boxes [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
}

set_thread_count $::env(ROUTE_CORES)
set report $::env(REPORTS_DIR)/6_status_check_drc.rpt
file delete $report
drt::check_drc -output_file $report
set markers [status_eco::read_markers $report]
set new [status_eco::new_markers $::env(REPORTS_DIR)/6_status_check_drc_base.rpt $report]
file mkdir $::env(REPORTS_DIR)/status_markers_fill
set confirmed [status_eco::confirm_markers $new $::env(REPORTS_DIR)/status_markers_fill]
set inside 0
foreach marker $new {
    lassign $marker type layer mx1 my1 mx2 my2
    set where outside
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$mx1 <= $x2 && $mx2 >= $x1 && $my1 <= $y2 && $my2 >= $y1} {
            set where inside
            break
        }
    }
    if {$marker in $confirmed && $where eq "inside"} {
        incr inside
    }
    puts "eco: new marker $where the changed nets' boxes,\
          [expr {$marker in $confirmed ? {confirmed} : {not found again}}]: $marker"
}
puts "eco: the router's check of the filled block finds [llength $markers] markers, [llength $new] of them new\
      against 1.2's block, [llength $confirmed] of those again in a box of their own, $inside of those in the\
      [llength $boxes] boxes around the changed nets"
if {[llength $confirmed]} {
    error "eco: the router's check found [llength $confirmed] markers that 1.2's block lacks"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
