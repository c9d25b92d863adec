# VT MIX AND UTILIZATION
# Reads FIGURES_ODB (the final database unless named) and fails when SLVT cells pass MAX_SLVT_PCT of the logic
# cells. Fill, decap and tap cells are physical only and are not counted.
set odb_file $::env(RESULTS_DIR)/6_final.odb
if {[info exists ::env(FIGURES_ODB)]} {
    set odb_file $::env(FIGURES_ODB)
}
set max_slvt_pct 28.0
if {[info exists ::env(MAX_SLVT_PCT)]} {
    set max_slvt_pct $::env(MAX_SLVT_PCT)
}
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# COUNT
array set count {LVT 0 RVT 0 SLVT 0}
set cell_area 0.0
set macro_area 0.0
set physical 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set name [$master getName]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
        incr physical
        continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor]} {
        error "design_figures: no Vt flavor in $name"
    }
    incr count([dict get {L LVT R RVT SL SLVT} $flavor])
    set cell_area [expr {$cell_area + $area}]
}
set cells [expr {$count(LVT) + $count(RVT) + $count(SLVT)}]
if {$cells == 0} {
    error "design_figures: no logic cells in $odb_file"
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set slvt_pct [expr {100.0 * $count(SLVT) / $cells}]

# REPORT
puts [format "design_figures: %s" [file tail $odb_file]]
puts [format "design_figures: %d logic cells, LVT %d, RVT %d, SLVT %d (%.1f%%, limit %.1f%%), %d physical cells" \
    $cells $count(LVT) $count(RVT) $count(SLVT) $slvt_pct $max_slvt_pct $physical]
puts [format "design_figures: core %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
    [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $cell_area $macro_area \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
if {$slvt_pct > $max_slvt_pct} {
    error [format "design_figures: SLVT on %.1f%% of the cells, over %.1f%%" $slvt_pct $max_slvt_pct]
}
