include = ["signoff/redm_top.limits.toml", "signoff/redm_top_eco.setup.toml", "signoff/redm_top.common.toml"]
name = "redm_top-eco"

[power]
workload = "test=workload"

[frozen]
start = "build/redm_top/results/6_final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "_27268_", "_27270_", "_27274_", "_27275_",
    "_27276_", "_27290_", "_27291_", "_27292_",
    "_27293_", "_27295_", "_27296_", "_27297_",
    "_27298_", "_27550_", "_27551_", "_27552_",
    "_28742_", "_28743_", "_28744_", "load_slew11834",
    "load_slew11839", "u_control.u_core_registers.slot_stop$_SDFFE_PP0P_", "u_control.u_core_registers.stopped$_SDFFE_PP0P_"
]
reason = "the change itself: the gates of the old next-state logic of the enable, merge state and register read data bits that the new logic replaces are removed, and the two new registers (slot stop and stop complete) are new sinks of the core clock tree"

# bounds on the change, derived in the specification from the patch and a
# trial incremental route
[[goal]]
figure = "cells_added"
min = 46
max = 60

[[goal]]
figure = "cells_removed"
max = 25

[[goal]]
figure = "cells_resized"
max = 10

[[goal]]
figure = "nets_rerouted"
max = 240

# the slot-stop runs of the patched testbench, beside the twelve 1.0 runs
# that the design's bench keeps
[[extra_bench]]
top = "redm_tb"
files = ["build/eco/src/tb/redm_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=slot_stop", "+test=slot_stop_cases", "+test=slot_stop_resets", "+test=slot_stop_edges"]
