design = "designs/redm_antenna_1_5.json"
patience = 3

[files]
synth = "build/synth/redm_antenna/redm_antenna.v"
def = "build/redm_antenna_1_5/results/6_final.def"
gds = "build/redm_antenna_1_5/results/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

# the top's memories, which the testbench of the whole design needs
[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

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

# Port budgets of the partition, derived in the specification (Port budgets):
# registered pins keep 200 ps inside the partition, the ready inputs 320 ps.
[[timing.port]]
name = ["fft_valid", "fft_last", "fft_re[*]", "fft_ready", "pilot_valid", "pilot_last", "pilot_re[*]", "pilot_keep[*]", "data_valid", "data_last", "data_re[*]", "data_keep[*]", "cmd_*", "half_full[*]", "bist_*", "rst_n"]
input_ns = [0.0, 0.77]
output_ns = [0.0, 0.77]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["pilot_ready", "data_ready"]
input_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["scan_in[*]"]
modes = ["shift"]
input_ns = [0.0, 5.55]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["scan_out[*]"]
modes = ["shift"]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["scan_in[*]", "scan_out[*]"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.77]
output_ns = [0.0, 0.77]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["clk", "scan_en", "test_mode"]
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched by placement, so the RTL ties the scan outputs low"

# A partition bench of its own, for what the top's ports cannot show: a march
# stopped while a read is in flight must set no fail bit.
[[extra_bench]]
top = "redm_antenna_tb"
files = ["tb/redm_antenna_tb.sv"]
plusargs = ["+test=mbist_stop"]
