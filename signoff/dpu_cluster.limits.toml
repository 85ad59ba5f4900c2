# The cluster top: eight DPU partitions, the host link, ring master, TAP, BIST and idle control.
kind = "block"
kit = "asap7"

# Planned size of the top's own logic: twice the specification's estimate of 14,000 cells
cells = 28000

# The top's share of the 3% static drop at 1.25 times full load is 2.25%,
# the partition's 0.75%. The workload run is full load, so the bar at that
# run is 2.25 / 1.25.
[limits]
ir_drop_pct = 1.8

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

# Outline at RTL freeze: two rows of four partitions at a 190.944 um column
# pitch with 10 um channels, an 11.88 um central channel and a 30.24 um west
# strip, 786.078 x 380.16 um
[[goal]]
figure = "die_area_um2"
max = 298836
