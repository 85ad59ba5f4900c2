{
 "top": "dpu_cluster",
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
  "rtl/dpu.sv",
  "rtl/reset_sync.sv",
  "rtl/cluster_bist_seq.sv",
  "rtl/cluster_host_column.sv",
  "rtl/cluster_host_west.sv",
  "rtl/cluster_idle_ctrl.sv",
  "rtl/cluster_order_fifo.sv",
  "rtl/cluster_pipe_stage.sv",
  "rtl/cluster_reset.sv",
  "rtl/cluster_ring_master.sv",
  "rtl/cluster_tap.sv",
  "rtl/dpu_cluster.sv"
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
   "tb/dpu_ref_pkg.sv",
   "tb/dpu_cluster_tb_programs.sv",
   "tb/dpu_cluster_tb_dram.sv",
   "tb/dpu_cluster_tb.sv"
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
   "+test=bist_reset"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "tb/dpu_ref_pkg.sv",
 "macros": [
  "dpu",
  "fakeram_256x128",
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/dpu_cluster.mk",
  "sdc": [
   "constraints/dpu_cluster/func.sdc"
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