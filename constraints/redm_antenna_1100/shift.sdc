set mode shift

# core clock, scan shift at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# mode state
# scan test mode, the reset comes from the pin
set_case_analysis 1 [get_ports test_mode]
# every flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

source constraints/redm_antenna_1100/interface.sdc
