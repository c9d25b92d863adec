# SUPPLY PINS
# Two long-wire buffers of the placement repair came out with open supply pins (wire10190 and wire10191, found by
# check_place). Inside the flow, where this file is a hook and the block is loaded, supply pins are connected
# again before the database is written.
if {[ord::get_db_block] ne "NULL"} {
    global_connect
}

# SLICE CHECK
# After repair and detailed placement, every scripted register must lie within 2 um of its site. The sites file is
# written by slices.tcl; SLICE_SITES names another one.
set tolerance 2.0
set site_file $::env(RESULTS_DIR)/slice_sites.tsv
if {[info exists ::env(SLICE_SITES)]} {
    set site_file $::env(SLICE_SITES)
}

# Outside the flow the placed database, or SLICE_ODB, is read first.
if {[ord::get_db_block] eq "NULL"} {
    if {[info exists ::env(SLICE_ODB)]} {
        read_db $::env(SLICE_ODB)
    } else {
        read_db $::env(RESULTS_DIR)/3_place.odb
    }
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sites [open $site_file]
set checked 0
set worst 0.0
set failures {}
while {[gets $sites line] >= 0} {
    if {[string match #* $line] || $line eq ""} {
        continue
    }
    lassign [split $line "\t"] name x y group
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend failures "$name ($group) is gone"
        continue
    }
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {hypot($inst_x / double($dbu) - $x, $inst_y / double($dbu) - $y)}]
    set worst [expr {max($worst, $distance)}]
    if {$distance > $tolerance} {
        lappend failures [format "%s (%s) is %.2f um from its site" $name $group $distance]
    }
    incr checked
}
close $sites

if {$checked == 0} {
    error "check_slices: $site_file holds no registers"
}
puts [format "check_slices: %d registers, the farthest %.2f um from its site" $checked $worst]
if {[llength $failures]} {
    foreach failure [lrange $failures 0 19] {
        puts "check_slices: $failure"
    }
    error "check_slices: [llength $failures] registers more than $tolerance um from their sites"
}
