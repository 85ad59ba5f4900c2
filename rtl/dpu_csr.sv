// Ring-reachable registers and performance counters.
// A request from the ring stop is answered in the next cycle. START, STOP and PC writes reach the
// dispatcher as registered pulses in that same cycle, so they are ordered by their arrival in clk.
module dpu_csr
  import dpu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [2:0] dpu_id,

  // ring stop
  input  logic csr_req_valid,
  input  logic csr_req_write,
  input  logic [CSR_ADDR_W-1:0] csr_req_addr,
  input  logic [31:0] csr_req_wdata,
  output logic csr_rsp_valid,
  output logic [31:0] csr_rsp_rdata,
  output logic csr_rsp_unmapped,

  // thread state
  input  logic [THREADS-1:0] running,
  input  logic [THREADS-1:0] dma_wait,
  input  logic [THREADS-1:0] error,
  input  logic [THREADS-1:0][PC_W-3:0] thread_pc,
  input  logic [THREADS-1:0][2:0] thread_cause,
  output logic [THREADS-1:0] start_mask,
  output logic [THREADS-1:0] stop_mask,
  output logic pc_write_valid,
  output logic [TID_W-1:0] pc_write_thread,
  output logic [PC_W-1:2] pc_write_value,

  // status and counter events
  input  logic idle,
  input  logic dma_busy,
  input  logic host_busy,
  input  logic retired,
  input  logic replayed_fetch,
  input  logic replayed_memory,
  input  logic dma_words_inc
);

  localparam logic [CSR_ADDR_W-1:0] ADDR_ID = 8'h00;
  localparam logic [CSR_ADDR_W-1:0] ADDR_RUN = 8'h01;
  localparam logic [CSR_ADDR_W-1:0] ADDR_START = 8'h02;
  localparam logic [CSR_ADDR_W-1:0] ADDR_STOP = 8'h03;
  localparam logic [CSR_ADDR_W-1:0] ADDR_DMA_WAIT = 8'h04;
  localparam logic [CSR_ADDR_W-1:0] ADDR_ERROR = 8'h05;
  localparam logic [CSR_ADDR_W-1:0] ADDR_STATUS = 8'h06;
  localparam logic [CSR_ADDR_W-1:0] ADDR_CYCLES = 8'h08;
  localparam logic [CSR_ADDR_W-1:0] ADDR_RETIRED = 8'h09;
  localparam logic [CSR_ADDR_W-1:0] ADDR_REPLAYS = 8'h0a;
  localparam logic [CSR_ADDR_W-1:0] ADDR_DMA_WORDS = 8'h0b;
  localparam logic [3:0] PAGE_PC = 4'h1;
  localparam logic [3:0] PAGE_CAUSE = 4'h2;

  logic [31:0] cycles;
  logic [31:0] retired_count;
  logic [31:0] replay_count;
  logic [31:0] dma_words;
  logic [3:0] thread_index;
  logic [PC_W-3:0] indexed_pc;
  logic [2:0] indexed_cause;
  logic [31:0] read_data;
  logic mapped;

  // per-thread PC and cause, zero above THREADS
  assign thread_index = csr_req_addr[3:0];

  always_comb begin
    indexed_pc = '0;
    indexed_cause = '0;
    for (int t = 0; t < THREADS; t++) begin
      if (thread_index == 4'(t)) begin
        indexed_pc = thread_pc[t];
        indexed_cause = thread_cause[t];
      end
    end
  end

  // read mux
  always_comb begin
    read_data = '0;
    mapped = 1'b1;
    case (csr_req_addr)
      ADDR_ID: read_data = {16'h5d50, 8'(THREADS), 5'd0, dpu_id};
      ADDR_RUN: read_data = 32'(running);
      ADDR_START: read_data = '0;
      ADDR_STOP: read_data = '0;
      ADDR_DMA_WAIT: read_data = 32'(dma_wait);
      ADDR_ERROR: read_data = 32'(error);
      ADDR_STATUS: read_data = {29'b0, host_busy, dma_busy, idle};
      ADDR_CYCLES: read_data = cycles;
      ADDR_RETIRED: read_data = retired_count;
      ADDR_REPLAYS: read_data = replay_count;
      ADDR_DMA_WORDS: read_data = dma_words;
      default: begin
        if (csr_req_addr[7:4] == PAGE_PC) begin
          read_data = 32'({indexed_pc, 2'b00});
        end else if (csr_req_addr[7:4] == PAGE_CAUSE) begin
          read_data = 32'(indexed_cause);
        end else begin
          mapped = 1'b0;
        end
      end
    endcase
  end

  // answer, one cycle after the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      csr_rsp_valid <= 1'b0;
      csr_rsp_rdata <= '0;
      csr_rsp_unmapped <= 1'b0;
    end else begin
      csr_rsp_valid <= csr_req_valid;
      csr_rsp_rdata <= csr_req_valid && !csr_req_write && mapped ? read_data : '0;
      csr_rsp_unmapped <= csr_req_valid && !mapped;
    end
  end

  // writes to the dispatcher
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_mask <= '0;
      stop_mask <= '0;
      pc_write_valid <= 1'b0;
      pc_write_thread <= '0;
      pc_write_value <= '0;
    end else begin
      start_mask <= csr_req_valid && csr_req_write && csr_req_addr == ADDR_START ? csr_req_wdata[THREADS-1:0] : '0;
      stop_mask <= csr_req_valid && csr_req_write && csr_req_addr == ADDR_STOP ? csr_req_wdata[THREADS-1:0] : '0;
      pc_write_valid <= csr_req_valid && csr_req_write && csr_req_addr[7:4] == PAGE_PC;
      pc_write_thread <= TID_W'(thread_index);
      pc_write_value <= csr_req_wdata[PC_W-1:2];
    end
  end

  // counters, wrapping
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycles <= '0;
      retired_count <= '0;
      replay_count <= '0;
      dma_words <= '0;
    end else begin
      if (|running) begin
        cycles <= cycles + 1'b1;
      end
      if (retired) begin
        retired_count <= retired_count + 1'b1;
      end
      if (replayed_fetch || replayed_memory) begin
        replay_count <= replay_count + 32'(replayed_fetch) + 32'(replayed_memory);
      end
      if (dma_words_inc) begin
        dma_words <= dma_words + 1'b1;
      end
    end
  end

endmodule
