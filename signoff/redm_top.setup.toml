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
lib = { slow = "build/redm_top/abstract/redm_antenna_slow.lib", typical = "build/redm_top/abstract/redm_antenna_typical.lib", fast = "build/redm_top/abstract/redm_antenna_fast.lib" }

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

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches, transparent while their launching clock is low, inserted at layout at each partition's scan input and wherever a top segment passes between clk and pclk flops"

[power]

# Supply enters at the bumps, 50 um apart with VDD and VSS alternating. Each
# 16 um pad lies on two M9 straps of its net, fed at five points along each.
sources.VDD = [["M9", 24.052, 22.000], ["M9", 32.052, 22.000], ["M9", 128.052, 22.000],
    ["M9", 136.052, 22.000], ["M9", 224.052, 22.000], ["M9", 232.052, 22.000],
    ["M9", 328.052, 22.000], ["M9", 336.052, 22.000], ["M9", 424.052, 22.000],
    ["M9", 432.052, 22.000], ["M9", 24.052, 25.000], ["M9", 32.052, 25.000],
    ["M9", 128.052, 25.000], ["M9", 136.052, 25.000], ["M9", 224.052, 25.000],
    ["M9", 232.052, 25.000], ["M9", 328.052, 25.000], ["M9", 336.052, 25.000],
    ["M9", 424.052, 25.000], ["M9", 432.052, 25.000], ["M9", 24.052, 28.000],
    ["M9", 32.052, 28.000], ["M9", 128.052, 28.000], ["M9", 136.052, 28.000],
    ["M9", 224.052, 28.000], ["M9", 232.052, 28.000], ["M9", 328.052, 28.000],
    ["M9", 336.052, 28.000], ["M9", 424.052, 28.000], ["M9", 432.052, 28.000],
    ["M9", 24.052, 31.000], ["M9", 32.052, 31.000], ["M9", 128.052, 31.000],
    ["M9", 136.052, 31.000], ["M9", 224.052, 31.000], ["M9", 232.052, 31.000],
    ["M9", 328.052, 31.000], ["M9", 336.052, 31.000], ["M9", 424.052, 31.000],
    ["M9", 432.052, 31.000], ["M9", 24.052, 34.000], ["M9", 32.052, 34.000],
    ["M9", 128.052, 34.000], ["M9", 136.052, 34.000], ["M9", 224.052, 34.000],
    ["M9", 232.052, 34.000], ["M9", 328.052, 34.000], ["M9", 336.052, 34.000],
    ["M9", 424.052, 34.000], ["M9", 432.052, 34.000], ["M9", 72.426, 72.000],
    ["M9", 80.052, 72.000], ["M9", 176.052, 72.000], ["M9", 184.052, 72.000],
    ["M9", 272.426, 72.000], ["M9", 280.052, 72.000], ["M9", 376.052, 72.000],
    ["M9", 384.052, 72.000], ["M9", 72.426, 75.000], ["M9", 80.052, 75.000],
    ["M9", 176.052, 75.000], ["M9", 184.052, 75.000], ["M9", 272.426, 75.000],
    ["M9", 280.052, 75.000], ["M9", 376.052, 75.000], ["M9", 384.052, 75.000],
    ["M9", 72.426, 78.000], ["M9", 80.052, 78.000], ["M9", 176.052, 78.000],
    ["M9", 184.052, 78.000], ["M9", 272.426, 78.000], ["M9", 280.052, 78.000],
    ["M9", 376.052, 78.000], ["M9", 384.052, 78.000], ["M9", 72.426, 81.000],
    ["M9", 80.052, 81.000], ["M9", 176.052, 81.000], ["M9", 184.052, 81.000],
    ["M9", 272.426, 81.000], ["M9", 280.052, 81.000], ["M9", 376.052, 81.000],
    ["M9", 384.052, 81.000], ["M9", 72.426, 84.000], ["M9", 80.052, 84.000],
    ["M9", 176.052, 84.000], ["M9", 184.052, 84.000], ["M9", 272.426, 84.000],
    ["M9", 280.052, 84.000], ["M9", 376.052, 84.000], ["M9", 384.052, 84.000],
    ["M9", 24.052, 122.000], ["M9", 32.052, 122.000], ["M9", 128.052, 122.000],
    ["M9", 136.052, 122.000], ["M9", 224.052, 122.000], ["M9", 232.052, 122.000],
    ["M9", 328.052, 122.000], ["M9", 336.052, 122.000], ["M9", 424.052, 122.000],
    ["M9", 432.052, 122.000], ["M9", 24.052, 125.000], ["M9", 32.052, 125.000],
    ["M9", 128.052, 125.000], ["M9", 136.052, 125.000], ["M9", 224.052, 125.000],
    ["M9", 232.052, 125.000], ["M9", 328.052, 125.000], ["M9", 336.052, 125.000],
    ["M9", 424.052, 125.000], ["M9", 432.052, 125.000], ["M9", 24.052, 128.000],
    ["M9", 32.052, 128.000], ["M9", 128.052, 128.000], ["M9", 136.052, 128.000],
    ["M9", 224.052, 128.000], ["M9", 232.052, 128.000], ["M9", 328.052, 128.000],
    ["M9", 336.052, 128.000], ["M9", 424.052, 128.000], ["M9", 432.052, 128.000],
    ["M9", 24.052, 131.000], ["M9", 32.052, 131.000], ["M9", 128.052, 131.000],
    ["M9", 136.052, 131.000], ["M9", 224.052, 131.000], ["M9", 232.052, 131.000],
    ["M9", 328.052, 131.000], ["M9", 336.052, 131.000], ["M9", 424.052, 131.000],
    ["M9", 432.052, 131.000], ["M9", 24.052, 134.000], ["M9", 32.052, 134.000],
    ["M9", 128.052, 134.000], ["M9", 136.052, 134.000], ["M9", 224.052, 134.000],
    ["M9", 232.052, 134.000], ["M9", 328.052, 134.000], ["M9", 336.052, 134.000],
    ["M9", 424.052, 134.000], ["M9", 432.052, 134.000], ["M9", 72.426, 172.000],
    ["M9", 80.052, 172.000], ["M9", 176.052, 172.000], ["M9", 184.052, 172.000],
    ["M9", 272.426, 172.000], ["M9", 280.052, 172.000], ["M9", 376.052, 172.000],
    ["M9", 384.052, 172.000], ["M9", 72.426, 175.000], ["M9", 80.052, 175.000],
    ["M9", 176.052, 175.000], ["M9", 184.052, 175.000], ["M9", 272.426, 175.000],
    ["M9", 280.052, 175.000], ["M9", 376.052, 175.000], ["M9", 384.052, 175.000],
    ["M9", 72.426, 178.000], ["M9", 80.052, 178.000], ["M9", 176.052, 178.000],
    ["M9", 184.052, 178.000], ["M9", 272.426, 178.000], ["M9", 280.052, 178.000],
    ["M9", 376.052, 178.000], ["M9", 384.052, 178.000], ["M9", 72.426, 181.000],
    ["M9", 80.052, 181.000], ["M9", 176.052, 181.000], ["M9", 184.052, 181.000],
    ["M9", 272.426, 181.000], ["M9", 280.052, 181.000], ["M9", 376.052, 181.000],
    ["M9", 384.052, 181.000], ["M9", 72.426, 184.000], ["M9", 80.052, 184.000],
    ["M9", 176.052, 184.000], ["M9", 184.052, 184.000], ["M9", 272.426, 184.000],
    ["M9", 280.052, 184.000], ["M9", 376.052, 184.000], ["M9", 384.052, 184.000],
    ["M9", 24.052, 222.000], ["M9", 32.052, 222.000], ["M9", 128.052, 222.000],
    ["M9", 136.052, 222.000], ["M9", 224.052, 222.000], ["M9", 232.052, 222.000],
    ["M9", 328.052, 222.000], ["M9", 336.052, 222.000], ["M9", 424.052, 222.000],
    ["M9", 432.052, 222.000], ["M9", 24.052, 225.000], ["M9", 32.052, 225.000],
    ["M9", 128.052, 225.000], ["M9", 136.052, 225.000], ["M9", 224.052, 225.000],
    ["M9", 232.052, 225.000], ["M9", 328.052, 225.000], ["M9", 336.052, 225.000],
    ["M9", 424.052, 225.000], ["M9", 432.052, 225.000], ["M9", 24.052, 228.000],
    ["M9", 32.052, 228.000], ["M9", 128.052, 228.000], ["M9", 136.052, 228.000],
    ["M9", 224.052, 228.000], ["M9", 232.052, 228.000], ["M9", 328.052, 228.000],
    ["M9", 336.052, 228.000], ["M9", 424.052, 228.000], ["M9", 432.052, 228.000],
    ["M9", 24.052, 231.000], ["M9", 32.052, 231.000], ["M9", 128.052, 231.000],
    ["M9", 136.052, 231.000], ["M9", 224.052, 231.000], ["M9", 232.052, 231.000],
    ["M9", 328.052, 231.000], ["M9", 336.052, 231.000], ["M9", 424.052, 231.000],
    ["M9", 432.052, 231.000], ["M9", 24.052, 234.000], ["M9", 32.052, 234.000],
    ["M9", 128.052, 234.000], ["M9", 136.052, 234.000], ["M9", 224.052, 234.000],
    ["M9", 232.052, 234.000], ["M9", 328.052, 234.000], ["M9", 336.052, 234.000],
    ["M9", 424.052, 234.000], ["M9", 432.052, 234.000], ["M9", 72.426, 272.000],
    ["M9", 80.052, 272.000], ["M9", 176.052, 272.000], ["M9", 184.052, 272.000],
    ["M9", 272.426, 272.000], ["M9", 280.052, 272.000], ["M9", 376.052, 272.000],
    ["M9", 384.052, 272.000], ["M9", 72.426, 275.000], ["M9", 80.052, 275.000],
    ["M9", 176.052, 275.000], ["M9", 184.052, 275.000], ["M9", 272.426, 275.000],
    ["M9", 280.052, 275.000], ["M9", 376.052, 275.000], ["M9", 384.052, 275.000],
    ["M9", 72.426, 278.000], ["M9", 80.052, 278.000], ["M9", 176.052, 278.000],
    ["M9", 184.052, 278.000], ["M9", 272.426, 278.000], ["M9", 280.052, 278.000],
    ["M9", 376.052, 278.000], ["M9", 384.052, 278.000], ["M9", 72.426, 281.000],
    ["M9", 80.052, 281.000], ["M9", 176.052, 281.000], ["M9", 184.052, 281.000],
    ["M9", 272.426, 281.000], ["M9", 280.052, 281.000], ["M9", 376.052, 281.000],
    ["M9", 384.052, 281.000], ["M9", 72.426, 284.000], ["M9", 80.052, 284.000],
    ["M9", 176.052, 284.000], ["M9", 184.052, 284.000], ["M9", 272.426, 284.000],
    ["M9", 280.052, 284.000], ["M9", 376.052, 284.000], ["M9", 384.052, 284.000]]
