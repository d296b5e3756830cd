# Salina-RB pair

# Clocks
# Both instances take clk and aclk from one top port each, with the periods and uncertainties of the
# functional mode
create_clock -name clk -period 7.142 [get_ports clk]
create_clock -name aclk -period 14.284 [get_ports aclk]
set_clock_uncertainty -setup 0.2 [get_clocks {clk aclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk aclk}]

# Mode
# The views describe the functional mode, so both instances hold test_mode low
set_case_analysis 0 [get_ports {west_test_mode east_test_mode}]
