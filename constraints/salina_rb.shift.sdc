# Salina-RB scan shift mode

# Tester clock on both clock ports
create_clock -name test_clk -period 20.0 [get_ports {clk aclk}]
set_clock_uncertainty -setup 0.2 [get_clocks test_clk]
set_clock_uncertainty -hold 0.05 [get_clocks test_clk]

# Mode
# Hold test_mode high, which bypasses the reset synchronizers and holds the SRAM enables off during the shift
set_case_analysis 1 [get_ports test_mode]
# Hold scan_en high, which selects the scan input of every flop and opens every clock gate
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Design rules
set_max_fanout 8 [current_design]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.025 [all_outputs]

# Every port at 30% of the tester period
source /opt/signoff/sdc.tcl
set test_outside [at_mean_arrival test_clk]
set data_inputs [all_inputs -no_clocks]
set_input_delay {*}$test_outside -max 6.0 $data_inputs
set_input_delay {*}$test_outside -min 0.0 $data_inputs
set_output_delay {*}$test_outside -max 6.0 [all_outputs]
set_output_delay {*}$test_outside -min 0.0 [all_outputs]
