# Partition dpu, spare cells: a metal-only change on a copy of release 1.4's routed partition
include = "signoff/dpu_spare.limits.toml"
design = "designs/dpu_spare.json"

# Folder of the changed layout
[vars]
layout = "build/spare_trial"

[files]
synth = "build/synth/dpu_spare/dpu.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# Only metal may change: every cell of release 1.4's final layout, fill too, stays in its place, and
# with them the ports, pin shapes, pin order and outline that chip integration sees.
[frozen]
start = "build/dpu_spare/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/dpu_compact/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpu_compact/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/dpu_compact/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/dpu_compact/bist.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains stitched by placement"

# Port budgets of the partition, derived from the top's paths in the plan's "Budgets" section
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = ["rst_n", "dpu_id*", "host_*", "bist_active", "bist_cmd_*", "idle"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["bist_status_in", "bist_status_out"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "dram_*"
input_pct = [0.0, 48.0]
output_pct = [0.0, 48.0]

[[timing.port]]
name = ["ring_in_*", "ring_out_*", "ring_rst_n"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# A scan input changes no earlier than 40% of the period: the tester drives the cluster's scan inputs
# there, and every hop between partitions leaves a lockup latch that opens at the falling edge.
[[timing.port]]
name = "scan_in*"
input_pct = [40.0, 65.0]

[[timing.port]]
name = "scan_out*"
output_pct = [0.0, 40.0]

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, placed by the layout flow at every change of clock branch and at each chain's end"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "held by the top for the whole test; the partition has no reset synchronizer or test mux for it to act on"

# Crossings between clk and ring_clk, all at the ring stop
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_stop.req", "u_ring_stop.ack"]
reason = "request and acknowledge of the ring stop's four-phase handshake, each through a sync_bit"

[[crossing]]
scheme = "qualified"
from = ["u_ring_stop.req_write", "u_ring_stop.req_addr", "u_ring_stop.req_wdata"]
reason = "request fields, written a ring_clk cycle before req rises and held until the acknowledge; the clk side samples them when the synchronized req rises"

[[crossing]]
scheme = "qualified"
from = ["u_ring_stop.rsp_rdata", "u_ring_stop.rsp_unmapped"]
reason = "answer fields, written with ack and held until req falls; the ring_clk side samples them when the synchronized ack rises"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_ring_stop.u_sync_reset.stage1"]
reason = "the ring_clk side learns that the clk side is in reset through a sync_bit"

[[crossing]]
scheme = "static"
from = ["dpu_id"]
reason = "the partition's number, tied at the top"

# Every chain of the spare partition ends on a clk branch or a clock gate's, so no chain's end latch
# crosses to scan_out as the compact partition's ring_clk end did.
