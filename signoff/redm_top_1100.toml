include = ["signoff/redm_top_1100.limits.toml", "signoff/redm_top_1100.setup.toml", "signoff/redm_top_1100.common.toml"]

[power]
workload = "test=workload"

# The grade replaces the 1.3 top in the modem's floorplan, so its pins, their
# order and the outline are those of the 1.3 top.
[frozen]
start = "build/redm_top_1_3/results/6_final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the 1.1 GHz grade is a drop-in for the 1.3 top in the modem's floorplan, so it keeps the pins, their order and the outline; cells and wires are laid out afresh"

# A register stage on a port path would shift a beat by a cycle, which the
# grade must not do, and the locked bench takes no new case: each planted
# stage must fail its ten runs.
[[fault]]
patch = "tests/faults/grade_ready_stage.patch"
build = "make grade-sources"
fails = "bench"

[[fault]]
patch = "tests/faults/grade_command_stage.patch"
build = "make grade-sources"
fails = "bench"

# without the merge's remainder stack, the runs that compare every RE with the
# class rule must fail; the copy is made again (-B) because its stamp follows
# the patches, not their list
[[fault]]
patch = "tests/faults/grade_merge_unmended.patch"
build = "make -B grade-sources"
fails = "bench"
