include = "signoff/redm_top.limits.toml"
design = "designs/redm_top.json"
patience = 4

[files]
synth = "build/redm_top/synth/redm_top.v"
def = "build/redm_top/results/6_final.def"
gds = "build/redm_top/results/6_final.gds"

[[macro]]
name = "redm_antenna"
lef = "build/redm_antenna/abstract/redm_antenna.lef"
gds = "build/redm_antenna/results/6_final.gds"
lib = { slow = "build/redm_antenna/abstract/redm_antenna_slow.lib", fast = "build/redm_antenna/abstract/redm_antenna_fast.lib", typical = "build/redm_antenna/abstract/redm_antenna_typical.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[mode]]
name = "func"
sdc = ["constraints/redm_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/redm_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/redm_top/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/redm_top/mbist.sdc"]

[[mode]]
name = "jtag"
sdc = ["constraints/redm_top/jtag.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched by placement, so the RTL passes the scan ports straight to the partitions"

[power]
workload = "test=workload"
