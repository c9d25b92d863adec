# Release 1.3 ECO, third session: the changed nets are routed again with every other net held as it was routed in
# 1.2, the router's own check runs on a box around each changed net, and the block is filled. Writes 6_1_fill.odb.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_2_hold.odb 6_0_routed.sdc
set block [ord::get_db_block]
source [file join [file dirname [info script]] eco_hold.tcl]
source [file join [file dirname [info script]] status_eco_common.tcl]

set changed [dict create]
set file [open $::env(RESULTS_DIR)/eco_changed_nets.txt]
foreach name [split [read $file] "\n"] {
    set net [$block findNet $name]
    if {$name ne "" && $net ne "NULL"} {
        dict set changed $name $net
    }
}
close $file

# ROUTING ROUNDS
# Each net to route gives up its wire, and a full global route writes guides for every net. The incremental global
# router left nets made in an earlier session without guides, so the detailed router never routed them. The
# detailed router then routes the changed nets with every other net held. Where it leaves violations against held
# wires, the held nets named in them or near them are routed again with the rest in a second round.
proc reroute {block nets round} {
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route
}

# Held nets to route again after a round: those that a violation names, and those with a wire shape within margin
# um of a violation, found among the nets whose pins span the widened box. Clock nets stay held. In a trial the
# router's first round left 14 violations, and a second round with 754 held nets within 1 um of them stopped on
# DRT-0218 at clock pins that the full global route gave no guide, so the second round takes the named nets only.
proc blocking_nets {block report changed margin} {
    set found [dict create]
    set boxes {}
    set file [open $report]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            foreach source [split [string trim $sources] " "] {
                if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS} && ![dict exists $changed $name]
                && ![string match clknet* $name]} {
                    dict set found $name 1
                }
            }
        } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
            lappend boxes [lmap value [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] \
                                           [expr {$y2 + $margin}]] {expr {round($value * 1000)}}]
        }
    }
    close $file
    foreach net [$block getNets] {
        set name [$net getName]
        if {[dict exists $changed $name] || [dict exists $found $name] || [$net getSigType] in {POWER GROUND CLOCK}
            || [string match clknet* $name] || [$net getWire] eq "NULL"} {
            continue
        }
        set pins [$net getTermBBox]
        set candidate {}
        foreach box $boxes {
            lassign $box x1 y1 x2 y2
            if {[$pins xMin] <= $x2 && [$pins xMax] >= $x1 && [$pins yMin] <= $y2 && [$pins yMax] >= $y1} {
                lappend candidate $box
            }
        }
        if {![llength $candidate]} {
            continue
        }
        foreach shape [eco_hold::wire_shapes [$net getWire]] {
            if {[lindex $shape 0] eq "rect"} {
                lassign $shape - layer sx1 sy1 sx2 sy2
            } else {
                lassign $shape - kind via sx1 sy1
                set sx2 $sx1
                set sy2 $sy1
            }
            foreach box $candidate {
                lassign $box x1 y1 x2 y2
                if {$sx1 <= $x2 && $sx2 >= $x1 && $sy1 <= $y2 && $sy2 >= $y1} {
                    dict set found $name 1
                }
            }
        }
    }
    return [dict keys $found]
}

# A violation that a second round cannot clear lies at a new cell's pin that meets a 1.2 pin. Its box, 1 um wider,
# is written to eco_blocked.txt for the edit session to keep new cells out of.
proc write_blocked {report} {
    set lines {}
    set file [open $report]
    foreach line [split [read $file] "\n"] {
        if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
            lappend lines [format "%.3f %.3f %.3f %.3f" [expr {$x1 - 1}] [expr {$y1 - 1}] [expr {$x2 + 1}] [expr {$y2 + 1}]]
        }
    }
    close $file
    set file [open $::env(RESULTS_DIR)/eco_blocked.txt w]
    puts $file [join [lsort -unique $lines] "\n"]
    close $file
    puts "eco: [llength [lsort -unique $lines]] violation boxes written to eco_blocked.txt"
}

set_thread_count $::env(ROUTE_CORES)
set to_route $changed
for {set round 0} {$round < 2} {incr round} {
    reroute $block $to_route $round
    puts "eco: round $round routes [dict size $to_route] nets, [dict size $changed] in all"
    eco_hold::hold $block $changed
    set report $::env(REPORTS_DIR)/5_route_drc_status_$round.rpt
    detailed_route -output_drc $report -droute_end_iter [expr {$round ? 30 : 40}] -verbose 1
    set route_misses [drt::detailed_route_num_drvs]
    eco_hold::release
    puts "eco: round $round leaves $route_misses violations"
    if {!$route_misses} {
        break
    }
    set to_route [dict create]
    foreach name [blocking_nets $block $report $changed 0] {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            dict set to_route $name $net
            dict set changed $name $net
        }
    }
    puts "eco: [dict size $to_route] held nets in the violations join the routed nets"
    if {![dict size $to_route] || $round == 1} {
        break
    }
}
if {$route_misses} {
    write_blocked $report
    error "eco: the router left $route_misses violations on the changed nets"
}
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

# ROUTER'S OWN CHECK AROUND THE CHANGED NETS
# The box covers every changed net's pins and wires, 2 um wider on each side.
set margin 2000
set boxes {}
dict for {name net} $changed {
    set box [$net getTermBBox]
    set wire [$net getWire]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    if {$wire ne "NULL"} {
        set wire_box [$wire getBBox]
        if {$wire_box ne "NULL" && $wire_box ne ""} {
            set x1 [expr {min($x1, [$wire_box xMin])}]
            set y1 [expr {min($y1, [$wire_box yMin])}]
            set x2 [expr {max($x2, [$wire_box xMax])}]
            set y2 [expr {max($y2, [$wire_box yMax])}]
        }
    }
    lappend boxes [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
}
set markers 0
set number 0
foreach box $boxes {
    set report $::env(REPORTS_DIR)/6_status_check_drc_$number.rpt
    check_drc -box [lmap value $box {expr {$value / 1000.0}}] -output_file $report
    if {[file exists $report]} {
        set text [read [set handle [open $report]]]
        close $handle
        incr markers [regexp -all -line {^violation type} $text]
    }
    incr number
}
puts "eco: the router's check found $markers markers in [llength $boxes] boxes around the changed nets"

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
