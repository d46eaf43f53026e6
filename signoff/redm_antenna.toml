include = ["signoff/redm_antenna.limits.toml", "signoff/redm_antenna.setup.toml"]

[power]
workload = "test=workload"
