set mode capture

# core clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# mode state
# scan test mode, the reset comes from the pin
set_case_analysis 1 [get_ports test_mode]
# capture pulses with the scan enable low
set_case_analysis 0 [get_ports scan_en]
# The tester holds rst_n high from the last shift through launch and capture, as
# launch-on-capture changes no input between the two edges. The pin's reset tree
# is timed in shift.
set_case_analysis 1 [get_ports rst_n]

source constraints/redm_antenna_1100/interface.sdc
