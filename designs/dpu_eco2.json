{
 "top": "dpu",
 "files": [
  "build/eco2/rtl/dpu_pkg.sv",
  "build/eco2/rtl/clock_gate.sv",
  "build/eco2/rtl/sync_bit.sv",
  "build/eco2/rtl/sram_256x128.sv",
  "build/eco2/rtl/regfile_128x64.sv",
  "build/eco2/rtl/dpu_bist_collar.sv",
  "build/eco2/rtl/dpu_dma.sv",
  "build/eco2/rtl/dpu_host_if.sv",
  "build/eco2/rtl/dpu_ring_stop.sv",
  "build/eco2/rtl/dpu_csr.sv",
  "build/eco2/rtl/dpu_dispatch.sv",
  "build/eco2/rtl/dpu_fetch.sv",
  "build/eco2/rtl/dpu_decode.sv",
  "build/eco2/rtl/dpu_regfile.sv",
  "build/eco2/rtl/dpu_execute.sv",
  "build/eco2/rtl/dpu_lsu.sv",
  "build/eco2/rtl/dpu_wmem_pair.sv",
  "build/eco2/rtl/dpu_wmem.sv",
  "build/eco2/rtl/dpu.sv"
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
   "build/eco2/tb/dpu_ref_pkg.sv",
   "build/eco2/tb/dpu_tb_programs.sv",
   "build/eco2/tb/dpu_tb_dram.sv",
   "build/eco2/tb/dpu_tb.sv"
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
   "+test=dma_store",
   "+test=clear",
   "+test=clear_reset"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "build/eco2/tb/dpu_ref_pkg.sv",
 "macros": [
  "fakeram_256x128",
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/dpu_eco2.mk",
  "sdc": [
   "constraints/dpu_compact/func.sdc"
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
