include = ["signoff/redm_top_1100.limits.toml", "signoff/redm_top_1100.setup.toml", "signoff/redm_top_1100.common.toml"]
name = "redm_top_1100-mbist"

# All-macro MBIST, the other workload that the IR-drop limit names. Each
# partition counts with the power of the grade partition's own MBIST run. That
# run has not been made, so the entry below holds a marker in place of a figure,
# and the power check fails on it rather than take the 1.0 partition's power.
[power]
workload = "test=mbist_pass"
mode = "mbist"
from_ns = "mbist_start_ns"
to_ns = "mbist_end_ns"
macro_mw = { redm_antenna = "PARTITION_1100_MBIST_POWER_MW" }
