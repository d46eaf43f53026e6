# Kushiro-REDM top level, 1.1 GHz speed grade: limits from the specification
kind = "block"
kit = "asap7"
cells = 30000                  # ceiling: twice the planned 15,000 instances of the top's own logic

[limits]
ir_drop_pct = 1.8              # top share of 3% at 1.25x power (3 / 1.25 = 2.4; partition 0.6)

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock: scan shift at 100 MHz, every other mode at 1.1 GHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["func", "capture", "mbist", "jtag"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

# APB and JTAG clocks, asynchronous to clk
[[timing.clock]]
name = "pclk"
modes = ["func", "shift", "capture", "mbist", "jtag"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "tck"
modes = ["func", "shift", "capture", "mbist", "jtag"]
period_ns = 40.0
uncertainty_ns = [0.008, 0.030]

# Port budgets stay in ps as at 1.0 GHz: they stand for the FFT's and the
# detector's own delay and the wire between, which the faster clock does not
# shorten.

# FFT interface, west edge
[[timing.port]]
name = ["fft_*"]
modes = ["func", "capture", "mbist", "jtag"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# pilot and data streams, east edge
[[timing.port]]
name = ["pilot_*", "data_*"]
modes = ["func", "capture", "mbist", "jtag"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# APB, 4.5 ns each way
[[timing.port]]
name = ["apb_*"]
modes = ["func", "shift", "capture", "mbist", "jtag"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# JTAG, half the TCK period each way
[[timing.port]]
name = ["jtag_*"]
modes = ["func", "shift", "capture", "mbist", "jtag"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# readout of a full-allocation symbol, and issue-to-first-RE latency
[[goal]]
figure = "bench_symbol_cycles"
max = 999

[[goal]]
figure = "bench_first_re_latency"
max = 8

# outline, fixed at RTL freeze: partitions of 219.94 x 126.36 um at 52%
# starting utilization, a 50 um band, a channel of at most 12 um, and edge
# strips with rows for the port buffers, about 470 x 306 um (1.5:1)
[[goal]]
figure = "die_area_um2"
max = 144000
