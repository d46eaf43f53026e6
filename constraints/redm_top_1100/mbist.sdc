set mode mbist
set clk_period 909

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
create_clock -name tck -period 40000 [get_ports tck]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode state
# the bist runs with the reset bypass of scan off
set_case_analysis 0 [get_ports test_mode]
# the bist never shifts
set_case_analysis 0 [get_ports scan_en]
# The bist select is each wrapper's registered mode bit, so it is held on the
# register's output. The flop drives QN, so 0 there selects the bist side.
set_case_analysis 0 [get_pins {u_control.u_*.u_*_mem?.mode_q*/QN}]

source constraints/redm_top_1100/interface.sdc
