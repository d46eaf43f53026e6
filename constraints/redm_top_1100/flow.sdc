set mode flow
set clk_period 909

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
create_clock -name tck -period 40000 [get_ports tck]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Layout times the union of the modes with the functional clocks, clk at 1.1 GHz. scan_en and the
# bist select stay free so that shift and bist paths get setup and hold repair. The
# reset bypass is held off, because its trees are only timed in shift at 10 ns.
set_case_analysis 0 [get_ports test_mode]

source constraints/redm_top_1100/interface.sdc

# core reset into the partitions
# The partition's timing view gives its rst_n pin a negative setup time at the
# slow corner, its clock insertion less its input buffer and hold buffers. The
# core reset's bound ignores clock latency, so timed flat the reset must reach
# each partition pin about 120 ps before the period ends, which the view does
# not ask. As in release 1.2, layout bounds it 220 ps short of the period at the
# pins: 909 - 220 = 689 ps.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] -to [get_pins {u_antenna*/rst_n}] 689