sources.VSS = [["M9", 76.052, 22.000], ["M9", 84.052, 22.000], ["M9", 172.426, 22.000],
    ["M9", 180.052, 22.000], ["M9", 276.052, 22.000], ["M9", 284.052, 22.000],
    ["M9", 372.426, 22.000], ["M9", 380.052, 22.000], ["M9", 76.052, 25.000],
    ["M9", 84.052, 25.000], ["M9", 172.426, 25.000], ["M9", 180.052, 25.000],
    ["M9", 276.052, 25.000], ["M9", 284.052, 25.000], ["M9", 372.426, 25.000],
    ["M9", 380.052, 25.000], ["M9", 76.052, 28.000], ["M9", 84.052, 28.000],
    ["M9", 172.426, 28.000], ["M9", 180.052, 28.000], ["M9", 276.052, 28.000],
    ["M9", 284.052, 28.000], ["M9", 372.426, 28.000], ["M9", 380.052, 28.000],
    ["M9", 76.052, 31.000], ["M9", 84.052, 31.000], ["M9", 172.426, 31.000],
    ["M9", 180.052, 31.000], ["M9", 276.052, 31.000], ["M9", 284.052, 31.000],
    ["M9", 372.426, 31.000], ["M9", 380.052, 31.000], ["M9", 76.052, 34.000],
    ["M9", 84.052, 34.000], ["M9", 172.426, 34.000], ["M9", 180.052, 34.000],
    ["M9", 276.052, 34.000], ["M9", 284.052, 34.000], ["M9", 372.426, 34.000],
    ["M9", 380.052, 34.000], ["M9", 28.052, 72.000], ["M9", 36.052, 72.000],
    ["M9", 124.052, 72.000], ["M9", 132.052, 72.000], ["M9", 228.052, 72.000],
    ["M9", 236.052, 72.000], ["M9", 324.052, 72.000], ["M9", 332.052, 72.000],
    ["M9", 428.052, 72.000], ["M9", 436.052, 72.000], ["M9", 28.052, 75.000],
    ["M9", 36.052, 75.000], ["M9", 124.052, 75.000], ["M9", 132.052, 75.000],
    ["M9", 228.052, 75.000], ["M9", 236.052, 75.000], ["M9", 324.052, 75.000],
    ["M9", 332.052, 75.000], ["M9", 428.052, 75.000], ["M9", 436.052, 75.000],
    ["M9", 28.052, 78.000], ["M9", 36.052, 78.000], ["M9", 124.052, 78.000],
    ["M9", 132.052, 78.000], ["M9", 228.052, 78.000], ["M9", 236.052, 78.000],
    ["M9", 324.052, 78.000], ["M9", 332.052, 78.000], ["M9", 428.052, 78.000],
    ["M9", 436.052, 78.000], ["M9", 28.052, 81.000], ["M9", 36.052, 81.000],
    ["M9", 124.052, 81.000], ["M9", 132.052, 81.000], ["M9", 228.052, 81.000],
    ["M9", 236.052, 81.000], ["M9", 324.052, 81.000], ["M9", 332.052, 81.000],
    ["M9", 428.052, 81.000], ["M9", 436.052, 81.000], ["M9", 28.052, 84.000],
    ["M9", 36.052, 84.000], ["M9", 124.052, 84.000], ["M9", 132.052, 84.000],
    ["M9", 228.052, 84.000], ["M9", 236.052, 84.000], ["M9", 324.052, 84.000],
    ["M9", 332.052, 84.000], ["M9", 428.052, 84.000], ["M9", 436.052, 84.000],
    ["M9", 76.052, 122.000], ["M9", 84.052, 122.000], ["M9", 172.426, 122.000],
    ["M9", 180.052, 122.000], ["M9", 276.052, 122.000], ["M9", 284.052, 122.000],
    ["M9", 372.426, 122.000], ["M9", 380.052, 122.000], ["M9", 76.052, 125.000],
    ["M9", 84.052, 125.000], ["M9", 172.426, 125.000], ["M9", 180.052, 125.000],
    ["M9", 276.052, 125.000], ["M9", 284.052, 125.000], ["M9", 372.426, 125.000],
    ["M9", 380.052, 125.000], ["M9", 76.052, 128.000], ["M9", 84.052, 128.000],
    ["M9", 172.426, 128.000], ["M9", 180.052, 128.000], ["M9", 276.052, 128.000],
    ["M9", 284.052, 128.000], ["M9", 372.426, 128.000], ["M9", 380.052, 128.000],
    ["M9", 76.052, 131.000], ["M9", 84.052, 131.000], ["M9", 172.426, 131.000],
    ["M9", 180.052, 131.000], ["M9", 276.052, 131.000], ["M9", 284.052, 131.000],
    ["M9", 372.426, 131.000], ["M9", 380.052, 131.000], ["M9", 76.052, 134.000],
    ["M9", 84.052, 134.000], ["M9", 172.426, 134.000], ["M9", 180.052, 134.000],
    ["M9", 276.052, 134.000], ["M9", 284.052, 134.000], ["M9", 372.426, 134.000],
    ["M9", 380.052, 134.000], ["M9", 28.052, 172.000], ["M9", 36.052, 172.000],
    ["M9", 124.052, 172.000], ["M9", 132.052, 172.000], ["M9", 228.052, 172.000],
    ["M9", 236.052, 172.000], ["M9", 324.052, 172.000], ["M9", 332.052, 172.000],
    ["M9", 428.052, 172.000], ["M9", 436.052, 172.000], ["M9", 28.052, 175.000],
    ["M9", 36.052, 175.000], ["M9", 124.052, 175.000], ["M9", 132.052, 175.000],
    ["M9", 228.052, 175.000], ["M9", 236.052, 175.000], ["M9", 324.052, 175.000],
    ["M9", 332.052, 175.000], ["M9", 428.052, 175.000], ["M9", 436.052, 175.000],
    ["M9", 28.052, 178.000], ["M9", 36.052, 178.000], ["M9", 124.052, 178.000],
    ["M9", 132.052, 178.000], ["M9", 228.052, 178.000], ["M9", 236.052, 178.000],
    ["M9", 324.052, 178.000], ["M9", 332.052, 178.000], ["M9", 428.052, 178.000],
    ["M9", 436.052, 178.000], ["M9", 28.052, 181.000], ["M9", 36.052, 181.000],
    ["M9", 124.052, 181.000], ["M9", 132.052, 181.000], ["M9", 228.052, 181.000],
    ["M9", 236.052, 181.000], ["M9", 324.052, 181.000], ["M9", 332.052, 181.000],
    ["M9", 428.052, 181.000], ["M9", 436.052, 181.000], ["M9", 28.052, 184.000],
    ["M9", 36.052, 184.000], ["M9", 124.052, 184.000], ["M9", 132.052, 184.000],
    ["M9", 228.052, 184.000], ["M9", 236.052, 184.000], ["M9", 324.052, 184.000],
    ["M9", 332.052, 184.000], ["M9", 428.052, 184.000], ["M9", 436.052, 184.000],
    ["M9", 76.052, 222.000], ["M9", 84.052, 222.000], ["M9", 172.426, 222.000],
    ["M9", 180.052, 222.000], ["M9", 276.052, 222.000], ["M9", 284.052, 222.000],
    ["M9", 372.426, 222.000], ["M9", 380.052, 222.000], ["M9", 76.052, 225.000],
    ["M9", 84.052, 225.000], ["M9", 172.426, 225.000], ["M9", 180.052, 225.000],
    ["M9", 276.052, 225.000], ["M9", 284.052, 225.000], ["M9", 372.426, 225.000],
    ["M9", 380.052, 225.000], ["M9", 76.052, 228.000], ["M9", 84.052, 228.000],
    ["M9", 172.426, 228.000], ["M9", 180.052, 228.000], ["M9", 276.052, 228.000],
    ["M9", 284.052, 228.000], ["M9", 372.426, 228.000], ["M9", 380.052, 228.000],
    ["M9", 76.052, 231.000], ["M9", 84.052, 231.000], ["M9", 172.426, 231.000],
    ["M9", 180.052, 231.000], ["M9", 276.052, 231.000], ["M9", 284.052, 231.000],
    ["M9", 372.426, 231.000], ["M9", 380.052, 231.000], ["M9", 76.052, 234.000],
    ["M9", 84.052, 234.000], ["M9", 172.426, 234.000], ["M9", 180.052, 234.000],
    ["M9", 276.052, 234.000], ["M9", 284.052, 234.000], ["M9", 372.426, 234.000],
    ["M9", 380.052, 234.000], ["M9", 28.052, 272.000], ["M9", 36.052, 272.000],
    ["M9", 124.052, 272.000], ["M9", 132.052, 272.000], ["M9", 228.052, 272.000],
    ["M9", 236.052, 272.000], ["M9", 324.052, 272.000], ["M9", 332.052, 272.000],
    ["M9", 428.052, 272.000], ["M9", 436.052, 272.000], ["M9", 28.052, 275.000],
    ["M9", 36.052, 275.000], ["M9", 124.052, 275.000], ["M9", 132.052, 275.000],
    ["M9", 228.052, 275.000], ["M9", 236.052, 275.000], ["M9", 324.052, 275.000],
    ["M9", 332.052, 275.000], ["M9", 428.052, 275.000], ["M9", 436.052, 275.000],
    ["M9", 28.052, 278.000], ["M9", 36.052, 278.000], ["M9", 124.052, 278.000],
    ["M9", 132.052, 278.000], ["M9", 228.052, 278.000], ["M9", 236.052, 278.000],
    ["M9", 324.052, 278.000], ["M9", 332.052, 278.000], ["M9", 428.052, 278.000],
    ["M9", 436.052, 278.000], ["M9", 28.052, 281.000], ["M9", 36.052, 281.000],
    ["M9", 124.052, 281.000], ["M9", 132.052, 281.000], ["M9", 228.052, 281.000],
    ["M9", 236.052, 281.000], ["M9", 324.052, 281.000], ["M9", 332.052, 281.000],
    ["M9", 428.052, 281.000], ["M9", 436.052, 281.000], ["M9", 28.052, 284.000],
    ["M9", 36.052, 284.000], ["M9", 124.052, 284.000], ["M9", 132.052, 284.000],
    ["M9", 228.052, 284.000], ["M9", 236.052, 284.000], ["M9", 324.052, 284.000],
    ["M9", 332.052, 284.000], ["M9", 428.052, 284.000], ["M9", 436.052, 284.000]]

