# One DPU partition, hardened once and placed eight times in the cluster.
kind = "block"
kit = "asap7"

# Planned size: twice the specification's estimate of 26,000 cells
cells = 52000

# The specification allows 3% static drop per rail at 1.25 times full load.
# The partition takes 0.75% of it and the cluster top 2.25%, split by the drops
# measured on the first routed layouts of both levels. The workload run is full
# load, so the bar at that run is 0.75 / 1.25.
[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Active macro power, per instance
[power]
macro_mw = { fakeram_256x128 = 2.5, fakeregfile_128x64 = 1.2 }

# clk
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["func", "capture", "bist"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

# ring_clk
[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift", "capture", "bist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Throughput: eleven ready threads issue one instruction per cycle
[[goal]]
figure = "bench_ipc_permille"
min = 1000

# Throughput: a 2 KB transfer completes within 270 cycles
[[goal]]
figure = "bench_dma_2kb_cycles"
max = 270

# Outline at RTL freeze: a near-square core at 54% utilization of the
# synthesized cells and macros, 180.954 x 181.17 um
[[goal]]
figure = "die_area_um2"
max = 32784
