# Partition dpu: hardened once and placed eight times in the cluster.
include = "signoff/dpu.limits.toml"
design = "designs/dpu.json"

[files]
synth = "build/synth/dpu/dpu.v"
def = "build/dpu/6_final.def"
gds = "build/dpu/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dpu/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpu/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/dpu/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/dpu/bist.sdc"]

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

[[timing.port]]
name = "scan_in*"
input_pct = [0.0, 65.0]

[[timing.port]]
name = "scan_out*"
output_pct = [0.0, 40.0]
