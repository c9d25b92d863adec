# SCAN FLOP SWAP
# Synthesis maps every flop to DFFHQN (DFFHQx4 is not offered), and each DFFHQN size has an SDFH twin with the
# same CLK, D and QN. The scan enable is connected here; scan_stitch.tcl threads the scan inputs after placement.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_swap: scan_en has no net"
}

set swapped 0
set missing {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x\d+_ASAP7_75t_\w+)$} $name -> suffix]} {
        continue
    }
    set twin [[ord::get_db] findMaster SDFH$suffix]
    if {$twin eq "NULL"} {
        lappend missing $name
        continue
    }
    # swapMaster needs equal pin lists, so the scan flop is made afresh under the same name and place.
    set inst_name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $inst_name]
    $scan_flop setLocation {*}$location
    $scan_flop setOrient $orient
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
if {[llength $missing]} {
    error "scan_swap: no scan twin for [lsort -unique $missing]"
}

# Any flop left is one that scan cannot reach.
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
        lappend plain "[$inst getName] ([$master getName])"
    }
}
if {[llength $plain]} {
    error "scan_swap: flops without a scan twin: [lrange $plain 0 9]"
}
puts "scan_swap: $swapped flops swapped to SDFH, scan enable on net [$scan_enable getName]"
