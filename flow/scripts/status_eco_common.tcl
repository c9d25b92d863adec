# Procedures that the sessions of the release 1.3 ECO share.
namespace eval status_eco {
    # Register name without escapes and without the type suffix of the synthesis that made it
    proc base_name {name} {
        regsub -all {\\} $name "" clean
        regsub {\$_[A-Z0-9_]+_$} $clean "" base
        return $base
    }

    proc is_logic {inst} {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] getType] ne "CORE" || [regexp {^(DFF|SDF|ICG|DLL|DHL|TAP|FILLER|DECAP)} $master]} {
            return 0
        }
        return [expr {![regexp {^(input|output)[0-9]+$} [$inst getName]]}]
    }

    proc driver {net} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                return $iterm
            }
        }
        return NULL
    }

    # LEAVES AND ROOTS
    # An input port leaf is the output of the port's input buffer, behind any hold cells on the port net, so that a
    # copied cone never starts on the port net itself.
    proc leaf_net {block registers ref} {
        if {[string match port:* $ref]} {
            set bterm [$block findBTerm [string range $ref 5 end]]
            if {$bterm eq "NULL"} {
                error "eco: no port for $ref"
            }
            set nets [list [$bterm getNet]]
            while {[llength $nets]} {
                set nets [lassign $nets net]
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} {
                        continue
                    }
                    set inst [$iterm getInst]
                    if {[regexp {^input[0-9]+$} [$inst getName]]} {
                        foreach out [$inst getITerms] {
                            if {[$out isOutputSignal]} {
                                return [$out getNet]
                            }
                        }
                    }
                    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                        foreach out [$inst getITerms] {
                            if {[$out isOutputSignal]} {
                                lappend nets [$out getNet]
                            }
                        }
                    }
                }
            }
            error "eco: no input buffer behind $ref"
        }
        set slash [string last / $ref]
        set name [string range $ref 0 [expr {$slash - 1}]]
        set pin [string range $ref [expr {$slash + 1}] end]
        if {![dict exists $registers $name]} {
            error "eco: no instance $name for leaf $ref"
        }
        set iterm [[dict get $registers $name] findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: no pin $pin on $name"
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "eco13_leaf_[string map {/ _ . _ [ _ ] _} $ref]"]
            $iterm connect $net
        }
        return $net
    }

    # The pin that a root names: a register's data pin, a clock gate's enable, or the input of an output port's buffer
    proc root_iterm {block registers point} {
        if {[string match port:* $point]} {
            set bterm [$block findBTerm [string range $point 5 end]]
            set inst [[driver [$bterm getNet]] getInst]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    return $iterm
                }
            }
            error "eco: no buffer input for $point"
        }
        set slash [string last / $point]
        set name [string range $point 0 [expr {$slash - 1}]]
        if {![dict exists $registers $name]} {
            error "eco: no instance $name for root $point"
        }
        return [[dict get $registers $name] findITerm [string range $point [expr {$slash + 1}] end]]
    }

    # Removes the driver of a net that has lost its last load, and then the drivers of its inputs in turn.
    proc sweep {block net} {
        set removed {}
        set stack [list $net]
        while {[llength $stack]} {
            set stack [lassign $stack net]
            if {[llength [$net getBTerms]]} {
                continue
            }
            set driver_term [driver $net]
            if {[llength [$net getITerms]] > ($driver_term ne "NULL")} {
                continue
            }
            if {$driver_term eq "NULL"} {
                odb::dbNet_destroy $net
                continue
            }
            set inst [$driver_term getInst]
            if {![is_logic $inst]} {
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend stack [$iterm getNet]
                }
            }
            lappend removed "[$inst getName] [[$inst getMaster] getName]"
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }
        return $removed
    }

    # PLACEMENT
    # The box around the clock leaf of u_core_regs.comp_count_q[16], which had 0.6 ps of clock slew left in 1.2,
    # widened by 3 um
    proc keep_out {block} {
        set net NULL
        foreach inst [$block getInsts] {
            if {[base_name [$inst getName]] eq {u_core_regs.comp_count_q[16]}} {
                set net [[$inst findITerm CLK] getNet]
            }
        }
        if {$net eq "NULL"} {
            error "eco: no clock net at u_core_regs.comp_count_q\[16\]"
        }
        set box [$net getTermBBox]
        set margin [expr {3 * [$block getDbUnitsPerMicron]}]
        set keep_out [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                          [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        puts "eco: keep-out box [lmap value $keep_out {expr {$value / 1000.0}}] um around [$net getName]"
        return $keep_out
    }

    proc center {inst} {
        set box [$inst getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }

    # Mean place of the pins that each new cell connects: the driver of each input net and the loads of its output
    # net. Pins of other new cells follow their cells, so the places settle over some rounds.
    proc place_by_connections {block cells keep_out} {
        set new [dict create]
        foreach inst $cells {
            dict set new [$inst getName] $inst
        }
        set links [dict create]
        set anchors [dict create]
        foreach inst $cells {
            set inst_links {}
            set inst_anchors {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                    continue
                }
                if {[$iterm isInputSignal]} {
                    set others [list [driver $net]]
                } else {
                    set others [lsearch -all -inline -not -exact [$net getITerms] $iterm]
                }
                foreach other $others {
                    if {$other eq "NULL"} {
                        continue
                    }
                    set other_inst [$other getInst]
                    if {[dict exists $new [$other_inst getName]]} {
                        lappend inst_links [$other_inst getName]
                    } else {
                        lappend inst_anchors [center $other_inst]
                    }
                }
            }
            dict set links [$inst getName] $inst_links
            dict set anchors [$inst getName] $inst_anchors
        }
        set die [$block getDieArea]
        set places [dict create]
        foreach inst $cells {
            dict set places [$inst getName] [list [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]]
        }
        for {set round 0} {$round < 60} {incr round} {
            foreach inst $cells {
                set name [$inst getName]
                set points [dict get $anchors $name]
                foreach link [dict get $links $name] {
                    lappend points [dict get $places $link]
                }
                if {![llength $points]} {
                    continue
                }
                set x 0.0
                set y 0.0
                foreach point $points {
                    set x [expr {$x + [lindex $point 0]}]
                    set y [expr {$y + [lindex $point 1]}]
                }
                dict set places $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
            }
        }
        lassign $keep_out x1 y1 x2 y2
        set step [expr {3 * [$block getDbUnitsPerMicron]}]
        foreach inst $cells {
            lassign [dict get $places [$inst getName]] x y
            if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
                set y [expr {$y - $y1 < $y2 - $y ? $y1 - $step : $y2 + $step}]
            }
            $inst setLocation [expr {int($x)}] [expr {int($y)}]
            $inst setPlacementStatus PLACED
        }
    }

    # Detailed placement of the new cells alone: every start cell is locked around it and then given back its
    # status. A start cell that moved, or a new cell inside the keep-out box, stops the ECO.
    proc legalize {block start_insts keep_out {boxes {}}} {
        set saved [dict create]
        foreach inst [$block getInsts] {
            if {[dict exists $start_insts [$inst getName]]} {
                dict set saved [$inst getName] [list $inst [$inst getPlacementStatus] [$inst getLocation]]
                if {[$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
                    $inst setPlacementStatus LOCKED
                }
            }
        }
        set blockages {}
        foreach box [concat [list $keep_out] $boxes] {
            lassign $box x1 y1 x2 y2
            lappend blockages [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
        }
        # A new cell abutting 1.2 cells left its pin with no clean access among held wires (two M2 shorts in a
        # first trial), so new cells keep one free site on each side.
        set_placement_padding -instances [get_cells eco13_*] -left 1 -right 1
        detailed_placement
        foreach blockage $blockages {
            odb::dbBlockage_destroy $blockage
        }
        dict for {name item} $saved {
            lassign $item inst status location
            if {[$inst getLocation] ne $location} {
                error "eco: start cell $name moved"
            }
            $inst setPlacementStatus $status
        }
        lassign $keep_out x1 y1 x2 y2
        foreach inst [$block getInsts] {
            if {[dict exists $start_insts [$inst getName]]} {
                continue
            }
            set box [$inst getBBox]
            if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
                error "eco: new cell [$inst getName] lies in the keep-out box"
            }
        }
        check_placement
    }

    # REPAIR SCOPE
    proc protect {block start_insts start_nets} {
        foreach inst [$block getInsts] {
            if {[dict exists $start_insts [$inst getName]]} {
                $inst setDoNotTouch 1
            }
        }
        foreach net [$block getNets] {
            if {[dict exists $start_nets [$net getName]]} {
                $net setDoNotTouch 1
            }
        }
    }

    proc release {block} {
        foreach inst [$block getInsts] {
            $inst setDoNotTouch 0
        }
        foreach net [$block getNets] {
            $net setDoNotTouch 0
        }
    }

    # Cells and nets that the repair added take the ECO's prefix, so that later sessions know them.
    proc name_new {block start_insts start_nets} {
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {![dict exists $start_insts $name] && ![string match eco13_* $name]} {
                $inst rename eco13_$name
            }
        }
        foreach net [$block getNets] {
            set name [$net getName]
            if {![dict exists $start_nets $name] && ![string match eco13_* $name]} {
                $net rename eco13_$name
            }
        }
    }

    # Nets to route again: new nets, and start nets that gained or lost a pin. A net that only lost a pin is routed
    # again too, because the branch to the removed pin would stay as a stub, which broke the minimum area on M1 and
    # met the fill placed over the removed cell.
    proc write_changed {block start_nets gained path} {
        set names [dict create]
        foreach net [$block getNets] {
            if {[$net getSigType] in {POWER GROUND}} {
                continue
            }
            set name [$net getName]
            if {![dict exists $start_nets $name] || [dict get $start_nets $name] != [llength [$net getITerms]]
                || [dict exists $gained $name]} {
                dict set names $name 1
            }
        }
        set file [open $path a]
        puts $file [join [dict keys $names] "\n"]
        close $file
        puts "eco: [dict size $names] nets to route again listed in $path"
    }

    # TIMING FIGURES
    # Worst setup slack of the allocator's fit, choice and update loop: from its free-slot and free-granule
    # registers back to the allocator's registers
    proc allocator_loop {} {
        set from [get_cells {u_allocator.free_slot_q* u_allocator.free_gran_q*}]
        set paths [find_timing_paths -from $from -to [get_cells u_allocator.*] -path_delay max -group_path_count 1]
        if {![llength $paths]} {
            error "eco: no allocator loop path"
        }
        return [sta::time_sta_ui [[lindex $paths 0] slack]]
    }

    # New nets whose pins span more than 40 um
    proc crossing_nets {block} {
        set count 0
        foreach net [$block getNets] {
            if {![string match eco13_* [$net getName]]} {
                continue
            }
            set box [$net getTermBBox]
            set span [expr {([$box dx] + [$box dy]) / 1000.0}]
            if {$span > 40} {
                puts [format "eco: net %s spans %.1f um" [$net getName] $span]
                incr count
            }
        }
        puts "eco: $count nets on new cells span more than 40 um"
    }

    # GUARDED CLOCK LEAVES
    # The held copy of each named net is widened by margin on each side across the layer's direction, on M2 and above,
    # so that the router keeps new wires at least a track away from it. One new net ran 48 um beside a clock leaf of
    # u_core_regs and raised its TT slew by 13 ps.
    proc widen_held {block names margin} {
        set count 0
        foreach item $::eco_hold::held {
            lassign $item net wire swire
            if {[$net getName] ni $names} {
                continue
            }
            foreach sbox [$swire getWires] {
                if {[$sbox isVia] || [[$sbox getTechLayer] getRoutingLevel] < 2} {
                    continue
                }
                set layer [$sbox getTechLayer]
                if {[$layer getDirection] eq "HORIZONTAL"} {
                    odb::dbSBox_create $swire $layer [$sbox xMin] [expr {[$sbox yMin] - $margin}] [$sbox xMax] \
                        [expr {[$sbox yMax] + $margin}] NONE
                } else {
                    odb::dbSBox_create $swire $layer [expr {[$sbox xMin] - $margin}] [$sbox yMin] \
                        [expr {[$sbox xMax] + $margin}] [$sbox yMax] NONE
                }
                incr count
            }
        }
        puts "eco: $count held shapes of [llength $names] guarded nets widened by $margin database units"
    }

    # ROUTER'S CHECK
    # Markers of a check_drc report as {type layer x1 y1 x2 y2 sources}, the box in database units
    proc read_markers {report} {
        if {![file exists $report]} {
            error "eco: no report $report"
        }
        set markers {}
        set type ""
        set sources {}
        set file [open $report]
        foreach line [split [read $file] "\n"] {
            if {[regexp {^violation type: (.*)$} $line -> type]} {
                set sources {}
            } elseif {[regexp {^\s*srcs:(.*)$} $line -> text]} {
                set sources [string trim $text]
            } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line \
                           -> x1 y1 x2 y2 layer]} {
                lappend markers [list $type $layer {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * 1000)}}] \
                                     $sources]
            } elseif {[regexp {bbox|violation} $line]} {
                error "eco: unread line in $report: $line"
            }
        }
        close $file
        return $markers
    }

    # Markers of report that the base report lacks, compared by type, layer and box
    proc new_markers {base_report report} {
        set base [dict create]
        foreach marker [read_markers $base_report] {
            dict set base [lrange $marker 0 5] 1
        }
        set new {}
        foreach marker [read_markers $report] {
            if {![dict exists $base [lrange $marker 0 5]]} {
                lappend new $marker
            }
        }
        return $new
    }

    # The router checks a whole block in tiles of 3.99 um, and a shape cut at a tile's edge gives a marker there: all
    # 681 markers on 1.2's signed block lie within 40 nm of an edge, and none of those tried came back in a check of a
    # box around it. Each marker is therefore checked again in a box of 3 um around it, whose tile holds it whole, and
    # stands if a marker of its type and layer comes back there. Such a box found the corner-spacing markers of a
    # trial again.
    proc confirm_markers {markers folder} {
        set confirmed {}
        set number 0
        foreach marker $markers {
            lassign $marker type layer x1 y1 x2 y2
            set cx [expr {($x1 + $x2) / 2}]
            set cy [expr {($y1 + $y2) / 2}]
            set report $folder/marker_$number.rpt
            file delete $report
            drt::check_drc -box [list [expr {$cx - 1500}] [expr {$cy - 1500}] [expr {$cx + 1500}] [expr {$cy + 1500}]] \
                -output_file $report
            foreach again [read_markers $report] {
                lassign $again again_type again_layer ax1 ay1 ax2 ay2
                if {$again_type eq $type && $again_layer eq $layer && $ax1 <= $x2 && $ax2 >= $x1 && $ay1 <= $y2
                    && $ay2 >= $y1} {
                    lappend confirmed $marker
                    break
                }
            }
            incr number
        }
        return $confirmed
    }

    # A name can come escaped as the database keeps it, or unescaped from a parsed Tcl list (the router's markers), in
    # which case the brackets need their escapes back.
    proc find_net {block name} {
        set plain [string map {\\ {}} $name]
        foreach candidate [list $name $plain [string map {[ {\[} ] {\]}} $plain]] {
            set net [$block findNet $candidate]
            if {$net ne "NULL"} {
                return $net
            }
        }
        return NULL
    }

    # Held nets in a marker: those that it names, or else those with a wire shape within 50 nm of its box
    proc marker_nets {block marker routed} {
        lassign $marker type layer x1 y1 x2 y2 sources
        set found {}
        foreach source $sources {
            if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
                set net [find_net $block $name]
                if {$net ne "NULL" && ![dict exists $routed [$net getName]]} {
                    lappend found [$net getName]
                }
            }
        }
        if {[llength $found]} {
            return $found
        }
        lassign [list [expr {$x1 - 50}] [expr {$y1 - 50}] [expr {$x2 + 50}] [expr {$y2 + 50}]] x1 y1 x2 y2
        foreach net [$block getNets] {
            if {[dict exists $routed [$net getName]] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
                continue
            }
            set pins [$net getTermBBox]
            if {[$pins xMin] > $x2 + 10000 || [$pins xMax] < $x1 - 10000 || [$pins yMin] > $y2 + 10000
                || [$pins yMax] < $y1 - 10000} {
                continue
            }
            foreach shape [eco_hold::wire_shapes [$net getWire]] {
                if {[lindex $shape 0] eq "rect"} {
                    lassign $shape - - sx1 sy1 sx2 sy2
                } else {
                    lassign $shape - - - sx1 sy1
                    lassign [list $sx1 $sy1] sx2 sy2
                }
                if {$sx1 <= $x2 && $sx2 >= $x1 && $sy1 <= $y2 && $sy2 >= $y1} {
                    lappend found [$net getName]
                    break
                }
            }
        }
        return $found
    }
}
