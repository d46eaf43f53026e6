include = ["signoff/redm_top_1100.limits.toml", "signoff/redm_top_1100.setup.toml", "signoff/redm_top_1100.common.toml"]

[power]
workload = "test=workload"

# A metal-only change of the grade's 1.7 top, which replaces the 1.3 top in
# the modem's floorplan: the same cells in the same places, the pins, their
# order, the outline and the clock tree, and every mask that the change's
# wiring leaves untouched. Two changed nets had wiring on M6 and M7, which
# their new route on M2 to M5 leaves out, so V5 to M7 are not kept.
[frozen]
start = "build/redm_top_1100_1_7/results/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "release 1.8 moves five pins of the grade's 1.7 top, a drop-in for the 1.3 top, onto nets that it already carries for the MBIST status mend, so only the wiring of the changed nets and its masks may differ"

# bounds on the change, from the ECO's trial run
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
max = 5

[[fault]]
patch = "tests/faults/grade_ready_stage.patch"
build = "make grade18-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/grade_command_stage.patch"
build = "make grade18-sources"
fails = "bench"

# without the merge's remainder stack, the runs that compare every RE with the
# class rule must fail; the copy is made again (-B) because its stamp follows
# the patches, not their list
[[fault]]
patch = "tests/faults/grade_merge_unmended.patch"
build = "make -B grade18-sources"
fails = "bench"
