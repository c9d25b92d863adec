set corner $::env(READ_IN_CORNER)

# VIEWS
read_lef $::env(READ_IN_TECH_LEF)
read_lef $::env(READ_IN_CELL_LEF)
read_lef $::env(READ_IN_BLOCK_LEF)
foreach lib_file $::env(READ_IN_CELL_LIBS) {
    read_liberty $lib_file
}
read_liberty $::env(READ_IN_BLOCK_LIB)
read_verilog $::env(READ_IN_TOP)
link_design pwl_top

# FLOORPLAN
# The block sits 20 um inside the die, with the top's registers in the margin beside its pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster pwl]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set margin 20.0
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area [list 1.08 1.08 [expr {$width + 2 * $margin - 1.08}] [expr {$height + 2 * $margin - 1.08}]]
source $::env(READ_IN_TRACKS)
place_macro -macro_name u_pwl -location [list $margin $margin] -orientation R0
place_pins -hor_layers M4 -ver_layers M5

foreach {name clock} [concat $::env(READ_IN_INPUTS) $::env(READ_IN_OUTPUTS)] {
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        puts "read_in: FAIL the LEF of pwl has no pin $name"
        exit 1
    }
    set box [$mterm getBBox]
    set x [expr {$margin + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {$margin + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {$x < $margin + $width / 2} {
        set x [expr {$x - 5.0}]
    } else {
        set x [expr {$x + 5.0}]
    }
    if {$name in $::env(READ_IN_INPUTS)} {
        place_inst -name u_in_$name -location [list $x $y]
    } else {
        place_inst -name u_out_$name -location [list $x $y]
    }
}
detailed_placement
check_placement -verbose
puts [format "read_in: u_pwl placed at (%.1f, %.1f) in a %.3f x %.3f um die" $margin $margin \
    [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]

# CLOCKS
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_propagated_clock [all_clocks]

# PATHS THROUGH THE BLOCK
# Each register must reach its block pin through the block's setup and hold arcs, and each block output must reach
# its register from a clock arc. A missing arc leaves the path unconstrained, and no path end is found.
set failed 0
proc check_path {label from through to min_max expected_start expected_end} {
    set arguments [list -through [get_pins $through] -path_delay $min_max]
    if {$from ne ""} {
        lappend arguments -from [get_pins $from]
    }
    if {$to ne ""} {
        lappend arguments -to [get_pins $to]
    }
    set path_ends [find_timing_paths {*}$arguments]
    if {[llength $path_ends] == 0} {
        puts "read_in: FAIL $label: no $min_max path through $through"
        incr ::failed
        return
    }
    set path_end [lindex $path_ends 0]
    set pins [lmap pin [[$path_end path] pins] {get_full_name $pin}]
    set end [get_full_name [[$path_end vertex] pin]]
    if {[$path_end is_unconstrained] || $expected_start ni $pins || $end ne $expected_end} {
        puts "read_in: FAIL $label: the $min_max path through $through runs through [join [lreverse $pins] {, }]"
        incr ::failed
        return
    }
    puts [format "read_in: %s %s from %s to %s, slack %.1f ps" $label $min_max $expected_start $end \
        [sta::time_sta_ui [$path_end slack]]]
    report_checks {*}$arguments -fields {slew cap} -digits 1
}

foreach {name clock} $::env(READ_IN_INPUTS) {
    foreach min_max {max min} {
        check_path "$corner $name" u_in_$name/CLK u_pwl/$name "" $min_max u_in_$name/CLK u_pwl/$name
    }
}
foreach {name clock} $::env(READ_IN_OUTPUTS) {
    foreach min_max {max min} {
        check_path "$corner $name" "" u_pwl/$name u_out_$name/D $min_max u_pwl/$clock u_out_$name/D
    }
}

if {$failed} {
    puts "read_in: $corner has $failed paths missing"
    exit 1
}
puts "read_in: done"
