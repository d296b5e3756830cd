# Salina-RB functional mode

# Clocks
# aclk is divided from the source of clk outside the block, and the rising edges meet at the pins,
# so both are timed together as synchronous clocks
create_clock -name clk -period 7.142 [get_ports clk]
create_clock -name aclk -period 14.284 [get_ports aclk]
set_clock_uncertainty -setup 0.2 [get_clocks {clk aclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk aclk}]

# Mode
# Functional mode holds test_mode low, so the reset synchronizers and the SRAM enables are in use.
set_case_analysis 0 [get_ports test_mode]

# The flow leaves scan_en free, so that it times and repairs the scan data paths as well. Sign-off holds it low
# here, because its shift mode times those paths with scan_en high.
if {[info exists ::env(SIGNOFF_MODE)] || [info exists ::SIGNOFF_MODE]} {
    set_case_analysis 0 [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Design rules
set_max_fanout 8 [current_design]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set share_outputs [get_ports {shw_out_valid shw_out_data[*] shw_in_ready she_out_valid she_out_data[*] she_in_ready}]
set_load 0.010 $share_outputs
set_load 0.025 [get_ports {clu_ready ret_valid ret_tag[*] ret_status[*] req_valid req_tag[*] req_layer[*] req_mask[*]
    ans_ready[*] s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*]
    s_axi_rvalid scan_out[*]}]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set aclk_outside [at_mean_arrival aclk]

# West and east share ports
set share_inputs [get_ports {shw_in_valid shw_in_data[*] shw_out_ready she_in_valid she_in_data[*] she_out_ready}]
set_input_delay {*}$clk_outside -max 2.5 $share_inputs
set_input_delay {*}$clk_outside -min 0.0 $share_inputs
set_output_delay {*}$clk_outside -max 2.5 $share_outputs
set_output_delay {*}$clk_outside -min 0.0 $share_outputs

# Cluster input and retire
set south_inputs [get_ports {clu_valid clu_et[*] clu_eta[*] clu_phi[*] clu_quality[*] clu_tag[*] clu_last ret_ready}]
set south_outputs [get_ports {clu_ready ret_valid ret_tag[*] ret_status[*]}]
set_input_delay {*}$clk_outside -max 3.2 $south_inputs
set_input_delay {*}$clk_outside -min 0.0 $south_inputs
set_output_delay {*}$clk_outside -max 3.2 $south_outputs
set_output_delay {*}$clk_outside -min 0.0 $south_outputs

# Requests and answers
set north_inputs [get_ports {req_ready ans_valid[*] ans_tag[*] ans_error[*]}]
set north_outputs [get_ports {req_valid req_tag[*] req_layer[*] req_mask[*] ans_ready[*]}]
set_input_delay {*}$clk_outside -max 3.6 $north_inputs
set_input_delay {*}$clk_outside -min 0.0 $north_inputs
set_output_delay {*}$clk_outside -max 3.6 $north_outputs
set_output_delay {*}$clk_outside -min 0.0 $north_outputs

# AXI4-Lite slave
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready
    s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*]
    s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$aclk_outside -max 6.4 $axi_inputs
set_input_delay {*}$aclk_outside -min 0.0 $axi_inputs
set_output_delay {*}$aclk_outside -max 6.4 $axi_outputs
set_output_delay {*}$aclk_outside -min 0.0 $axi_outputs

# Resets, each in its own clock domain, at 30% of the period like the test ports
set_input_delay {*}$clk_outside -max 2.143 [get_ports rst_n]
set_input_delay {*}$clk_outside -min 0.0 [get_ports rst_n]
set_input_delay {*}$aclk_outside -max 4.286 [get_ports aresetn]
set_input_delay {*}$aclk_outside -min 0.0 [get_ports aresetn]

# Test ports, left free so that both modes are timed and repaired
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$clk_outside -max 2.143 $test_inputs
set_input_delay {*}$clk_outside -min 0.0 $test_inputs
set_output_delay {*}$clk_outside -max 2.143 [get_ports {scan_out[*]}]
set_output_delay {*}$clk_outside -min 0.0 [get_ports {scan_out[*]}]
