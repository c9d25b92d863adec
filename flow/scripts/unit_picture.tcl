# Placed instances by unit and kind, written for unit_picture.py:
#   openroad -no_init -exit flow/scripts/unit_picture.tcl  (with UNIT_ODB and UNIT_CSV set)
foreach name {UNIT_ODB UNIT_CSV} {
    if {![info exists ::env($name)]} {
        error "unit_picture: $name is not set"
    }
}
if {![file readable $::env(UNIT_ODB)]} {
    error "unit_picture: cannot read $::env(UNIT_ODB)"
}
set db [odb::dbDatabase_create]
odb::read_db $db $::env(UNIT_ODB)
set chip [$db getChip]
if {$chip eq "NULL"} {
    error "unit_picture: $::env(UNIT_ODB) holds no design"
}
set block [$chip getBlock]
set dbu [$block getDbUnitsPerMicron]

proc microns {box} {
    global dbu
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.3f [expr {double($value) / $dbu}]}
}

# Top-level instance of a hierarchical name, with any array index dropped (u_setup.g_ctl\[3\].ref_q gives u_setup)
proc unit_of {name} {
    if {[regexp {^(u_[A-Za-z0-9_]*)(\\?\[[0-9]+\\?\])*(\.|$)} $name -> unit]} {
        return $unit
    }
    return ""
}

# KIND AND UNIT BY NAME
set kind [dict create]
set unit [dict create]
set synthesized {}
set cells 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    set name [$inst getName]
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} {
        dict set kind $name macro
    } elseif {[$master isFiller] || $type in {CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]
              || [regexp {^(DECAP|FILL|TAPCELL)} [$master getName]]} {
        dict set kind $name filler-or-tap
    } else {
        # A clock cell drives a clock net, or is a tree's dummy load with nothing on its output.
        set clock_input 0
        set clock_output 0
        set output 0
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || ![$term isOutputSignal] && ![$term isInputSignal]} {
                continue
            }
            set on_clock [expr {[$net getSigType] eq "CLOCK"}]
            if {[$term isOutputSignal]} {
                set output 1
                set clock_output [expr {$clock_output || $on_clock}]
            } else {
                set clock_input [expr {$clock_input || $on_clock}]
            }
        }
        dict set kind $name [expr {$clock_output || ($clock_input && !$output) ? "clock" : "cell"}]
        incr cells
    }
    dict set unit $name [unit_of $name]
    if {[dict get $unit $name] eq "" && [dict get $kind $name] eq "cell" && [regexp {^_[0-9]+_$} $name]} {
        lappend synthesized $inst
    }
}
if {!$cells} {
    error "unit_picture: $::env(UNIT_ODB) holds no placed standard cells"
}

# UNIT OF SYNTHESIZED CELLS
# Flattening leaves most gates with a bare synthesized name (_012345_), so their unit comes from the hierarchical name
# of the net they drive, or else from the units of the cells they share a net with, spread a step at a time.
# UNIT_NAMES_ONLY=1 leaves them as glue.
set by_net 0
set by_neighbours 0
if {![info exists ::env(UNIT_NAMES_ONLY)] || !$::env(UNIT_NAMES_ONLY)} {
    set neighbours [dict create]
    set open {}
    foreach inst $synthesized {
        set name [$inst getName]
        set others {}
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            if {[$term isOutputSignal] && [set net_unit [unit_of [$net getName]]] ne ""} {
                dict set unit $name $net_unit
            }
            # Scan enables, resets and other wide fan-outs say nothing about where a gate belongs.
            set terms [$net getITerms]
            if {[llength $terms] > 24} {
                continue
            }
            foreach other $terms {
                if {[set other_name [[$other getInst] getName]] ne $name} {
                    lappend others $other_name
                }
            }
        }
        if {[dict get $unit $name] ne ""} {
            incr by_net
        } else {
            dict set neighbours $name $others
            lappend open $name
        }
    }

    while {[llength $open]} {
        set found [dict create]
        set still_open {}
        foreach name $open {
            set votes [dict create]
            foreach other [dict get $neighbours $name] {
                if {[dict exists $unit $other] && [set other_unit [dict get $unit $other]] ne ""} {
                    dict incr votes $other_unit
                }
            }
            if {![dict size $votes]} {
                lappend still_open $name
                continue
            }
            set best [lindex [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 $votes]] 0]
            dict set found $name $best
        }
        if {![dict size $found]} {
            break
        }
        set unit [dict merge $unit $found]
        incr by_neighbours [dict size $found]
        set open $still_open
    }
}

# CSV
set out [open $::env(UNIT_CSV) w]
puts $out [join [concat #die [microns [$block getDieArea]]] ,]
puts $out [join [concat #core [microns [$block getCoreArea]]] ,]
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [[$inst getMaster] isBlock]} {
        puts $out [join [concat #macro [string map {\\ ""} [$inst getName]] [[$inst getMaster] getName] \
            [microns [$inst getBBox]]] ,]
    }
}
puts $out x0,y0,x1,y1,unit,kind
set glue 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $kind $name]} {
        continue
    }
    set name_unit [dict get $unit $name]
    if {$name_unit eq ""} {
        set name_unit glue
        if {[dict get $kind $name] in {cell clock}} {
            incr glue
        }
    }
    puts $out [join [concat [microns [$inst getBBox]] $name_unit [dict get $kind $name]] ,]
}
close $out
puts [format "unit_picture: %d placed instances, %d standard cells, %d synthesized gates placed by the net they\
    drive and %d by their neighbours, %d left as glue" [dict size $kind] $cells $by_net $by_neighbours $glue]
