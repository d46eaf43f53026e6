include = "signoff/redm_top.limits.toml"
design = "designs/redm_top.json"
patience = 4

[files]
synth = "build/redm_top/synth/redm_top.v"
def = "build/redm_top/results/6_final.def"
gds = "build/redm_top/results/6_final.gds"

[[macro]]
name = "redm_antenna"
lef = "build/redm_top/abstract/redm_antenna.lef"
gds = "build/redm_antenna/results/6_final.gds"
lib = { slow = "build/redm_top/abstract/redm_antenna_slow.lib", fast = "build/redm_top/abstract/redm_antenna_fast.lib" }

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

# Ports that the specification's budgets leave out: the stream and FFT ports in
# shift, where the tester holds them at the same budgets, the scan ports, and the
# clock, reset and test-control pins, which only get the driver and load.
[[timing.port]]
name = ["fft_*"]
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["pilot_*", "data_*"]
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["scan_in[*]", "scan_out[*]"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["scan_in[*]", "scan_out[*]"]
modes = ["func", "capture", "mbist", "jtag"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["clk", "pclk", "tck", "rst_n", "presetn", "trst_n", "scan_en", "test_mode"]
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched by placement, so the RTL passes the scan ports straight to the partitions"

[power]
workload = "test=workload"
