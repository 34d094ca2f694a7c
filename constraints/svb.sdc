# rhubarb-svb top constraints

# Mode
# SVB_MODE is func or shift for sign-off. The flow uses flow, which is func
# with scan_en and the scan inputs left free, so that placement and repair
# also see the shift paths through the scan multiplexers.
set sdc_mode func
if {[info exists ::env(SVB_MODE)]} {
    set sdc_mode $::env(SVB_MODE)
}
if {$sdc_mode ni {func shift flow}} {
    error "svb.sdc: SVB_MODE must be func, shift or flow, not '$sdc_mode'"
}

# Clocks
if {$sdc_mode eq "shift"} {
    set core_period 10000
} else {
    set core_period 943
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 28 [get_clocks {core_clk apb_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk apb_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Give the SRAM 10% because its view has no corners
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# Scan controls
if {$sdc_mode eq "func"} {
    # Hold the scan controls low, as in functional use
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_mode]

    # Hold the scan inputs low because the chains are idle in functional use
    set_case_analysis 0 [get_ports {scan_in[*]}]
} elseif {$sdc_mode eq "flow"} {
    # Keep the resets on their synchronisers while the flow times the scan multiplexers
    set_case_analysis 0 [get_ports scan_mode]
} else {
    # Shift the chains with the reset bypass on
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports scan_mode]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Hold the outputs to the cells' slew limit
# Without it the flow left a 300 um wire from a tile's scan output to its
# port unbuffered, at 1.5 ns of slew.
set_max_transition 320 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]

set weight_inputs [get_ports {weight_tvalid weight_tlast weight_tdata[*] weight_tuser[*]}]
set weight_outputs [get_ports weight_tready]
set_input_delay {*}$core_outside -max 470 $weight_inputs
set_input_delay {*}$core_outside -min 0 $weight_inputs
set_output_delay {*}$core_outside -max 470 $weight_outputs
set_output_delay {*}$core_outside -min 0 $weight_outputs

set act_inputs [get_ports {act_tvalid act_tlast act_tdata[*] act_tuser[*]}]
set act_outputs [get_ports act_tready]
set_input_delay {*}$core_outside -max 380 $act_inputs
set_input_delay {*}$core_outside -min 0 $act_inputs
set_output_delay {*}$core_outside -max 380 $act_outputs
set_output_delay {*}$core_outside -min 0 $act_outputs

set res_inputs [get_ports res_tready]
set res_outputs [get_ports {res_tvalid res_tlast res_tdata[*] res_tuser[*]}]
set_input_delay {*}$core_outside -max 330 $res_inputs
set_input_delay {*}$core_outside -min 0 $res_inputs
set_output_delay {*}$core_outside -max 330 $res_outputs
set_output_delay {*}$core_outside -min 0 $res_outputs

set accept_inputs [get_ports accept_ready]
set accept_outputs [get_ports {accept_valid accept_data[*]}]
set_input_delay {*}$core_outside -max 420 $accept_inputs
set_input_delay {*}$core_outside -min 0 $accept_inputs
set_output_delay {*}$core_outside -max 420 $accept_outputs
set_output_delay {*}$core_outside -min 0 $accept_outputs

set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan chains
# Chains 0 to 37 shift on core_clk and chains 38 and 39 on apb_clk. Each
# scan port leaves a fifth of the core_clk period outside.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 38} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set apb_scan_in [get_ports {scan_in[38] scan_in[39]}]
set apb_scan_out [get_ports {scan_out[38] scan_out[39]}]
set scan_budget [expr {0.2 * $core_period}]
if {$sdc_mode ne "func"} {
    set_input_delay {*}$core_outside -max $scan_budget $core_scan_in
    set_input_delay {*}$core_outside -min 0 $core_scan_in
    set_input_delay {*}$apb_outside -max $scan_budget $apb_scan_in
    set_input_delay {*}$apb_outside -min 0 $apb_scan_in
}
set_output_delay {*}$core_outside -max $scan_budget $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_output_delay {*}$apb_outside -max $scan_budget $apb_scan_out
set_output_delay {*}$apb_outside -min 0 $apb_scan_out

# Resets
if {$sdc_mode ne "shift"} {
    # Bound the asynchronous resets to one core_clk period up to their
    # synchronisers. The same bound holds core_rst_n's path through the
    # stream gates to res_tvalid and accept_valid, with the sink's port
    # budget, so that a fall at the port just after a core_clk edge has the
    # valids low at the next edge, and its path to u_reset.core_rst_low,
    # which keeps the valids low at the edge after a rise. With all three
    # paths within one period, the valids are low at every edge from the
    # one at which the gate first sees the fall to the one at which the
    # synchronised reset acts, whatever the paths' difference. In functional
    # use they have no hold check, because they have no clock.
    set_max_delay -ignore_clock_latency 943 -from [get_ports {core_rst_n apb_rst_n}]
    if {$sdc_mode eq "func"} {
        set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]
    } else {
        # The flow repairs the hold that shift mode checks from the tester:
        # with the hold left out here, one routed run missed it by 30.6 ps
        # at apb_rst_n's synchroniser in shift mode.
        # The latest arrival stays unclocked at 0, so that set_max_delay
        # counts from the port alone, not from the reference register's
        # clock.
        set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
        set_input_delay {*}$apb_outside -min 0 [get_ports apb_rst_n]
        set_input_delay -max -add_delay 0 [get_ports {core_rst_n apb_rst_n}]
    }
} else {
    # Drive both resets from the tester in step with the shift clocks
    set_input_delay {*}$core_outside -max $scan_budget [get_ports core_rst_n]
    set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
    set_input_delay {*}$apb_outside -max $scan_budget [get_ports apb_rst_n]
    set_input_delay {*}$apb_outside -min 0 [get_ports apb_rst_n]
}

# Clock domain crossings
# Bound every path between the asynchronous domains to one core_clk period.
# This covers the commit handshake, the published configuration and the
# status, error and pass count synchronisers. The two clocks share no edge,
# so these paths have no hold check.
set_max_delay -ignore_clock_latency 943 -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 943 -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
