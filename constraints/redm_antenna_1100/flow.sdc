set mode flow

# core clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Layout times the union of the modes at 1.1 GHz. scan_en and the bist select stay
# free so that shift and bist paths get setup and hold repair. The reset bypass is
# held off, because its tree is only timed in shift at 10 ns.
set_case_analysis 0 [get_ports test_mode]

source constraints/redm_antenna_1100/interface.sdc
