include = ["signoff/redm_top.limits.toml", "signoff/redm_top.setup.toml", "signoff/redm_top.common.toml"]

[power]
workload = "test=workload"
