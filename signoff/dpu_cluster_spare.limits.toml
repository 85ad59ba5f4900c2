# The cluster top of release 1.4: the compact outline with spare cells for
# metal-only changes, release 1.1's function at 800 MHz.
kind = "block"
kit = "asap7"

# Planned size of the top's own logic: twice the specification's estimate of 14,000 cells
cells = 28000

# On the compact outline the top's share of the 3% static drop at 1.25 times
# full load is 2.5%, the partition's 0.5%. The workload run is full load, so
# the bar at that run is 2.5 / 1.25.
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

# tck
[[timing.clock]]
name = "tck"
modes = ["func", "shift", "capture", "bist"]
period_ns = 40.0
uncertainty_ns = [0.008, 0.035]

# Host link
[[timing.port]]
name = ["host_req_*", "host_rsp_*"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

# DRAM bank ports
[[timing.port]]
name = "dram*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Register ring master interface, 45% of the ring_clk period
[[timing.port]]
name = ["ring_req_*", "ring_rsp_*"]
modes = ["func", "capture", "bist"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# The outline is the compact outline's (231,316.7 um2): spares take free sites
[[goal]]
figure = "die_area_um2"
max = 231317
