include = ["signoff/redm_antenna.limits.toml", "signoff/redm_antenna_1_5.setup.toml"]
name = "redm_antenna-1.5-mbist"

# all-macro MBIST, the other workload that the IR-drop limit names
[power]
workload = "test=mbist_pass"
mode = "mbist"
from_ns = "mbist_start_ns"
to_ns = "mbist_end_ns"
