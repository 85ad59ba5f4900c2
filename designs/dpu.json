{
 "top": "dpu",
 "files": [
  "rtl/dpu_pkg.sv",
  "rtl/clock_gate.sv",
  "rtl/sync_bit.sv",
  "rtl/sram_256x128.sv",
  "rtl/regfile_128x64.sv",
  "rtl/dpu_bist_collar.sv",
  "rtl/dpu_dma.sv",
  "rtl/dpu_host_if.sv",
  "rtl/dpu_ring_stop.sv",
  "rtl/dpu_csr.sv",
  "rtl/dpu_dispatch.sv",
  "rtl/dpu_fetch.sv",
  "rtl/dpu_decode.sv",
  "rtl/dpu_regfile.sv",
  "rtl/dpu_execute.sv",
  "rtl/dpu_lsu.sv",
  "rtl/dpu_wmem_pair.sv",
  "rtl/dpu_wmem.sv",
  "rtl/dpu.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.25,
   "target_ns": 1.25
  },
  {
   "port": "ring_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "more_resets": [
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "dpu_tb",
  "files": [
   "tb/dpu_ref_pkg.sv",
   "tb/dpu_tb_programs.sv",
   "tb/dpu_tb_dram.sv",
   "tb/dpu_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=ipc",
   "+test=isa",
   "+test=random +seed=3",
   "+test=host",
   "+test=dma",
   "+test=ring",
   "+test=bist",
   "+test=reset",
   "+test=dma_store"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "tb/dpu_ref_pkg.sv",
 "macros": [
  "fakeram_256x128",
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/dpu.mk",
  "sdc": [
   "constraints/dpu/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_ipc_permille",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}