include = ["signoff/redm_top.limits.toml", "signoff/redm_top_1_5.setup.toml", "signoff/redm_top_1_5.common.toml"]
name = "redm_top-1.5"

[power]
workload = "test=workload"

# No [frozen] table and no change goals: the 1.5 top's layout is the 1.3
# top's byte for byte (the 1.5 partition drops in with the 1.0 partition's
# pins, outline and abstract), so there is no change to compare. The 1.3 top
# is signed off with its own frozen table against 1.2, and
# make check-unchanged-top-1-5 holds the 1.5 top's DEF and database to the
# 1.3 top's.
