# The 900 MHz grade of the DPU partition: the same function, outline and pins,
# implemented again for a 1.111 ns clock.
kind = "block"
kit = "asap7"

# Planned size: twice the specification's estimate of 26,000 cells
cells = 52000

# The specification allows 3% static drop per rail at 1.25 times full load.
# In this grade the partition takes 0.5% of it and the cluster top 2.5%, in
# proportion to the 800 MHz drops at 1.25 times full load (0.397% and 1.999%),
# which scaled to 900 MHz are about 0.447% and 2.249%. The workload run is full
# load, so the bar at that run is 0.5 / 1.25.
[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Active macro power, per instance: the specification's 800 MHz figures scaled to 900 MHz
[power]
macro_mw = { fakeram_256x128 = 2.8125, fakeregfile_128x64 = 1.35 }

# clk
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["func", "capture", "bist"]
period_ns = 1.111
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

# The 800 MHz outline, 180.954 x 181.17 um
[[goal]]
figure = "die_area_um2"
max = 32784
