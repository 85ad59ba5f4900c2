// DPU partition: barrel-threaded RV32E core with its memories, DMA engine, host interface,
// register ring stop and BIST collar.
// Five clock gates next to the clock entry serve the pipeline, the DMA engine, the working memory,
// the instruction memory and the register file. Each is open while its unit has work, while rst_n
// is asserted and during BIST, and scan_en opens all of them. The dispatcher, the registers, the
// host interface, the ring stop and the collar run on the partition clock.
module dpu
  import dpu_pkg::*;
(
  // clocks and resets
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic [2:0] dpu_id,

  // host link
  input  logic host_req_valid,
  output logic host_req_ready,
  input  logic host_req_op,
  input  logic [HOST_ADDR_W-1:0] host_req_addr,
  input  logic [HOST_DATA_W-1:0] host_req_data,
  output logic host_rsp_valid,
  input  logic host_rsp_ready,
  output logic [HOST_DATA_W-1:0] host_rsp_data,

  // register ring
  input  logic ring_in_valid,
  input  logic ring_in_last,
  input  logic [RING_W-1:0] ring_in_data,
  output logic ring_out_valid,
  output logic ring_out_last,
  output logic [RING_W-1:0] ring_out_data,

  // DRAM bank port
  output logic dram_cmd_valid,
  input  logic dram_cmd_ready,
  output logic dram_cmd_write,
  output logic [DRAM_ADDR_W-1:0] dram_cmd_addr,
  output logic [DRAM_LEN_W-1:0] dram_cmd_len,
  output logic dram_wr_valid,
  input  logic dram_wr_ready,
  output logic [DRAM_DATA_W-1:0] dram_wr_data,
  output logic dram_wr_last,
  input  logic dram_rd_valid,
  output logic dram_rd_ready,
  input  logic [DRAM_DATA_W-1:0] dram_rd_data,
  input  logic dram_rd_last,

  // memory BIST
  input  logic bist_active,
  input  logic bist_cmd_valid,
  input  logic bist_cmd_write,
  input  logic [7:0] bist_cmd_addr,
  input  logic bist_cmd_data,
  input  logic bist_cmd_shift,
  input  logic bist_cmd_clear,
  input  logic bist_status_in,
  output logic bist_status_out,

  // idle
  output logic idle,

  // test
  input  logic scan_mode,
  input  logic scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // clocks
  logic pipe_clk;
  logic dma_clk;
  logic wmem_clk;
  logic imem_clk;
  logic rf_clk;

  // pick
  logic pick_valid;
  logic [TID_W-1:0] pick_thread;
  logic [PC_W-1:2] pick_pc;
  logic pick_marked;

  // F2 to DE
  logic ir_valid;
  logic [31:0] ir;
  logic [TID_W-1:0] ir_thread;
  logic [PC_W-1:2] ir_pc;
  logic ir_marked;
  logic fetch_replay;

  // DE to RR
  logic rf_read_enable;
  logic [TID_W+2:0] rf_read_addr1;
  logic [TID_W+2:0] rf_read_addr2;
  logic rr_valid;
  logic [TID_W-1:0] rr_thread;
  logic [PC_W-1:2] rr_pc;
  logic rr_marked;
  logic rr_rs1_zero;
  logic rr_rs1_high;
  logic rr_rs2_zero;
  logic rr_rs2_high;
  logic [3:0] rr_rd;
  logic rr_rd_write;
  logic [31:0] rr_imm;
  logic [2:0] rr_funct3;
  logic rr_alt;
  logic rr_use_imm;
  logic rr_auipc;
  logic rr_jal;
  logic rr_jalr;
  logic rr_branch;
  logic rr_load;
  logic rr_store;
  logic rr_dma;
  logic rr_halt;
  logic rr_illegal;
  logic [31:0] rs1_value;
  logic [31:0] rs2_value;

  // EX to MA
  logic ma_valid;
  logic [TID_W-1:0] ma_thread;
  logic ma_marked;
  logic [PC_W-1:2] ma_pc;
  logic [PC_W-1:2] ma_next_pc;
  logic ma_fault;
  logic ma_stop;
  cause_t ma_cause;
  logic ma_sleep;
  logic ma_mem_req;
  logic ma_mem_write;
  logic [WMEM_BANKS-1:0] ma_mem_bank;
  logic [WMEM_ROW_W-1:0] ma_mem_row;
  logic [1:0] ma_mem_lane;
  logic [1:0] ma_mem_offset;
  logic [1:0] ma_mem_size;
  logic ma_mem_unsigned;
  logic [31:0] ma_store_data;
  logic [3:0] ma_store_mask;
  logic ma_rd_write;
  logic [3:0] ma_rd;
  logic [31:0] ma_result;

  // core port of the working memory
  logic core_req;
  logic core_write;
  logic [WMEM_BANKS-1:0] core_bank;
  logic [WMEM_ROW_W-1:0] core_row;
  logic [1:0] core_lane;
  logic [31:0] core_wdata;
  logic [3:0] core_wmask;
  logic core_marked;
  logic core_grant;
  logic core_lost_to_host;
  logic [31:0] core_rdata;
  logic wmem_busy;

  // MA to dispatcher
  logic [TID_W-1:0] update_thread;
  logic update_write_pc;
  logic [PC_W-1:2] update_pc;
  logic update_stop;
  cause_t update_cause;
  logic update_sleep;
  logic update_mark;
  logic update_unmark;
  logic retired;
  logic replayed;

  // WB
  logic wb_valid;
  logic [TID_W-1:0] wb_thread;
  logic [3:0] wb_rd;
  logic [31:0] wb_value;

  // thread state and ring registers
  logic [THREADS-1:0] running;
  logic [THREADS-1:0] dma_wait;
  logic [THREADS-1:0] error;
  logic [THREADS-1:0][PC_W-3:0] thread_pc;
  logic [THREADS-1:0][2:0] thread_cause;
  logic [THREADS-1:0] start_mask;
  logic [THREADS-1:0] stop_mask;
  logic pc_write_valid;
  logic [TID_W-1:0] pc_write_thread;
  logic [PC_W-1:2] pc_write_value;
  logic csr_req_valid;
  logic csr_req_write;
  logic [CSR_ADDR_W-1:0] csr_req_addr;
  logic [31:0] csr_req_wdata;
  logic csr_rsp_valid;
  logic [31:0] csr_rsp_rdata;
  logic csr_rsp_unmapped;
  logic ring_busy;

  // DMA
  logic dma_start_valid;
  logic [TID_W-1:0] dma_start_thread;
  logic [31:0] dma_start_dram_addr;
  logic [31:0] dma_start_ctrl;
  logic dma_done_valid;
  logic [TID_W-1:0] dma_done_thread;
  logic dma_busy;
  logic dma_words_inc;
  logic dma_wm_req;
  logic dma_wm_write;
  logic [WMEM_WORD_W-1:0] dma_wm_addr;
  logic [127:0] dma_wm_wdata;
  logic dma_wm_grant;
  logic dma_wm_rvalid;
  logic [127:0] dma_wm_rdata;

  // host interface
  logic host_wm_req;
  logic host_wm_write;
  logic [WMEM_WORD_W-1:0] host_wm_addr;
  logic [127:0] host_wm_wdata;
  logic host_wm_grant;
  logic host_wm_rvalid;
  logic [127:0] host_wm_rdata;
  logic imem_wr_valid;
  logic [IMEM_WORD_W-1:0] imem_wr_addr;
  logic [127:0] imem_wr_data;
  logic host_busy;

  // BIST
  logic bist_sel;
  logic bist_ce;
  logic bist_we;
  logic [7:0] bist_addr;
  logic bist_data;
  logic [BIST_MACROS-1:0] bist_mismatch;

  // Clock gate enables. The pipeline stays open for 15 cycles after the last thread stops or
  // falls asleep, so every stage drains and every counter pulse clears before its clock stops.
  localparam int DRAIN_W = 4;

  logic threads_active;
  logic [DRAIN_W-1:0] drain_count;
  logic pipe_busy;
  logic force_open;
  logic pipe_enable;
  logic dma_enable;
  logic wmem_enable;
  logic imem_enable;
  logic rf_enable;

  assign threads_active = |(running & ~dma_wait);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_count <= '0;
      pipe_busy <= 1'b0;
    end else begin
      if (threads_active) begin
        drain_count <= '1;
      end else if (drain_count != '0) begin
        drain_count <= drain_count - 1'b1;
      end
      pipe_busy <= threads_active || drain_count != '0;
    end
  end

  assign force_open = !rst_n || bist_active;
  assign pipe_enable = pipe_busy || force_open;
  assign rf_enable = pipe_busy || force_open;
  assign imem_enable = pipe_busy || imem_wr_valid || force_open;
  assign dma_enable = dma_busy || dma_start_valid || dma_done_valid || dma_words_inc || force_open;
  assign wmem_enable = pipe_busy || wmem_busy || dma_busy || dma_wm_req || host_busy || host_wm_req || force_open;

  clock_gate u_cg_pipe (
    .clk(clk),
    .enable(pipe_enable),
    .test_enable(scan_en),
    .gclk(pipe_clk)
  );

  clock_gate u_cg_dma (
    .clk(clk),
    .enable(dma_enable),
    .test_enable(scan_en),
    .gclk(dma_clk)
  );

  clock_gate u_cg_wmem (
    .clk(clk),
    .enable(wmem_enable),
    .test_enable(scan_en),
    .gclk(wmem_clk)
  );

  clock_gate u_cg_imem (
    .clk(clk),
    .enable(imem_enable),
    .test_enable(scan_en),
    .gclk(imem_clk)
  );

  clock_gate u_cg_rf (
    .clk(clk),
    .enable(rf_enable),
    .test_enable(scan_en),
    .gclk(rf_clk)
  );

  // idle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= running == '0 && !pipe_busy && !wmem_busy && !dma_busy && !dma_start_valid && !dma_done_valid
              && !host_busy && !ring_busy && !bist_active;
    end
  end

  // pipeline
  dpu_dispatch u_dispatch (
    .clk(clk),
    .rst_n(rst_n),
    .pick_valid(pick_valid),
    .pick_thread(pick_thread),
    .pick_pc(pick_pc),
    .pick_marked(pick_marked),
    .update_thread(update_thread),
    .update_write_pc(update_write_pc),
    .update_pc(update_pc),
    .update_stop(update_stop),
    .update_cause(update_cause),
    .update_sleep(update_sleep),
    .update_mark(update_mark),
    .update_unmark(update_unmark),
    .dma_done_valid(dma_done_valid),
    .dma_done_thread(dma_done_thread),
    .start_mask(start_mask),
    .stop_mask(stop_mask),
    .pc_write_valid(pc_write_valid),
    .pc_write_thread(pc_write_thread),
    .pc_write_value(pc_write_value),
    .running(running),
    .dma_wait(dma_wait),
    .error(error),
    .thread_pc(thread_pc),
    .thread_cause(thread_cause)
  );

  dpu_fetch u_fetch (
    .clk(pipe_clk),
    .imem_clk(imem_clk),
    .rst_n(rst_n),
    .pick_valid(pick_valid),
    .pick_thread(pick_thread),
    .pick_pc(pick_pc),
    .pick_marked(pick_marked),
    .imem_wr_valid(imem_wr_valid),
    .imem_wr_addr(imem_wr_addr),
    .imem_wr_data(imem_wr_data),
    .ir_valid(ir_valid),
    .ir(ir),
    .ir_thread(ir_thread),
    .ir_pc(ir_pc),
    .ir_marked(ir_marked),
    .fetch_replay(fetch_replay),
    .bist_sel(bist_sel),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_mismatch(bist_mismatch[9:8])
  );

  dpu_decode u_decode (
    .clk(pipe_clk),
    .rst_n(rst_n),
    .dpu_id(dpu_id),
    .ir_valid(ir_valid),
    .ir(ir),
    .ir_thread(ir_thread),
    .ir_pc(ir_pc),
    .ir_marked(ir_marked),
    .rf_read_enable(rf_read_enable),
    .rf_read_addr1(rf_read_addr1),
    .rf_read_addr2(rf_read_addr2),
    .rr_valid(rr_valid),
    .rr_thread(rr_thread),
    .rr_pc(rr_pc),
    .rr_marked(rr_marked),
    .rr_rs1_zero(rr_rs1_zero),
    .rr_rs1_high(rr_rs1_high),
    .rr_rs2_zero(rr_rs2_zero),
    .rr_rs2_high(rr_rs2_high),
    .rr_rd(rr_rd),
    .rr_rd_write(rr_rd_write),
    .rr_imm(rr_imm),
    .rr_funct3(rr_funct3),
    .rr_alt(rr_alt),
    .rr_use_imm(rr_use_imm),
    .rr_auipc(rr_auipc),
    .rr_jal(rr_jal),
    .rr_jalr(rr_jalr),
    .rr_branch(rr_branch),
    .rr_load(rr_load),
    .rr_store(rr_store),
    .rr_dma(rr_dma),
    .rr_halt(rr_halt),
    .rr_illegal(rr_illegal)
  );

  dpu_regfile u_regfile (
    .clk(pipe_clk),
    .rf_clk(rf_clk),
    .rst_n(rst_n),
    .read_enable(rf_read_enable),
    .read_addr1(rf_read_addr1),
    .read_addr2(rf_read_addr2),
    .rs1_zero(rr_rs1_zero),
    .rs1_high(rr_rs1_high),
    .rs2_zero(rr_rs2_zero),
    .rs2_high(rr_rs2_high),
    .rs1_value(rs1_value),
    .rs2_value(rs2_value),
    .write_enable(wb_valid),
    .write_thread(wb_thread),
    .write_reg(wb_rd),
    .write_value(wb_value),
    .bist_sel(bist_sel),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_mismatch(bist_mismatch[11:10])
  );

  dpu_execute u_execute (
    .clk(pipe_clk),
    .rst_n(rst_n),
    .rr_valid(rr_valid),
    .rr_thread(rr_thread),
    .rr_pc(rr_pc),
    .rr_marked(rr_marked),
    .rr_rd(rr_rd),
    .rr_rd_write(rr_rd_write),
    .rr_imm(rr_imm),
    .rr_funct3(rr_funct3),
    .rr_alt(rr_alt),
    .rr_use_imm(rr_use_imm),
    .rr_auipc(rr_auipc),
    .rr_jal(rr_jal),
    .rr_jalr(rr_jalr),
    .rr_branch(rr_branch),
    .rr_load(rr_load),
    .rr_store(rr_store),
    .rr_dma(rr_dma),
    .rr_halt(rr_halt),
    .rr_illegal(rr_illegal),
    .rs1_value(rs1_value),
    .rs2_value(rs2_value),
    .ma_valid(ma_valid),
    .ma_thread(ma_thread),
    .ma_marked(ma_marked),
    .ma_pc(ma_pc),
    .ma_next_pc(ma_next_pc),
    .ma_fault(ma_fault),
    .ma_stop(ma_stop),
    .ma_cause(ma_cause),
    .ma_sleep(ma_sleep),
    .ma_mem_req(ma_mem_req),
    .ma_mem_write(ma_mem_write),
    .ma_mem_bank(ma_mem_bank),
    .ma_mem_row(ma_mem_row),
    .ma_mem_lane(ma_mem_lane),
    .ma_mem_offset(ma_mem_offset),
    .ma_mem_size(ma_mem_size),
    .ma_mem_unsigned(ma_mem_unsigned),
    .ma_store_data(ma_store_data),
    .ma_store_mask(ma_store_mask),
    .ma_rd_write(ma_rd_write),
    .ma_rd(ma_rd),
    .ma_result(ma_result),
    .dma_start_valid(dma_start_valid),
    .dma_start_thread(dma_start_thread),
    .dma_start_dram_addr(dma_start_dram_addr),
    .dma_start_ctrl(dma_start_ctrl)
  );

  dpu_lsu u_lsu (
    .clk(pipe_clk),
    .rst_n(rst_n),
    .ma_valid(ma_valid),
    .ma_thread(ma_thread),
    .ma_marked(ma_marked),
    .ma_pc(ma_pc),
    .ma_next_pc(ma_next_pc),
    .ma_fault(ma_fault),
    .ma_stop(ma_stop),
    .ma_cause(ma_cause),
    .ma_sleep(ma_sleep),
    .ma_mem_req(ma_mem_req),
    .ma_mem_write(ma_mem_write),
    .ma_mem_bank(ma_mem_bank),
    .ma_mem_row(ma_mem_row),
    .ma_mem_lane(ma_mem_lane),
    .ma_mem_offset(ma_mem_offset),
    .ma_mem_size(ma_mem_size),
    .ma_mem_unsigned(ma_mem_unsigned),
    .ma_store_data(ma_store_data),
    .ma_store_mask(ma_store_mask),
    .ma_rd_write(ma_rd_write),
    .ma_rd(ma_rd),
    .ma_result(ma_result),
    .core_req(core_req),
    .core_write(core_write),
    .core_bank(core_bank),
    .core_row(core_row),
    .core_lane(core_lane),
    .core_wdata(core_wdata),
    .core_wmask(core_wmask),
    .core_marked(core_marked),
    .core_grant(core_grant),
    .core_lost_to_host(core_lost_to_host),
    .core_rdata(core_rdata),
    .update_thread(update_thread),
    .update_write_pc(update_write_pc),
    .update_pc(update_pc),
    .update_stop(update_stop),
    .update_cause(update_cause),
    .update_sleep(update_sleep),
    .update_mark(update_mark),
    .update_unmark(update_unmark),
    .retired(retired),
    .replayed(replayed),
    .wb_valid(wb_valid),
    .wb_thread(wb_thread),
    .wb_rd(wb_rd),
    .wb_value(wb_value)
  );

  // memories
  dpu_wmem u_wmem (
    .clk(wmem_clk),
    .rst_n(rst_n),
    .core_req(core_req),
    .core_write(core_write),
    .core_bank(core_bank),
    .core_row(core_row),
    .core_lane(core_lane),
    .core_wdata(core_wdata),
    .core_wmask(core_wmask),
    .core_marked(core_marked),
    .core_grant(core_grant),
    .core_lost_to_host(core_lost_to_host),
    .core_rdata(core_rdata),
    .dma_wm_req(dma_wm_req),
    .dma_wm_write(dma_wm_write),
    .dma_wm_addr(dma_wm_addr),
    .dma_wm_wdata(dma_wm_wdata),
    .dma_wm_grant(dma_wm_grant),
    .dma_wm_rvalid(dma_wm_rvalid),
    .dma_wm_rdata(dma_wm_rdata),
    .host_wm_req(host_wm_req),
    .host_wm_write(host_wm_write),
    .host_wm_addr(host_wm_addr),
    .host_wm_wdata(host_wm_wdata),
    .host_wm_grant(host_wm_grant),
    .host_wm_rvalid(host_wm_rvalid),
    .host_wm_rdata(host_wm_rdata),
    .busy(wmem_busy),
    .bist_sel(bist_sel),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_mismatch(bist_mismatch[7:0])
  );

  // registers
  dpu_csr u_csr (
    .clk(clk),
    .rst_n(rst_n),
    .dpu_id(dpu_id),
    .csr_req_valid(csr_req_valid),
    .csr_req_write(csr_req_write),
    .csr_req_addr(csr_req_addr),
    .csr_req_wdata(csr_req_wdata),
    .csr_rsp_valid(csr_rsp_valid),
    .csr_rsp_rdata(csr_rsp_rdata),
    .csr_rsp_unmapped(csr_rsp_unmapped),
    .running(running),
    .dma_wait(dma_wait),
    .error(error),
    .thread_pc(thread_pc),
    .thread_cause(thread_cause),
    .start_mask(start_mask),
    .stop_mask(stop_mask),
    .pc_write_valid(pc_write_valid),
    .pc_write_thread(pc_write_thread),
    .pc_write_value(pc_write_value),
    .idle(idle),
    .dma_busy(dma_busy),
    .host_busy(host_busy),
    .retired(retired),
    .replayed_fetch(fetch_replay),
    .replayed_memory(replayed),
    .dma_words_inc(dma_words_inc)
  );

  // periphery
  dpu_dma u_dma (
    .clk(dma_clk),
    .rst_n(rst_n),
    .dma_start_valid(dma_start_valid),
    .dma_start_thread(dma_start_thread),
    .dma_start_dram_addr(dma_start_dram_addr),
    .dma_start_ctrl(dma_start_ctrl),
    .dma_done_valid(dma_done_valid),
    .dma_done_thread(dma_done_thread),
    .dma_busy(dma_busy),
    .dma_words_inc(dma_words_inc),
    .dram_cmd_valid(dram_cmd_valid),
    .dram_cmd_ready(dram_cmd_ready),
    .dram_cmd_write(dram_cmd_write),
    .dram_cmd_addr(dram_cmd_addr),
    .dram_cmd_len(dram_cmd_len),
    .dram_wr_valid(dram_wr_valid),
    .dram_wr_ready(dram_wr_ready),
    .dram_wr_data(dram_wr_data),
    .dram_wr_last(dram_wr_last),
    .dram_rd_valid(dram_rd_valid),
    .dram_rd_ready(dram_rd_ready),
    .dram_rd_data(dram_rd_data),
    .dram_rd_last(dram_rd_last),
    .dma_wm_req(dma_wm_req),
    .dma_wm_write(dma_wm_write),
    .dma_wm_addr(dma_wm_addr),
    .dma_wm_wdata(dma_wm_wdata),
    .dma_wm_grant(dma_wm_grant),
    .dma_wm_rvalid(dma_wm_rvalid),
    .dma_wm_rdata(dma_wm_rdata)
  );

  dpu_host_if u_host_if (
    .clk(clk),
    .rst_n(rst_n),
    .host_req_valid(host_req_valid),
    .host_req_ready(host_req_ready),
    .host_req_op(host_req_op),
    .host_req_addr(host_req_addr),
    .host_req_data(host_req_data),
    .host_rsp_valid(host_rsp_valid),
    .host_rsp_ready(host_rsp_ready),
    .host_rsp_data(host_rsp_data),
    .host_wm_req(host_wm_req),
    .host_wm_write(host_wm_write),
    .host_wm_addr(host_wm_addr),
    .host_wm_wdata(host_wm_wdata),
    .host_wm_grant(host_wm_grant),
    .host_wm_rvalid(host_wm_rvalid),
    .host_wm_rdata(host_wm_rdata),
    .imem_wr_valid(imem_wr_valid),
    .imem_wr_addr(imem_wr_addr),
    .imem_wr_data(imem_wr_data),
    .host_busy(host_busy)
  );

  dpu_ring_stop u_ring_stop (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_last(ring_in_last),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_last(ring_out_last),
    .ring_out_data(ring_out_data),
    .dpu_id(dpu_id),
    .clk(clk),
    .rst_n(rst_n),
    .csr_req_valid(csr_req_valid),
    .csr_req_write(csr_req_write),
    .csr_req_addr(csr_req_addr),
    .csr_req_wdata(csr_req_wdata),
    .csr_rsp_valid(csr_rsp_valid),
    .csr_rsp_rdata(csr_rsp_rdata),
    .csr_rsp_unmapped(csr_rsp_unmapped),
    .ring_busy(ring_busy)
  );

  dpu_bist_collar u_bist_collar (
    .clk(clk),
    .rst_n(rst_n),
    .bist_active(bist_active),
    .bist_cmd_valid(bist_cmd_valid),
    .bist_cmd_write(bist_cmd_write),
    .bist_cmd_addr(bist_cmd_addr),
    .bist_cmd_data(bist_cmd_data),
    .bist_cmd_shift(bist_cmd_shift),
    .bist_cmd_clear(bist_cmd_clear),
    .bist_status_in(bist_status_in),
    .bist_status_out(bist_status_out),
    .bist_sel(bist_sel),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_mismatch(bist_mismatch)
  );

endmodule
