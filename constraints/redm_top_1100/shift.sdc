set mode shift
set clk_period 10000

# clocks
# clk and pclk are edge-aligned at the ports and shift together at 100 MHz, so
# the lockup crossings between their chain segments are timed as synchronous.
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
create_clock -name tck -period 40000 [get_ports tck]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode state
# scan test mode, the resets come from the pins
set_case_analysis 1 [get_ports test_mode]
# every scanned flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

source constraints/redm_top_1100/interface.sdc
