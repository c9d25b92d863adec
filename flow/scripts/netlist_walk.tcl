# NETLIST WALK
# Helpers shared by the slice and scan scripts. A net is followed through buffers and inverters only.
namespace eval walk {
    proc is_repeater {inst} {
        return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
    }

    proc is_flop {inst} {
        return [string match SDFH* [[$inst getMaster] getName]]
    }

    proc output_iterm {inst} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                return $iterm
            }
        }
        return NULL
    }

    proc input_iterm {inst} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                return $iterm
            }
        }
        return NULL
    }

    # The source of a net behind repeaters: {bterm BTERM} or {iterm ITERM}, or {} when undriven.
    proc source {net} {
        for {set hops 0} {$net ne "NULL" && $hops < 16} {incr hops} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    return [list bterm $bterm]
                }
            }
            set driver NULL
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                }
            }
            if {$driver eq "NULL"} {
                return {}
            }
            set inst [$driver getInst]
            if {![is_repeater $inst]} {
                return [list iterm $driver]
            }
            set net [[input_iterm $inst] getNet]
        }
        return {}
    }

    # Every sink of a net behind repeaters, as {bterm BTERM} or {iterm ITERM}.
    proc sinks {net} {
        set found {}
        set pending [list $net]
        while {[llength $pending]} {
            set pending [lassign $pending net]
            if {$net eq "NULL"} {
                continue
            }
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} {
                    lappend found [list bterm $bterm]
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[is_repeater $inst]} {
                    lappend pending [[output_iterm $inst] getNet]
                } else {
                    lappend found [list iterm $iterm]
                }
            }
        }
        return $found
    }

    # The port that a flop reads on D or drives from QN, through at most depth gates besides repeaters (a reset
    # gate, say); empty if none.
    proc port_of {flop {depth 1}} {
        set nets [list [[$flop findITerm D] getNet]]
        for {set level 0} {$level <= $depth && [llength $nets]} {incr level} {
            set next {}
            foreach net $nets {
                set from [source $net]
                if {[lindex $from 0] eq "bterm"} {
                    return [list input [lindex $from 1]]
                }
                if {[lindex $from 0] eq "iterm"} {
                    set inst [[lindex $from 1] getInst]
                    if {![is_flop $inst] && ![[$inst getMaster] isBlock] && ![[$inst getMaster] isSequential]} {
                        foreach iterm [$inst getITerms] {
                            if {[$iterm isInputSignal]} {
                                lappend next [$iterm getNet]
                            }
                        }
                    }
                }
            }
            set nets $next
        }
        foreach sink [sinks [[$flop findITerm QN] getNet]] {
            if {[lindex $sink 0] eq "bterm"} {
                return [list output [lindex $sink 1]]
            }
        }
        return {}
    }
}
