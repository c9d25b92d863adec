source [file join [file dirname [info script]] .. .. constraints pwl.sdc]
set_false_path -hold -from [get_ports rst_pin_n] ;# a port that the block does not have
