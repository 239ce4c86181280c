# Event scheduler, top level. Limits from the block's specification.
kind = "block"
kit = "asap7"
cells = 32000                  # twice the top's own estimate of 16,000

[limits]
ir_drop_pct = 1.8              # 3% at 1.25 times full load is 2.4% at the full-load workload; the top's share

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeregfile_64x64 = 3.0 }   # each active SRAM; a partition counts with its own run

# clocks: the scan clock arrives on clk and tck in shift and capture
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 1.1198

[[timing.clock]]
name = ["clk", "tck"]
modes = ["shift", "capture"]
period_ns = 5.0

[[timing.clock]]
name = ["tck"]
modes = ["func", "mbist"]
period_ns = 20.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.034]

# ports
[[timing.port]]
name = ["prod_*", "cons_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# In the scan modes the DPU fabric's registers on the other side of the event ports run on the same
# balanced clock as in func, so these ports count from the same mean arrival.
[[timing.port]]
name = ["prod_*", "cons_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
against = "mean"

[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["func", "mbist"]
input_pct = [0.0, 40.0]        # 8 ns at 50 MHz
output_pct = [0.0, 40.0]
against = "pin"

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
against = "pin"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# throughput, latency and memory test, from the testbench's FIGURE lines
[[goal]]
figure = "bench_enqueue_gevents_per_s"
min = 3.57

[[goal]]
figure = "bench_dequeue_gevents_per_s"
min = 3.57

[[goal]]
figure = "bench_idle_latency_cycles"
max = 20

[[goal]]
figure = "bench_mbist_cycles"
max = 49999
