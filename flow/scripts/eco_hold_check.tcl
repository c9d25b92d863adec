# Writes three DEFs of a routed database for make eco-hold-check: with every net's own wiring (plain), with every
# routed signal net held as special wiring by eco_hold.tcl (held), and after the held nets got their wires back
# (released). HOLD_CHECK_ODB names the database, HOLD_CHECK_DIR the folder.
read_db $::env(HOLD_CHECK_ODB)
source [file join [file dirname [info script]] eco_hold.tcl]
set block [ord::get_db_block]
write_def $::env(HOLD_CHECK_DIR)/plain.def
if {![eco_hold::hold $block [dict create]]} {
    error "eco_hold_check: no routed net to hold in $::env(HOLD_CHECK_ODB)"
}
write_def $::env(HOLD_CHECK_DIR)/held.def
eco_hold::release
write_def $::env(HOLD_CHECK_DIR)/released.def
