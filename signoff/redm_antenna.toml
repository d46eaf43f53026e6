include = "signoff/redm_antenna.limits.toml"
design = "designs/redm_antenna.json"
patience = 3

[files]
synth = "build/synth/redm_antenna/redm_antenna.v"
def = "build/redm_antenna/results/6_final.def"
gds = "build/redm_antenna/results/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/redm_antenna/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/redm_antenna/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/redm_antenna/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/redm_antenna/mbist.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched by placement, so the RTL ties the scan outputs low"

[power]
workload = "test=workload"
