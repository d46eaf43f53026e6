include = ["signoff/redm_top.limits.toml", "signoff/redm_top_1_3.setup.toml", "signoff/redm_top.common.toml"]
name = "redm_top-1.3"

[power]
workload = "test=workload"

# A metal-only change of the 1.2 top: the same cells in the same places, the
# pins, their order, the outline and the clock tree, and every mask that the
# change's wiring leaves untouched.
[frozen]
start = "build/redm_top_1_2/results/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "release 1.3 takes spare cells of the 1.2 top for the NUM_RB write guard, so only the wiring of the changed nets and its masks may differ"

# bounds on the change, derived in the specification from the ECO's trial run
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
max = 54

# the expressions of the change, which the release's draw over the whole RTL
# seldom reaches, each planted so that the bench must catch it
[[fault]]
patch = "tests/faults/num_rb_refuse_stuck.patch"
build = "make eco13-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/num_rb_load_ungated.patch"
build = "make eco13-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/num_rb_error_dropped.patch"
build = "make eco13-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/num_rb_flag_set_lost.patch"
build = "make eco13-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/num_rb_flag_clear_lost.patch"
build = "make eco13-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/num_rb_flag_reset_lost.patch"
build = "make eco13-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/num_rb_flag_read_zero.patch"
build = "make eco13-sources"
fails = "bench"

# the common file's core reset entry names the clk registers by module, and the
# change's flag is a spare flop outside them
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["spare_c18_flop_0"]
modes = ["func", "mbist", "jtag"]
reason = "the NUM_RB write guard's flag is a spare flop of the clk domain, reset through the core reset's synchronizer like every register of that domain"
