source [file join [file dirname [info script]] netlist_walk.tcl]

# SCAN STITCH
# Eight chains on clk (scan_in/scan_out 0 to 7) and one on pclk (8), ordered by location after global placement.
# Synchronizer flops are found by name. A first stage is always followed directly by its second stage, so that it
# feeds nothing but that flop and never ends a chain.
set sync_patterns {*sync* *meta_q*}
set chain_clocks {clk clk clk clk clk clk clk clk pclk}
set port_buffer BUFx2_ASAP7_75t_L

namespace eval stitch {}
set block [ord::get_db_block]

proc stitch::clock_root {flop} {
    set net [[$flop findITerm CLK] getNet]
    for {set hops 0} {$hops < 16} {incr hops} {
        set from [walk::source $net]
        if {[lindex $from 0] eq "bterm"} {
            return [[lindex $from 1] getName]
        }
        if {[lindex $from 0] ne "iterm"} {
            return ""
        }
        set gate [[lindex $from 1] getInst]
        if {![string match ICG* [[$gate getMaster] getName]]} {
            return ""
        }
        set net [[$gate findITerm CLK] getNet]
    }
    return ""
}

proc stitch::center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Removes a net that drives nothing any more, and the tie or buffer behind it.
proc stitch::prune {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return
            }
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        set upstream NULL
        if {$driver ne "NULL"} {
            if {![regexp {^(TIE|BUF|HB)} [[$driver getMaster] getName]]} {
                return
            }
            set input [walk::input_iterm $driver]
            if {$input ne "NULL"} {
                set upstream [$input getNet]
            }
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $net
        set net $upstream
    }
}

proc stitch::port_buffer {name master bterm} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - [[$buffer getMaster] getWidth], [$box xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - [[$buffer getMaster] getHeight], [$box yMin]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# CLOCK DOMAINS
set domain_flops [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
    if {![walk::is_flop $inst]} {
        continue
    }
    set root [stitch::clock_root $inst]
    if {![dict exists $domain_flops $root]} {
        error "scan_stitch: [$inst getName] is clocked from '$root', which no chain serves"
    }
    dict lappend domain_flops $root $inst
}

# SYNCHRONIZERS
set matched [dict create]
foreach flop [concat [dict get $domain_flops clk] [dict get $domain_flops pclk]] {
    foreach pattern $sync_patterns {
        if {[string match $pattern [$flop getName]]} {
            dict set matched $flop 1
        }
    }
}
# A first stage is a matched flop that reaches another matched flop within a few gates and is not reached from one
# itself. Its second stage may sit behind a reset gate, so the search is not limited to repeaters.
proc stitch::reached_flops {flop depth} {
    set found {}
    set nets [list [[$flop findITerm QN] getNet]]
    for {set level 0} {$level < $depth && [llength $nets]} {incr level} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} {
                continue
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[walk::is_flop $inst]} {
                    if {[[$iterm getMTerm] getName] eq "D"} {
                        lappend found $inst
                    }
                } elseif {![[$inst getMaster] isBlock]} {
                    lappend next [[walk::output_iterm $inst] getNet]
                }
            }
        }
        set nets $next
    }
    return [lsort -unique $found]
}

set successors [dict create]
set is_second [dict create]
dict for {flop -} $matched {
    set next {}
    foreach other [stitch::reached_flops $flop 3] {
        if {$other ne $flop && [dict exists $matched $other]} {
            lappend next $other
            dict set is_second $other 1
        }
    }
    dict set successors $flop $next
}
set second_stage [dict create]
dict for {flop next} $successors {
    if {[dict exists $is_second $flop] || ![llength $next]} {
        continue
    }
    if {[llength $next] != 1} {
        error "scan_stitch: synchronizer flop [$flop getName] reaches [llength $next] matched flops, expected only its second stage"
    }
    dict set second_stage $flop [lindex $next 0]
    puts "scan_stitch: synchronizer [$flop getName] -> [[lindex $next 0] getName]"
}
set is_second [dict create]
dict for {flop next} $second_stage {
    dict set is_second $next 1
}
puts "scan_stitch: [dict size $second_stage] synchronizers kept as stage pairs ([dict size $matched] flops matched $sync_patterns)"

# CHAIN ORDER
# Each domain is cut into bands from south to north, one for each chain. A chain runs east along the lower half of
# its band and back west along the upper half, so that both ends are near the west edge.
proc stitch::order {flops chains} {
    upvar second_stage second_stage is_second is_second
    set units {}
    foreach flop $flops {
        if {[dict exists $is_second $flop]} {
            continue
        }
        lassign [stitch::center $flop] x y
        lappend units [list $x $y $flop]
    }
    set units [lsort -integer -index 1 $units]
    set per_chain [expr {int(ceil([llength $units] / double($chains)))}]
    set ordered {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set band [lrange $units [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
        set half [expr {[llength $band] / 2}]
        set out [lsort -integer -index 0 [lrange $band 0 [expr {$half - 1}]]]
        set back [lsort -integer -decreasing -index 0 [lrange $band $half end]]
        set chain_flops {}
        foreach unit [concat $out $back] {
            set flop [lindex $unit 2]
            lappend chain_flops $flop
            if {[dict exists $second_stage $flop]} {
                lappend chain_flops [dict get $second_stage $flop]
            }
        }
        lappend ordered $chain_flops
    }
    return $ordered
}

set core_chains [stitch::order [dict get $domain_flops clk] [llength [lsearch -all -exact $chain_clocks clk]]]
set apb_chains [stitch::order [dict get $domain_flops pclk] [llength [lsearch -all -exact $chain_clocks pclk]]]
set chains [concat $core_chains $apb_chains]

# STITCH
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
set index 0
foreach chain $chains clock $chain_clocks {
    if {![llength $chain]} {
        error "scan_stitch: chain $index on $clock has no flops"
    }
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]

    # Input port to the first flop, through a buffer at the pin
    set in_net [$scan_in getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in_port_$index"]
        $scan_in connect $in_net
    }
    set buffer [stitch::port_buffer "scan_in_buffer_$index" $port_buffer $scan_in]
    [$buffer findITerm A] connect $in_net
    set previous [odb::dbNet_create $block "scan_in_chain_$index"]
    [$buffer findITerm Y] connect $previous

    foreach flop $chain {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$flop getName]_scan_out"]
            [$flop findITerm QN] connect $previous
        }
    }

    # Last flop to the output port, which the RTL ties low
    set old_net [$scan_out getNet]
    $scan_out disconnect
    stitch::prune $old_net
    set out_net [odb::dbNet_create $block "scan_out_chain_$index"]
    $scan_out connect $out_net
    set buffer [stitch::port_buffer "scan_out_buffer_$index" $port_buffer $scan_out]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net

    puts $report "chain $index $clock [llength $chain]"
    foreach flop $chain {
        puts $report "  [$flop getName]"
    }
    puts "scan_stitch: chain $index on $clock has [llength $chain] flops"
    incr index
}
close $report
