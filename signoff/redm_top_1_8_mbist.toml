include = ["signoff/redm_top.limits.toml", "signoff/redm_top_1_8.setup.toml", "signoff/redm_top_1_8.common.toml"]
name = "redm_top-1.8-mbist"

# all-macro MBIST, the other workload that the IR-drop limit names; each
# partition counts with the 1.5 partition's own power on the same run
[power]
workload = "test=mbist_pass"
mode = "mbist"
from_ns = "mbist_start_ns"
to_ns = "mbist_end_ns"
macro_mw = { redm_antenna = 35.98 }
