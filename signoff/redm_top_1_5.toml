include = ["signoff/redm_top.limits.toml", "signoff/redm_top_1_5.setup.toml", "signoff/redm_top_1_5.common.toml"]
name = "redm_top-1.5"

[power]
workload = "test=workload"

# The 1.3 top's layout, unchanged: the 1.5 partition drops in with the 1.0
# partition's pins, outline and abstract, so no cell, pin or wire of the top
# may differ from the 1.3 top's.
[frozen]
start = "build/redm_top_1_3/results/6_final.def"
keep = ["netlist", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "release 1.5 changes only the partition's layout under the 1.3 top, whose own layout stays exactly as it is"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0
