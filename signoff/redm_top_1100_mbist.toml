include = ["signoff/redm_top_1100.limits.toml", "signoff/redm_top_1100.setup.toml", "signoff/redm_top_1100.common.toml"]
name = "redm_top_1100-mbist"

# All-macro MBIST, the other workload that the IR-drop limit names. Each
# partition counts with the power of the grade partition's own MBIST run
# (signoff-antenna-1100-mbist: 39.345 mW, drop 0.40%).
[power]
workload = "test=mbist_pass"
mode = "mbist"
from_ns = "mbist_start_ns"
to_ns = "mbist_end_ns"
macro_mw = { redm_antenna = 39.345 }
