# Per-gcell routing demand from the global router's guides, as the share of the signal tracks on M2 to M7 (or on the
# layers in CONGESTION_LAYERS), written for congestion_picture.py:
#   openroad -no_init -exit flow/scripts/route_congestion.tcl  (with GUIDE_ODB and CONGESTION_CSV set)
set db [odb::dbDatabase_create]
odb::read_db $db $::env(GUIDE_ODB)
set block [[$db getChip] getBlock]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]

# GCELL GRID
# Guides are whole gcells, so the narrowest guide gives the grid.
set gcell 1e12
set guides {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set gcell [expr {min($gcell, min([$box dx], [$box dy]))}]
        lappend guides [list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {![llength $guides]} {
    error "route_congestion: $::env(GUIDE_ODB) holds no route guides"
}
set die [$block getDieArea]
set columns [expr {int(ceil(double([$die xMax]) / $gcell))}]
set rows [expr {int(ceil(double([$die yMax]) / $gcell))}]

# TRACK CAPACITY
set layers {M2 M3 M4 M5 M6 M7}
if {[info exists ::env(CONGESTION_LAYERS)]} {
    set layers $::env(CONGESTION_LAYERS)
}
set capacity 0.0
foreach name $layers {
    set capacity [expr {$capacity + double($gcell) / [[$tech findLayer $name] getPitch]}]
}

# DEMAND
array set demand {}
foreach guide $guides {
    lassign $guide layer x0 y0 x1 y1
    if {$layer ni $layers} {
        continue
    }
    for {set column [expr {$x0 / $gcell}]} {$column < min($columns, ($x1 + $gcell - 1) / $gcell)} {incr column} {
        for {set row [expr {$y0 / $gcell}]} {$row < min($rows, ($y1 + $gcell - 1) / $gcell)} {incr row} {
            if {[info exists demand($column,$row)]} {
                incr demand($column,$row)
            } else {
                set demand($column,$row) 1
            }
        }
    }
}

set out [open $::env(CONGESTION_CSV) w]
set peak 0.0
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set used [expr {[info exists demand($column,$row)] ? $demand($column,$row) : 0}]
        set share [expr {100.0 * $used / $capacity}]
        set peak [expr {max($peak, $share)}]
        puts $out [format "%.3f,%.3f,%.3f,%.3f,%.2f" [expr {$column * $gcell / double($dbu)}] \
            [expr {$row * $gcell / double($dbu)}] [expr {($column + 1) * $gcell / double($dbu)}] \
            [expr {($row + 1) * $gcell / double($dbu)}] $share]
    }
}
close $out
puts [format "route_congestion: %d guides, gcell %.3f um, %d x %d gcells, peak %.1f%% of the %s tracks" \
    [llength $guides] [expr {$gcell / double($dbu)}] $columns $rows $peak [join $layers ", "]]
