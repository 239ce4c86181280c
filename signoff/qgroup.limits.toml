# Queue-group partition. Limits from the block's specification.
kind = "block"
kit = "asap7"
cells = 48000                  # twice the partition's estimate of 24,000

[limits]
ir_drop_pct = 0.6              # the partition's share of 2.4% at the full-load workload

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeregfile_128x64 = 3.0 }   # each active SRAM

[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 1.1198

[[timing.clock]]
name = ["clk"]
modes = ["shift", "capture"]
period_ns = 5.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.034]
