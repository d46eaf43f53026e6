include = ["signoff/redm_antenna.limits.toml", "signoff/redm_antenna_1_5.setup.toml"]
name = "redm_antenna-1.5"

[power]
workload = "test=workload"

# The 1.5 partition drops in under the 1.3 top, whose wiring meets the 1.0
# partition's pins, so its pins, their order and its outline are the 1.0
# partition's.
[frozen]
start = "build/redm_antenna/results/6_final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the 1.5 partition is laid out afresh with spare cells and must fit the 1.3 top's layout unchanged"