# clock-domain crossings of the top, by scheme
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.core_state", "u_apb_bridge.request", "u_mbist_sequencer.mbist_active", "u_mbist_sequencer.mbist_done", "u_tap.mbist_run"]
reason = "APB request and the core's Gray-coded handshake state, and the MBIST request, active and done levels, each pass a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.hold_write", "u_apb_bridge.hold_wdata", "u_apb_bridge.hold_addr"]
reason = "the APB bridge holds the access from request to acknowledge, and the core samples it only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.response_err", "u_apb_bridge.response_rdata"]
reason = "the core's response is held until the APB side, through the synchronized handshake state, has taken it"

[[crossing]]
scheme = "qualified"
from = ["u_mbist_sequencer.mbist_fail"]
reason = "the fail bits are latched when all engines are done and held until the next run's done, and the TAP shows them only while the synchronized done is high"

[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.state", "u_tap.instruction", "u_tap.mbist_run", "u_tap.tdo"]
reason = "trst_n clears the TAP's state, instruction, MBIST request and tdo asynchronously, so that MBIST cannot start with tck stopped; the release lands in Test-Logic-Reset, which tms high holds, and every other TAP register stays in reset until its synchronized release"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn", "trst_n"]
to = ["u_core_reset.*", "u_apb_bridge.u_core_ready.*", "u_apb_reset.*", "u_jtag_reset.*"]
modes = ["func", "mbist", "jtag"]
reason = "each reset is asserted asynchronously and released through a two-flop synchronizer of its own domain"

# The core reset's synchronizer asserts its output through the flops' asynchronous clear,
# and every register behind them takes that output as a synchronous reset, so the
# check follows the raw reset through the clear into the whole domain.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["func", "mbist", "jtag"]
reason = "behind its synchronizer the core reset reaches the registers' synchronous reset only through the synchronizer's asynchronous clear; the reset is held for more than two cycles, so a register that samples its assertion late is reset on the next edge, and its release is synchronous"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn", "trst_n"]
modes = ["capture", "shift"]
reason = "in test mode the reset synchronizers are bypassed so that the tester drives each reset from its pin, and the tester holds the resets steady around every capture"

