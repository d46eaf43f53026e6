# Kushiro-REDM antenna partition, 1.1 GHz speed grade: limits from the specification
kind = "block"
kit = "asap7"
cells = 44000                  # ceiling: twice the planned 22,000 instances

[limits]
ir_drop_pct = 0.6              # partition share of 3% at 1.25x power (3 / 1.25 = 2.4; top 1.8)

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x128 = 1.32 }  # with the Liberty's 3.10 mW when clocked at 1.1 GHz, 4.4 mW per accessed macro (4 mW at 1.0 GHz, scaled with the clock)

# core clock: scan shift at 100 MHz, every other mode at 1.1 GHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["func", "capture", "mbist"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]
