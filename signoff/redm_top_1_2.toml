include = ["signoff/redm_top.limits.toml", "signoff/redm_top_1_2.setup.toml", "signoff/redm_top.common.toml"]
name = "redm_top-1.2"

[power]
workload = "test=workload"

# The base keeps the 1.0 top's pins, their order and the outline, so that the
# partitions' and the chip's views of the top stay as they were.
[frozen]
start = "build/redm_top/results/6_final.def"
keep = ["pins", "pin_order", "outline"]
reason = "release 1.2 is a new base of the 1.0 top's block: placement, routing and the clock tree are new, its pins and outline are not"

# the slot-stop runs of the patched testbench, beside the twelve 1.0 runs
# that the design's bench keeps
[[extra_bench]]
top = "redm_tb"
files = ["build/eco/src/tb/redm_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=slot_stop", "+test=slot_stop_cases", "+test=slot_stop_resets", "+test=slot_stop_edges"]
