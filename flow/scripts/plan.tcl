# FLOORPLAN GEOMETRY
# Every size is in microns. The block is read from the database, so this file can be sourced in any stage.
namespace eval plan {
    variable bank_master fakeram_256x128
    variable regfile_master fakeregfile_128x64
    variable bank_channel 8.336      ;# free width on each bank's pin side, a bank pitch of 58 x 0.432
    variable regfile_gap 1.728       ;# regfile to bank 0, covered by the row halos
    variable x_grid 0.432            ;# placement sites and M5 tracks
    variable y_grid 2.160            ;# rows and M4 tracks

    proc snap {value grid} {
        return [expr {round($value / $grid) * $grid}]
    }

    proc to_microns {dbu} {
        return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    }

    proc core_box {} {
        set core [[ord::get_db_block] getCoreArea]
        return [list [to_microns [$core xMin]] [to_microns [$core yMin]] [to_microns [$core xMax]] [to_microns [$core yMax]]]
    }

    proc master_size {name} {
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL"} {
            error "plan: no master $name"
        }
        return [list [to_microns [$master getWidth]] [to_microns [$master getHeight]]]
    }

    # Instances of a master, sorted by name.
    proc instances_of {name} {
        set found {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] getName] eq $name} {
                lappend found $inst
            }
        }
        return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
    }

    # The four banks stand in one row across the middle of the core, each followed by its channel to the east.
    # The two regfiles stand upright west of bank 0, one above the other, with their pins facing west.
    proc geometry {} {
        variable bank_master
        variable regfile_master
        variable bank_channel
        variable regfile_gap
        variable x_grid
        variable y_grid

        lassign [core_box] core_x0 core_y0 core_x1 core_y1
        lassign [master_size $bank_master] bank_width bank_height
        lassign [master_size $regfile_master] regfile_width regfile_height
        set bank_pitch [expr {$bank_width + $bank_channel}]
        set row_width [expr {4 * $bank_pitch}]
        set center_x [expr {($core_x0 + $core_x1) / 2}]
        set center_y [expr {($core_y0 + $core_y1) / 2}]

        set row_x0 [snap [expr {$center_x - $row_width / 2}] $x_grid]
        set bank_y [snap [expr {$center_y - $bank_height / 2}] $y_grid]
        set banks {}
        set channels {}
        for {set bank 0} {$bank < 4} {incr bank} {
            set x [expr {$row_x0 + $bank * $bank_pitch}]
            lappend banks [list $x $bank_y]
            lappend channels [list [expr {$x + $bank_width}] $bank_y [expr {$x + $bank_pitch}] [expr {$bank_y + $bank_height}]]
        }

        set regfile_x [snap [expr {$row_x0 - $regfile_gap - $regfile_width}] $x_grid]
        set pair_height [expr {2 * $regfile_height + $y_grid}]
        set regfile_y [snap [expr {$center_y - $pair_height / 2}] $y_grid]
        set upper_y [expr {ceil(($regfile_y + $regfile_height + 0.5) / $y_grid) * $y_grid}]
        set regfiles [list [list $regfile_x $regfile_y] [list $regfile_x $upper_y]]

        return [dict create \
            core [list $core_x0 $core_y0 $core_x1 $core_y1] \
            bank_size [list $bank_width $bank_height] \
            regfile_size [list $regfile_width $regfile_height] \
            banks $banks channels $channels \
            row [list $row_x0 [expr {$row_x0 + $row_width}]] \
            regfiles $regfiles \
            south_band [list $core_y0 $bank_y] \
            north_band [list [expr {$bank_y + $bank_height}] $core_y1]]
    }
}
