set mode capture
set clk_period 909

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
create_clock -name tck -period 40000 [get_ports tck]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode state
# scan test mode, the resets come from the pins
set_case_analysis 1 [get_ports test_mode]
# capture pulses with the scan enable low
set_case_analysis 0 [get_ports scan_en]
# The tester holds rst_n high from the last shift through launch and capture, as
# launch-on-capture changes no input between the two edges. The reset tree from
# the pin is timed in shift.
set_case_analysis 1 [get_ports rst_n]

source constraints/redm_top_1100/interface.sdc
