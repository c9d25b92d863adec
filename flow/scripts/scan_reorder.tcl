source [file join [file dirname [info script]] netlist_walk.tcl]

# SCAN REORDER
# The chains are stitched again on the built tree, so that a scan link joins two flops on one leaf net or on
# neighbouring leaves, whose buffers hang from one net. Each clock's flops are taken in a depth-first walk of its
# tree, nearest sink first at every net, and cut into equal runs. Chain count, clocks, ports and the synchronizer
# stage pairs stay as scan_stitch.tcl left them.
set sync_patterns {*sync* *meta_q*}
set chain_clocks {clk clk clk clk clk clk clk clk pclk}

namespace eval reorder {
    variable places [dict create]
}
set block [ord::get_db_block]

proc reorder::center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc reorder::is_clock_cell {inst} {
    return [expr {[walk::is_repeater $inst] || [string match ICG* [[$inst getMaster] getName]]}]
}

# The flops and clock branches that a clock net drives, as {kind object} pairs.
proc reorder::clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[walk::is_flop $inst]} {
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend sinks [list flop $inst]
            }
        } elseif {[reorder::is_clock_cell $inst] && [[$iterm getMTerm] getName] ni {SE ENA}} {
            set output [walk::output_iterm $inst]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend sinks [list branch [$output getNet]]
            }
        }
    }
    return $sinks
}

# Centers of the scan flops below a clock sink, as a flat list of coordinates.
proc reorder::places {kind object} {
    variable places
    if {$kind eq "flop"} {
        return [reorder::center $object]
    }
    if {![dict exists $places $object]} {
        set found {}
        foreach sink [reorder::clock_sinks $object] {
            lappend found {*}[reorder::places {*}$sink]
        }
        dict set places $object $found
    }
    return [dict get $places $object]
}

