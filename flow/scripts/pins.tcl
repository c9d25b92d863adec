source [file join [file dirname [info script]] plan.tcl]

# PIN ORDER
set block [ord::get_db_block]
set pin_file [open $::env(PIN_ORDER_FILE)]
set ordered [dict create west {} east {} south {} north {}]
set listed {}
while {[gets $pin_file line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    lassign $line edge layer name
    if {![dict exists $ordered $edge]} {
        error "pins: unknown edge $edge for $name"
    }
    if {[$block findBTerm $name] eq "NULL"} {
        error "pins: $name is in the pin order but not a port of [$block getName]"
    }
    if {[dict exists $listed $name]} {
        error "pins: $name is listed twice"
    }
    dict set listed $name 1
    dict lappend ordered $edge [list $name $layer]
}
close $pin_file

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $listed [$bterm getName]]} {
        error "pins: port [$bterm getName] has no place in the pin order"
    }
}

# PIN PLACEMENT
# Pins spread evenly along their edge span, each on a track of its own layer. West and east pins use the whole
# core height; the export pins on the south and north edges stay within the x range of the bank row.
set geometry [plan::geometry]
lassign [dict get $geometry core] core_x0 core_y0 core_x1 core_y1
set die [$block getDieArea]
set die_x1 [plan::to_microns [$die xMax]]
set die_y1 [plan::to_microns [$die yMax]]
lassign [dict get $geometry row] row_x0 row_x1

proc track {layer_name value} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set offset [plan::to_microns [lindex [$grid getGridPatternY 0] 0]]
        set pitch [plan::to_microns [lindex [$grid getGridPatternY 0] 2]]
    } else {
        set offset [plan::to_microns [lindex [$grid getGridPatternX 0] 0]]
        set pitch [plan::to_microns [lindex [$grid getGridPatternX 0] 2]]
    }
    return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

foreach {edge span} [list west [list $core_y0 $core_y1] east [list $core_y0 $core_y1] \
                          south [list $row_x0 $row_x1] north [list $row_x0 $row_x1]] {
    set pins [dict get $ordered $edge]
    lassign $span start end
    set step [expr {($end - $start) / [llength $pins]}]
    set index 0
    foreach pin $pins {
        lassign $pin name layer
        set along [track $layer [expr {$start + ($index + 0.5) * $step}]]
        switch $edge {
            west  { set location [list 0 $along] }
            east  { set location [list $die_x1 $along] }
            south { set location [list $along 0] }
            north { set location [list $along $die_y1] }
        }
        set width [plan::to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
        if {$edge in {west east}} {
            set size [list 0.240 $width]
        } else {
            set size [list $width 0.240]
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
    puts "pins: [llength $pins] on the $edge edge, one every [format %.3f $step] um"
}
