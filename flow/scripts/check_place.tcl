# PLACEMENT GATE
# Fails the build on a constraint that matches nothing, an unconstrained endpoint, an illegal macro or an unconnected
# supply. It runs in a fresh session on the placed database, with the flow's corners and the committed SDC.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set problems {}

# CONSTRAINTS
# Each object query of the SDC must match something, unless it says -quiet.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::strict_$command
    proc ::$command {args} [format {
        set found [::strict_%1$s {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            error "%1$s $args matches nothing"
        }
        return $found
    } $command]
}
if {[catch {read_sdc $::env(SDC_FILE)} message]} {
    lappend problems "SDC: $message"
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command {}
    rename ::strict_$command ::$command
}

set setup_report $::env(REPORTS_DIR)/3_6_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $setup_report
set report_file [open $setup_report]
set report_text [string trim [read $report_file]]
close $report_file
if {$report_text ne ""} {
    lappend problems "check_setup: [lindex [split $report_text "\n"] 0] (see $setup_report)"
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
        lappend problems "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "macro $name leaves the core"
    }
    if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
        lappend problems "macro $name is off the site grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend problems "macro $name overlaps [$other getName]"
        }
    }
}
if {[catch {check_placement -verbose} message]} {
    lappend problems "check_placement: $message"
}

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            if {$unconnected < 10} {
                lappend problems "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
            incr unconnected
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend problems "check_power_grid $net: $message"
    }
}

# VERDICT
foreach problem $problems {
    puts "check_place: $problem"
}
if {[llength $problems]} {
    error "check_place: [llength $problems] problems in [file tail $::env(RESULTS_DIR)]/3_place.odb"
}
puts "check_place: constraints, macros and supplies are clean"
