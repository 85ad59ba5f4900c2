# Cluster top: eight dpu partitions, the host link, ring master, TAP, BIST sequencer and idle control.
include = "signoff/dpu_cluster.limits.toml"
design = "designs/dpu_cluster.json"
patience = 3

[files]
synth = "build/dpu_cluster/synth/dpu_cluster.v"
def = "build/dpu_cluster/6_final.def"
gds = "build/dpu_cluster/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dpu_cluster/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpu_cluster/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/dpu_cluster/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/dpu_cluster/bist.sdc"]

[[macro]]
name = "dpu"
lef = "build/dpu_cluster/views/dpu.lef"
gds = "build/dpu/6_final.gds"
lib = { slow = "build/dpu_cluster/views/dpu_slow.lib", typical = "build/dpu_cluster/views/dpu_typ.lib", fast = "build/dpu_cluster/views/dpu_fast.lib" }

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
reason = "the top's scan segments and lockup latches are stitched after the first placement"

# Drivers and loads of every port, as the top's constraints set them
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# TAP pins, a quarter of the tck period each way
[[timing.port]]
name = ["tdi", "tms"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "tdo"
output_ns = [0.0, 10.0]

# Scan pins in shift, 40% of the 10 ns tester period
[[timing.port]]
name = ["scan_in*", "scan_en", "scan_mode"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 4.0]

# Functional ports keep their budgets in shift
[[timing.port]]
name = ["host_req_*", "host_rsp_*"]
modes = ["shift"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "dram*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["ring_req_*", "ring_rsp_*"]
modes = ["shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