# The scan flops below a clock net. At each net the sink with the flop nearest to position comes next, and
# position follows the flops as they are taken.
proc reorder::walk_tree {net position_name order_name} {
    upvar $position_name position $order_name order
    set sinks [reorder::clock_sinks $net]
    while {[llength $sinks]} {
        lassign $position x y
        set best 0
        set best_distance 1e30
        for {set index 0} {$index < [llength $sinks]} {incr index} {
            foreach {sink_x sink_y} [reorder::places {*}[lindex $sinks $index]] {
                set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
                if {$distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
            }
        }
        lassign [lindex $sinks $best] kind object
        set sinks [lreplace $sinks $best $best]
        if {$kind eq "flop"} {
            lappend order $object
            set position [reorder::center $object]
        } else {
            reorder::walk_tree $object position order
        }
    }
}

proc reorder::distance {from to} {
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# Shortens a run of flops between two fixed points by reversing stretches of it while that helps (2-opt).
proc reorder::untangle {start flops end} {
    set path [list $start {*}[lmap flop $flops {reorder::center $flop}] $end]
    set last [llength $flops]
    set improved 1
    while {$improved} {
        set improved 0
        for {set first 1} {$first < $last} {incr first} {
            for {set second [expr {$first + 1}]} {$second <= $last} {incr second} {
                set before [lindex $path [expr {$first - 1}]]
                set after [lindex $path [expr {$second + 1}]]
                set gain [expr {[reorder::distance $before [lindex $path $first]] \
                    + [reorder::distance [lindex $path $second] $after] \
                    - [reorder::distance $before [lindex $path $second]] \
                    - [reorder::distance [lindex $path $first] $after]}]
                if {$gain > 0} {
                    set path [lreplace $path $first $second {*}[lreverse [lrange $path $first $second]]]
                    set flops [lreplace $flops [expr {$first - 1}] [expr {$second - 1}] \
                        {*}[lreverse [lrange $flops [expr {$first - 1}] [expr {$second - 1}]]]]
                    set improved 1
                }
            }
        }
    }
    return $flops
}

# The flops whose D pin the QN pin of flop reaches within depth gates.
proc reorder::reached_flops {flop depth} {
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

# Removes a net that drives nothing any more, with the buffers and hold cells behind it.
proc reorder::prune {net} {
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
        if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
            return
        }
        set upstream [[walk::input_iterm $driver] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $upstream
    }
}

# The chain as stitched now: {head_net flops tail_iterm}. The head net carries the first SI pin, and the tail is
# the input of the repeater nearest the last flop on the way to scan_out.
proc reorder::trace {block index} {
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set flops {}
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set head NULL
    while 1 {
        set scan_pins {}
        set reaches_port 0
        foreach sink [walk::sinks $net] {
            lassign $sink kind object
            if {$kind eq "bterm"} {
                set reaches_port [expr {$reaches_port || $object eq $scan_out}]
            } elseif {[[$object getMTerm] getName] eq "SI" && [walk::is_flop [$object getInst]]} {
                lappend scan_pins $object
            }
        }
        if {$reaches_port && ![llength $scan_pins]} {
            break
        }
        if {[llength $scan_pins] != 1 || [llength $flops] > 100000} {
            error "scan_reorder: chain $index cannot be traced after [llength $flops] flops"
        }
        set pin [lindex $scan_pins 0]
        if {$head eq "NULL"} {
            set head [$pin getNet]
        }
        lappend flops [$pin getInst]
        set net [[[$pin getInst] findITerm QN] getNet]
    }

    set net [$scan_out getNet]
    set tail NULL
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
        set driver [[$net getFirstOutput] getInst]
        if {![walk::is_repeater $driver]} {
            break
        }
        set tail [walk::input_iterm $driver]
        set net [$tail getNet]
    }
    if {$tail eq "NULL"} {
        error "scan_reorder: no buffer drives scan_out\[$index\]"
    }
    return [list $head $flops $tail]
}

proc reorder::leaf {flop} {
    return [[$flop findITerm CLK] getNet]
}

# Links by kind: same leaf, neighbouring leaves and other leaves.
proc reorder::link_kinds {chains} {
    set counts [dict create same 0 neighbour 0 other 0]
    foreach chain $chains {
        set previous ""
        foreach flop $chain {
            if {$previous ne ""} {
                set from [reorder::leaf $previous]
                set to [reorder::leaf $flop]
                if {$from eq $to} {
                    dict incr counts same
                } elseif {[reorder::parent $from] eq [reorder::parent $to] && [reorder::parent $from] ne "NULL"} {
                    dict incr counts neighbour
                } else {
                    dict incr counts other
                }
            }
            set previous $flop
        }
    }
    return $counts
}

proc reorder::parent {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return NULL
    }
    set input [walk::input_iterm [$driver getInst]]
    return [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
}

# Longest minus shortest chain of each clock.
proc reorder::spread {chains clocks} {
    set lengths [dict create]
    foreach chain $chains clock $clocks {
        dict lappend lengths $clock [llength $chain]
    }
    set spread {}
    dict for {clock values} $lengths {
        lappend spread "$clock [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]"
    }
    return [join $spread ", "]
}

# CHAINS AS STITCHED
set old_chains {}
set ends {}
for {set index 0} {$index < [llength $chain_clocks]} {incr index} {
    lassign [reorder::trace $block $index] head flops tail
    lappend old_chains $flops
    lappend ends [list $head $tail]
}

# SYNCHRONIZERS
set matched [dict create]
foreach flop [concat {*}$old_chains] {
    foreach pattern $sync_patterns {
        if {[string match $pattern [$flop getName]]} {
            dict set matched $flop 1
        }
    }
}
set successors [dict create]
set is_second [dict create]
dict for {flop -} $matched {
    set next {}
    foreach other [reorder::reached_flops $flop 3] {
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
        error "scan_reorder: synchronizer flop [$flop getName] reaches [llength $next] matched flops"
    }
    dict set second_stage $flop [lindex $next 0]
}
set is_second [dict create]
dict for {flop next} $second_stage {
    dict set is_second $next 1
}

# TREE ORDER
# Each clock's flops are cut into equal runs of the walk, one run for each of its chains. A second stage is taken
# out of the walk and put back right after its first stage.
set chains {}
foreach clock [lsort -unique $chain_clocks] {
    set count [llength [lsearch -all -exact $chain_clocks $clock]]
    set port_net [[$block findBTerm $clock] getNet]
    set box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
    set pin [list [$box xMin] [$box yMin]]
    set position $pin
    set walked {}
    reorder::walk_tree $port_net position walked
    if {![llength $walked]} {
        error "scan_reorder: no scan flop below $clock"
    }

    # Flops of one leaf are reordered among themselves, between the flops before and after them.
    set tidy {}
    set start 0
    while {$start < [llength $walked]} {
        set leaf [reorder::leaf [lindex $walked $start]]
        set end $start
        while {$end + 1 < [llength $walked] && [reorder::leaf [lindex $walked [expr {$end + 1}]]] eq $leaf} {
            incr end
        }
        set from [expr {$start > 0 ? [reorder::center [lindex $tidy end]] : $pin}]
        set to [expr {$end + 1 < [llength $walked] ? [reorder::center [lindex $walked [expr {$end + 1}]]] : $pin}]
        lappend tidy {*}[reorder::untangle $from [lrange $walked $start $end] $to]
        set start [expr {$end + 1}]
    }
    set walked $tidy

    set units {}
    set total 0
    foreach flop $walked {
        if {[dict exists $is_second $flop]} {
            continue
        }
        set unit [list $flop]
        if {[dict exists $second_stage $flop]} {
            lappend unit [dict get $second_stage $flop]
        }
        lappend units $unit
        incr total [llength $unit]
    }
    set runs [lrepeat $count {}]
    set taken 0
    foreach unit $units {
        set run [expr {min($count - 1, $taken * $count / $total)}]
        lset runs $run [concat [lindex $runs $run] $unit]
        incr taken [llength $unit]
    }
    dict set chains $clock $runs
}
set new_chains {}
set used [dict create]
foreach clock $chain_clocks {
    dict incr used $clock
    lappend new_chains [lindex [dict get $chains $clock] [expr {[dict get $used $clock] - 1}]]
}

# Every scan flop must be on exactly one chain, and on a chain of its own clock.
set old_set [lsort [concat {*}$old_chains]]
set new_set [lsort [concat {*}$new_chains]]
if {$old_set ne $new_set || [llength $new_set] != [llength [lsort -unique $new_set]]} {
    error "scan_reorder: the tree walk finds [llength $new_set] flops, the chains hold [llength $old_set]"
}
foreach old $old_chains new $new_chains clock $chain_clocks {
    foreach flop $old {
        dict set old_clock $flop $clock
    }
}
foreach new $new_chains clock $chain_clocks {
    foreach flop $new {
        if {[dict get $old_clock $flop] ne $clock} {
            error "scan_reorder: [$flop getName] moves from a $clock chain to a [dict get $old_clock $flop] chain"
        }
    }
}

# STITCH
set stale {}
foreach chain $old_chains {
    foreach flop $chain {
        set pin [$flop findITerm SI]
        lappend stale [$pin getNet]
        $pin disconnect
    }
}
foreach chain $new_chains end $ends {
    lassign $end head tail
    set previous $head
    foreach flop $chain {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
    }
    set old_tail [$tail getNet]
    $tail disconnect
    $tail connect $previous
    lappend stale $old_tail
}
foreach net [lsort -unique $stale] {
    reorder::prune $net
}

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
set index 0
foreach chain $new_chains clock $chain_clocks {
    puts $report "chain $index $clock [llength $chain]"
    foreach flop $chain {
        puts $report "  [$flop getName]"
    }
    incr index
}
close $report

set before [reorder::link_kinds $old_chains]
set after [reorder::link_kinds $new_chains]
puts "scan_reorder: [dict size $second_stage] synchronizers kept as stage pairs"
foreach label {before after} chain_set [list $old_chains $new_chains] counts [list $before $after] {
    puts [format "scan_reorder: %-6s links on one leaf %5d, on neighbouring leaves %5d, on other leaves %5d,\
        length spread %s" $label [dict get $counts same] [dict get $counts neighbour] [dict get $counts other] \
        [reorder::spread $chain_set $chain_clocks]]
}
