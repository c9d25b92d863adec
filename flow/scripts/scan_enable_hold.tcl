# Shift-mode hold from scan_en at every pclk endpoint, at HOLD_CORNER (SS or FF), on the parasitics in HOLD_SPEF or
# on placement estimates if it is empty. Every endpoint that scan_en reaches under pclk must have a hold check, and
# every check must be met.

# DESIGN AT ONE CORNER
read_db $::env(HOLD_ODB)
set lib_files [expr {$::env(HOLD_CORNER) eq "FF" ? $::env(FAST_LIB_FILES) : $::env(SLOW_LIB_FILES)}]
foreach lib_file $lib_files {
    read_liberty $lib_file
}
if {$::env(HOLD_SPEF) ne ""} {
    read_spef $::env(HOLD_SPEF)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}

# SHIFT CONSTRAINTS
set ::env(SIGNOFF_MODE) shift
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)

# ENDPOINTS
# The setup side finds every pclk endpoint of scan_en, since the clk launch keeps its one-period bound there.
proc endpoints {path_delay} {
    set found {}
    foreach path_end [find_timing_paths -path_delay $path_delay -from [get_ports scan_en] -to [get_clocks pclk] \
                          -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        dict set found [get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end slack]]
    }
    return $found
}

set reached [endpoints max]
set checked [endpoints min]
set unchecked [lsort [lmap pin [dict keys $reached] {expr {[dict exists $checked $pin] ? [continue] : $pin}}]]
set gates [lsort [lmap pin [dict keys $checked] {expr {[string match *gate* $pin] ? $pin : [continue]}}]]
set worst 1e9
set worst_pin ""
dict for {pin slack} $checked {
    if {$slack < $worst} {
        set worst $slack
        set worst_pin $pin
    }
}

# REPORT
set tag "scan_enable_hold $::env(HOLD_CORNER)"
puts "$tag: [dict size $reached] pclk endpoints reached, [dict size $checked] with a hold check"
foreach pin $gates {
    puts [format "%s: clock gate %s %.1f ps" $tag $pin [dict get $checked $pin]]
}
if {[dict size $checked]} {
    puts [format "%s: worst hold slack %.1f ps at %s" $tag $worst $worst_pin]
    report_checks -path_delay min -from [get_ports scan_en] -to [get_clocks pclk] -format full_clock_expanded \
        -fields {slew cap} -digits 1
}
foreach pin [lrange $unchecked 0 9] {
    puts "$tag: no hold check at $pin"
}
if {![dict size $reached] || [llength $unchecked] || $worst < 0} {
    puts "$tag: failed"
    exit 1
}
puts "$tag: passed"
