source [file join [file dirname [info script]] cts_wires.tcl]

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on its macro tree, well ahead of the registers that they talk to. Their clock
# pins leave the clock net here and are hung on the register tree in cts_done.tcl.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach clock [all_clocks] {
    set net [[$block findBTerm [get_full_name [get_property $clock sources]]] getNet]
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend ::sram_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName]]
            $iterm disconnect
        }
    }
}
puts "cts_start: [llength $::sram_clock_pins] SRAM clock pins taken off the tree"
