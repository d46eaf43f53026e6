source constraints/redm_top/flow.sdc

# core reset into the partitions
# The partition's timing view gives its rst_n pin a setup time of -25 to -105 ps
# at the slow corner, its clock insertion less its input buffer and two hold
# buffers. The core reset's bound ignores clock latency, so timed flat the reset
# must reach each partition pin about 120 ps before the period ends, which the
# view does not ask. Layout bounds it at 780 ps to the pins, which leaves that
# time in the view's terms even at the most negative setup.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] -to [get_pins {u_antenna*/rst_n}] 780
