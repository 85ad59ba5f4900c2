{
 "top": "dpu_cluster",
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
  "build/eco2/rtl/dpu.sv",
  "build/eco2/rtl/reset_sync.sv",
  "build/eco2/rtl/cluster_bist_seq.sv",
  "build/eco2/rtl/cluster_host_column.sv",
  "build/eco2/rtl/cluster_host_west.sv",
  "build/eco2/rtl/cluster_idle_ctrl.sv",
  "build/eco2/rtl/cluster_order_fifo.sv",
  "build/eco2/rtl/cluster_pipe_stage.sv",
  "build/eco2/rtl/cluster_reset.sv",
  "build/eco2/rtl/cluster_ring_master.sv",
  "build/eco2/rtl/cluster_tap.sv",
  "build/eco2/rtl/dpu_cluster.sv"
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
  },
  {
   "port": "tck",
   "period_ns": 40.0,
   "target_ns": 40.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "trst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "dpu_cluster_tb",
  "files": [
   "build/eco2/tb/dpu_ref_pkg.sv",
   "build/eco2/tb/dpu_cluster_tb_programs.sv",
   "build/eco2/tb/dpu_cluster_tb_dram.sv",
   "build/eco2/tb/dpu_cluster_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=broadcast",
   "+test=refused",
   "+test=ring",
   "+test=ring_wake",
   "+test=tap",
   "+test=bist",
   "+test=idle",
   "+test=reset",
   "+test=isa",
   "+test=bist_reset",
   "+test=bist_ring_reset"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "build/eco2/tb/dpu_ref_pkg.sv",
 "macros": [
  "dpu",
  "fakeram_256x128",
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/dpu_cluster_eco2.mk",
  "sdc": [
   "constraints/dpu_cluster_compact/func.sdc"
  ]
 },
 "goal": {
  "figure": "all_levels_cells",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
