include = ["signoff/redm_top.limits.toml", "signoff/redm_top_1_6.setup.toml", "signoff/redm_top_1_6.common.toml"]
name = "redm_top-1.6"

[power]
workload = "test=workload"

# The 1.6 top replaces the 1.3 top in the modem's floorplan, so its pins,
# their order and the outline are those of the 1.3 top. Cells and wires are
# laid out afresh.
[frozen]
start = "build/redm_top_1_3/results/6_final.def"
keep = ["pins", "pin_order", "outline"]
reason = "release 1.6 is a drop-in for the 1.3 top in the modem's floorplan, so it keeps the pins, their order and the outline; the mended top's cells and wires are laid out afresh"

# The NUM_RB guard's expressions, planted in its patch as for release 1.3.
# The 1.6 copy applies the same patch, so the bench must still catch each.
[[fault]]
patch = "tests/faults/num_rb_refuse_stuck.patch"
build = "make eco16-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/num_rb_load_ungated.patch"
build = "make eco16-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/num_rb_error_dropped.patch"
build = "make eco16-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/num_rb_flag_set_lost.patch"
build = "make eco16-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/num_rb_flag_clear_lost.patch"
build = "make eco16-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/num_rb_flag_reset_lost.patch"
build = "make eco16-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/num_rb_flag_read_zero.patch"
build = "make eco16-sources"
fails = "bench"

# without the merge's remainder stack, the runs that compare every RE with the
# class rule must fail; the copy is made again (-B) because its stamp follows
# the patches, not their list
[[fault]]
patch = "tests/faults/merge_unmended.patch"
build = "make -B eco16-sources"
fails = "bench"
