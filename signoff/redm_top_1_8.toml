include = ["signoff/redm_top.limits.toml", "signoff/redm_top_1_8.setup.toml", "signoff/redm_top_1_8.common.toml"]
name = "redm_top-1.8"

[power]
workload = "test=workload"

# A metal-only change of the 1.7 top: the same cells in the same places, the
# pins, their order, the outline and the clock tree, and every mask that the
# change's wiring leaves untouched. The fail bits' load enable had wiring on
# M6 and M7, which its new route on M2 to M5 leaves out, so V5 to M7 are not
# kept.
[frozen]
start = "build/redm_top_1_7/results/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "release 1.8 moves three pins of the 1.7 top onto nets that it already carries for the MBIST status mend, so only the wiring of the changed nets and its masks may differ"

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
max = 4

# The NUM_RB guard's expressions, planted in its patch as for release 1.3.
# The 1.8 copy applies the same patch, so the bench must still catch each.
[[fault]]
patch = "tests/faults/num_rb_refuse_stuck.patch"
build = "make eco18-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/num_rb_load_ungated.patch"
build = "make eco18-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/num_rb_error_dropped.patch"
build = "make eco18-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/num_rb_flag_set_lost.patch"
build = "make eco18-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/num_rb_flag_clear_lost.patch"
build = "make eco18-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/num_rb_flag_reset_lost.patch"
build = "make eco18-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/num_rb_flag_read_zero.patch"
build = "make eco18-sources"
fails = "bench"

# without the merge's remainder stack, the runs that compare every RE with the
# class rule must fail; the copy is made again (-B) because its stamp follows
# the patches, not their list
[[fault]]
patch = "tests/faults/merge_unmended.patch"
build = "make -B eco18-sources"
fails = "bench"
