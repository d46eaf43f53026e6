set mode mbist

# core clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# mode state
# the bist runs with the reset bypass of scan off
set_case_analysis 0 [get_ports test_mode]
# the bist never shifts
set_case_analysis 0 [get_ports scan_en]
# The bist select is each wrapper's registered mode bit, so it is held on the
# register's output. The flop drives QN, so 0 there selects the bist side.
set_case_analysis 0 [get_pins {u_bank_h?_b?.mode_q*/QN}]

source constraints/redm_antenna_1100/interface.sdc
