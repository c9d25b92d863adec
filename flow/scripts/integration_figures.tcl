# Figures of the integration notes from a signed database: the mean register arrival of each clock at
# FIGURES_CORNER (SS or FF) on the parasitics in FIGURES_SPEF, or on placement estimates if it is empty, the clock
# gates, and the M6 and M7 supply straps.

# DESIGN AT ONE CORNER
read_db $::env(FIGURES_ODB)
set lib_files [expr {$::env(FIGURES_CORNER) eq "FF" ? $::env(FAST_LIB_FILES) : $::env(SLOW_LIB_FILES)}]
foreach lib_file $lib_files {
    read_liberty $lib_file
}
if {$::env(FIGURES_SPEF) ne ""} {
    read_spef $::env(FIGURES_SPEF)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(FIGURES_SDC)
set tag "integration_figures $::env(FIGURES_CORNER)"

# MEAN REGISTER ARRIVAL
# As the port budgets count it, behind the port driver of the constraints
foreach clock {clk pclk} {
    puts [format "%s: %s mean register arrival %.1f ps" $tag $clock [mean_clock_arrival $clock]]
}

# CLOCK GATES
set block [ord::get_db_block]
set gates 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        incr gates
    }
}
puts "$tag: $gates clock gates"

# M6 AND M7 STRAPS
# A strap is keyed by its cross-section; its pieces are joined into one extent.
set dbu [expr {double([$block getDbUnitsPerMicron])}]
foreach net_name {VSS VDD} {
    set net [$block findNet $net_name]
    array unset straps
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$layer ni {M6 M7}} {
                continue
            }
            set x0 [expr {[$box xMin] / $dbu}]
            set x1 [expr {[$box xMax] / $dbu}]
            set y0 [expr {[$box yMin] / $dbu}]
            set y1 [expr {[$box yMax] / $dbu}]
            if {$layer eq "M7"} {
                set key [format "%s %.3f %.3f" $layer $x0 $x1]
                set span [list $y0 $y1]
            } else {
                set key [format "%s %.3f %.3f" $layer $y0 $y1]
                set span [list $x0 $x1]
            }
            if {![info exists straps($key)]} {
                set straps($key) $span
            } else {
                lassign $straps($key) low high
                set straps($key) [list [expr {min($low, [lindex $span 0])}] [expr {max($high, [lindex $span 1])}]]
            }
        }
    }
    foreach layer {M6 M7} {
        set keys [lsort -real -index 1 [array names straps "$layer *"]]
        if {![llength $keys]} {
            puts "$tag: $net_name has no $layer strap"
            continue
        }
        set lows {}
        set highs {}
        foreach key $keys {
            lappend lows [lindex $straps($key) 0]
            lappend highs [lindex $straps($key) 1]
        }
        lassign [lindex $keys 0] -> first_low first_high
        lassign [lindex $keys end] -> last_low last_high
        puts [format "%s: %s %s %d straps, first %.3f to %.3f um, last %.3f to %.3f um, extent %.3f to %.3f um (shortest ends %.3f, %.3f)" \
                  $tag $net_name $layer [llength $keys] $first_low $first_high $last_low $last_high \
                  [tcl::mathfunc::min {*}$lows] [tcl::mathfunc::max {*}$highs] \
                  [tcl::mathfunc::max {*}$lows] [tcl::mathfunc::min {*}$highs]]
    }
}
