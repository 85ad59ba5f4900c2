# The DPU partition of release 1.4: the compact outline with spare cells for
# metal-only changes, release 1.1's function at 800 MHz.
kind = "block"
kit = "asap7"

# Planned size: twice the specification's estimate of 26,000 cells
cells = 52000

# The specification allows 3% static drop per rail at 1.25 times full load.
# On the compact outline the partition takes 0.5% of it and the cluster top
# 2.5%, because the cluster draws the same current from fewer bumps and the
# top's drop grows with it. The workload run is full load, so the bar at that
# run is 0.5 / 1.25.
[limits]
ir_drop_pct = 0.4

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

# The outline is the compact outline's (24,790.6 um2): spares take free sites
[[goal]]
figure = "die_area_um2"
max = 24791
