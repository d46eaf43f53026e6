include = ["signoff/redm_top.limits.toml", "signoff/redm_top.setup.toml"]

[power]
workload = "test=workload"
