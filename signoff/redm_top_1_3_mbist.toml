include = ["signoff/redm_top.limits.toml", "signoff/redm_top_1_3.setup.toml", "signoff/redm_top.common.toml"]
name = "redm_top-1.3-mbist"

# all-macro MBIST, the other workload that the IR-drop limit names; each
# partition counts with its own power on the same run
[power]
workload = "test=mbist_pass"
mode = "mbist"
from_ns = "mbist_start_ns"
to_ns = "mbist_end_ns"
macro_mw = { redm_antenna = 36.113 }
