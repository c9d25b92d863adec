# Held wiring for the closing ECO's reroute. Before the router runs, every routed signal net that the ECO did not
# change is made special, with its wire's shapes copied as special wires and the wire itself detached and kept. The
# router then sees those nets as fixed shapes: it routes only the changed nets, moves no neighbour, and needs no pin
# access on the held nets' pins. Afterwards the copies are removed and each kept wire is attached to its net again,
# so that the held nets end exactly as they were routed (a DEF written before holding and after release compared
# equal byte for byte on signoff-3's routed block). Their global-route guides and their pins' access points are
# dropped.
namespace eval eco_hold {
    variable held {}   ;# list of {net wire swire}

    # The shapes of a wire: segments and vias from the path iterator, and the patches (RECT records, which the path
    # iterator skips) from the decoder. Each item is {rect layer x1 y1 x2 y2} or {via techvia|blockvia obj x y}.
    proc wire_shapes {wire} {
        set shapes {}
        set itr [odb::new_dbWirePathItr]
        set path [odb::new_dbWirePath]
        set path_shape [odb::new_dbWirePathShape]
        $itr begin $wire
        while {[$itr getNextPath $path]} {
            while {[$itr getNextShape $path_shape]} {
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                if {[$shape isVia]} {
                    lassign [$shape getViaXY] x y
                    set tech_via [$shape getTechVia]
                    if {$tech_via ne "NULL"} {
                        lappend shapes [list via tech $tech_via $x $y]
                    } else {
                        lappend shapes [list via block [$shape getVia] $x $y]
                    }
                } else {
                    lappend shapes [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            }
        }
        odb::delete_dbWirePathShape $path_shape
        odb::delete_dbWirePath $path
        odb::delete_dbWirePathItr $itr

        # The decoder's getRect takes pointers, which Tcl cannot pass, so a patch's corners (relative to the path's
        # last point) are read from the wire's records: a RECT opcode (14 in the low five bits) and three operands.
        set rects {}
        set length [$wire length]
        for {set i 0} {$i < $length} {incr i} {
            if {([$wire getOpcode $i] & 31) == 14} {
                lappend rects [list [$wire getData $i] [$wire getData [expr {$i + 1}]] \
                                   [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
            }
        }
        if {![llength $rects]} {
            return $shapes
        }
        set decoder [odb::new_dbWireDecoder]
        $decoder begin $wire
        set layer NULL
        set x 0
        set y 0
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
                || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
                set layer [$decoder getLayer]
            } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
                lassign [$decoder getPoint] x y
            } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
                set layer [[$decoder getTechVia] getTopLayer]
            } elseif {$op == $odb::dbWireDecoder_VIA} {
                set layer [[$decoder getVia] getTopLayer]
            } elseif {$op == $odb::dbWireDecoder_RECT} {
                set rects [lassign $rects rect]
                lassign $rect dx1 dy1 dx2 dy2
                lappend shapes [list rect $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
            }
        }
        odb::delete_dbWireDecoder $decoder
        return $shapes
    }

    # Holds every routed signal net of the block whose name is not a key of the dict changed.
    proc hold {block changed} {
        variable held
        set held {}
        set shape_count 0
        foreach net [$block getNets] {
            if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [dict exists $changed [$net getName]]} {
                continue
            }
            set wire [$net getWire]
            if {$wire eq "NULL"} {
                continue
            }
            set shapes [wire_shapes $wire]
            set swire [odb::dbSWire_create $net ROUTED]
            foreach item $shapes {
                if {[lindex $item 0] eq "rect"} {
                    lassign $item - layer x1 y1 x2 y2
                    odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
                } else {
                    lassign $item - kind via x y
                    odb::dbSBox_create $swire $via $x $y NONE
                }
            }
            incr shape_count [llength $shapes]
            $wire detach
            # A special net's stored guides would be read for it all the same, on pins that pin access skips; the
            # guides of a routed net serve no later stage, so they are dropped.
            $net clearGuides
            # The pins' stored access points are dropped too: the router's pin access skips a special net's pins, and
            # when it wrote its access points back, stale ones on held pins crashed it (a segmentation fault in
            # dbITerm::setAccessPoint). They serve only the router, whose next run computes them again.
            foreach iterm [$net getITerms] {
                $iterm clearPrefAccessPoints
            }
            $net setSpecial
            lappend held [list $net $wire $swire]
        }
        puts "eco: [llength $held] routed nets held as special wiring, $shape_count shapes"
        return [llength $held]
    }

    # Undoes hold: removes the special copies and attaches each kept wire to its net again.
    proc release {} {
        variable held
        foreach item $held {
            lassign $item net wire swire
            odb::dbSWire_destroy $swire
            $net clearSpecial
            $wire attach $net
        }
        puts "eco: [llength $held] held nets given back their own wires"
        set held {}
    }
}
