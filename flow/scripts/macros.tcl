source [file join [file dirname [info script]] plan.tcl]

# MACRO PLACEMENT
# Macros are found by master, in name order. Banks are mirrored (MY) so that their pins face their channel.
set geometry [plan::geometry]
set banks [plan::instances_of $plan::bank_master]
set regfiles [plan::instances_of $plan::regfile_master]
if {[llength $banks] != 4 || [llength $regfiles] != 2} {
    error "macros: expected 4 $plan::bank_master and 2 $plan::regfile_master, found [llength $banks] and [llength $regfiles]"
}

foreach inst $banks site [dict get $geometry banks] {
    place_macro -macro_name [$inst getName] -location $site -orientation MY -exact
    $inst setPlacementStatus FIRM
}
foreach inst $regfiles site [dict get $geometry regfiles] {
    place_macro -macro_name [$inst getName] -location $site -orientation R0 -exact
    $inst setPlacementStatus FIRM
}

foreach inst [concat $banks $regfiles] {
    set box [$inst getBBox]
    puts [format "macros: %s %s at %.3f %.3f %s" [[$inst getMaster] getName] [$inst getName] \
        [plan::to_microns [$box xMin]] [plan::to_microns [$box yMin]] [$inst getOrient]]
}

# KEEP-OUTS
# The strips between the regfiles and bank 0 and between the two regfiles are too narrow for useful rows.
lassign [dict get $geometry regfile_size] regfile_width regfile_height
lassign [lindex [dict get $geometry regfiles] 0] regfile_x lower_y
lassign [lindex [dict get $geometry regfiles] 1] - upper_y
lassign [lindex [dict get $geometry banks] 0] bank_x
set regfile_x1 [expr {$regfile_x + $regfile_width}]
create_blockage -region [list $regfile_x1 $lower_y $bank_x [expr {$upper_y + $regfile_height}]]
create_blockage -region [list $regfile_x [expr {$lower_y + $regfile_height}] $regfile_x1 $upper_y]

# The channels take the write staging and read-return slices. A partial blockage keeps the placer from
# packing other logic into them, which would crowd the bank pins.
foreach channel [dict get $geometry channels] {
    create_blockage -region $channel -max_density 50
}
