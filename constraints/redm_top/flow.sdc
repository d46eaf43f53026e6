set mode flow
set clk_period 1000

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
create_clock -name tck -period 40000 [get_ports tck]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Layout times the union of the modes with the functional clocks. scan_en and the
# bist select stay free so that shift and bist paths get setup and hold repair. The
# reset bypass is held off, because its trees are only timed in shift at 10 ns.
set_case_analysis 0 [get_ports test_mode]

source constraints/redm_top/interface.sdc
