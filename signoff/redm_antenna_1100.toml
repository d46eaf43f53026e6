include = ["signoff/redm_antenna_1100.limits.toml", "signoff/redm_antenna_1100.setup.toml"]

[power]
workload = "test=workload"
