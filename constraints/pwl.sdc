# Sign-off reads this file once for each mode (SIGNOFF_MODE func or shift). The flow reads it without a mode and then
# gets the functional clocks with scan_en and test_mode left free, so that the scan shift paths are timed and repaired.
# In the shift mode only test_mode is held, and scan_en is timed as an input.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# CLOCKS
set core_period 1250
set apb_period 10000
if {$mode eq "shift"} {
    set core_period 10000
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST CONTROLS
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports {scan_en test_mode}] ;# functional operation, synchronizers in use
} elseif {$mode eq "shift"} {
    set_case_analysis 1 [get_ports test_mode] ;# scan shift, reset pins reach the flops directly
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so they get a wider derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

proc constrain_ports {clock inputs outputs input_delay output_delay args} {
    if {[llength $inputs]} {
        set_input_delay {*}$clock {*}$args -max $input_delay $inputs
        set_input_delay {*}$clock {*}$args -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$clock -max $output_delay $outputs
        set_output_delay {*}$clock -min 0 $outputs
    }
}

set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

if {$mode eq "shift"} {
    # SCAN SHIFT PORTS
    # Every port gets half of the shift period against the clock of the logic behind it.
    set shift_budget [expr {$apb_period / 2}]
    constrain_ports $core_clock \
        [get_ports {ras_valid ras_quad[*] stp_valid stp_header stp_last stp_data[*] lch_ready[*] rd_req_valid[*]
                    rd_req_addr[*] rel_valid[*] rel_slot[*] exp_in_data[*] exp_in_ctl[*] rst_n}] \
        [get_ports {ras_ready stp_ready lch_data[*] lch_valid[*] rd_req_ready[*] rd_rsp_valid[*] rd_rsp_data[*]
                    exp_out_data[*] exp_out_ctl[*]}] \
        $shift_budget $shift_budget
    constrain_ports $core_clock $core_scan_in $core_scan_out $shift_budget $shift_budget

    # The scan enable switches between shift and capture. It reaches the chains of both clocks and the test enables
    # of the pclk clock gates, so it is timed against each clock, and every endpoint gets setup and hold from its own
    # clock. The crossing exceptions below then cover only the other clock's launch.
    # Both delays of scan_en are set with -add_delay, because OpenSTA crashes after a delay with a reference pin is
    # deleted, and a plain set_input_delay deletes the other clock's. Added delays merge, so a later read can only
    # widen them. The flow's own shift check therefore keeps the flow's maximum of 0 on scan_en, so that its
    # functional constraints read back unchanged. The minimum, which sets hold, is 0 in every case.
    set scan_enable_budget $shift_budget
    if {[info exists ::env(FLOW_SHIFT_CHECK)]} {
        set scan_enable_budget 0
    }
    constrain_ports $core_clock [get_ports scan_en] {} $scan_enable_budget $scan_enable_budget -add_delay
    constrain_ports $apb_clock [get_ports scan_en] {} $scan_enable_budget $scan_enable_budget -add_delay
    constrain_ports $apb_clock \
        [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] presetn scan_in[8]}] \
        [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[8]}] \
        $shift_budget $shift_budget
} else {
    # RASTERIZER AND SETUP
    constrain_ports $core_clock [get_ports {ras_valid ras_quad[*] stp_valid stp_header stp_last stp_data[*]}] \
        [get_ports {ras_ready stp_ready}] 500 500

    # LAUNCH, PLANE READS AND RELEASES
    constrain_ports $core_clock [get_ports {lch_ready[*] rd_req_valid[*] rd_req_addr[*] rel_valid[*] rel_slot[*]}] \
        [get_ports {lch_data[*] lch_valid[*] rd_req_ready[*] rd_rsp_valid[*] rd_rsp_data[*]}] 625 680

    # EXPORT BUS
    constrain_ports $core_clock [get_ports {exp_in_data[*] exp_in_ctl[*]}] \
        [get_ports {exp_out_data[*] exp_out_ctl[*]}] 560 560

    # APB
    set apb_budget [expr {$apb_period / 2}]
    constrain_ports $apb_clock [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}] \
        [get_ports {apb_prdata[*] apb_pready apb_pslverr}] $apb_budget $apb_budget

    # SCAN PORTS
    # Chains 0 to 7 run on clk and chain 8 on pclk, each port at half of its clock's period.
    constrain_ports $core_clock $core_scan_in $core_scan_out [expr {$core_period / 2}] [expr {$core_period / 2}]
    constrain_ports $apb_clock [get_ports {scan_in[8]}] [get_ports {scan_out[8]}] $apb_budget $apb_budget
    if {$mode eq "flow"} {
        # The test controls change only between test phases. The flow times them from the clock edge, so that
        # the scan enable tree is built and the shift paths are repaired; sign-off holds them by case analysis.
        # scan_en is timed against both clocks, as in the shift mode.
        constrain_ports $core_clock [get_ports test_mode] {} 0 0
        constrain_ports $core_clock [get_ports scan_en] {} 0 0 -add_delay
        constrain_ports $apb_clock [get_ports scan_en] {} 0 0 -add_delay
    }

    # RESETS
    # Each reset pin is asynchronous and passes a two-flop synchronizer in its own domain. The input delay only
    # clocks the path; the wire to the first stage is bounded to one core period from the pin and has no hold check,
    # since there is no common clock.
    set_input_delay {*}$core_clock 0 [get_ports rst_n]
    set_input_delay {*}$apb_clock 0 [get_ports presetn]
    set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n presetn}] ;# asynchronous reset pins
    set_false_path -hold -from [get_ports {rst_n presetn}] ;# asynchronous reset pins
}

# CLOCK CROSSINGS
# The only paths between clk and pclk are the toggle handshakes of the configuration port. A toggle passes two
# synchronizer flops before its held data is sampled, so data that arrives within one core period is stable by then.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] ;# handshake, held data
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] ;# handshake, held data
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk] ;# asynchronous clocks
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk] ;# asynchronous clocks
