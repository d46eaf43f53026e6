set mode jtag
set clk_period 909

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
create_clock -name tck -period 40000 [get_ports tck]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode state
# the tap scans its data registers with the reset bypass of scan off
set_case_analysis 0 [get_ports test_mode]
# the tap mode never shifts the core chains
set_case_analysis 0 [get_ports scan_en]

source constraints/redm_top_1100/interface.sdc
