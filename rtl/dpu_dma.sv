// DMA engine between the working memory and the DRAM bank port. Every thread
// owns one descriptor slot, and the engine serves one descriptor at a time in
// round-robin order, cutting it into DRAM commands of at most 128 words.
// Two 128-bit words are buffered between the memory and the port in each
// direction, so that a bank cycle lost to a store is made up in the next one.
// When the engine is idle, a new descriptor bypasses its slot and its first
// command goes out in the next cycle.
module dpu_dma
  import dpu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Descriptor start and completion
  input  logic                   dma_start_valid,
  input  logic [TID_W-1:0]       dma_start_thread,
  input  logic [31:0]            dma_start_dram_addr,
  input  logic [31:0]            dma_start_ctrl,
  output logic                   dma_done_valid,
  output logic [TID_W-1:0]       dma_done_thread,
  output logic                   dma_busy,
  output logic                   dma_words_inc,

  // Working memory
  output logic                   dma_wm_req,
  output logic                   dma_wm_write,
  output logic [WMEM_WORD_W-1:0] dma_wm_addr,
  output logic [127:0]           dma_wm_wdata,
  input  logic                   dma_wm_grant,
  input  logic                   dma_wm_rvalid,
  input  logic [127:0]           dma_wm_rdata,

  // DRAM bank port
  output logic                   dram_cmd_valid,
  input  logic                   dram_cmd_ready,
  output logic                   dram_cmd_write,
  output logic [DRAM_ADDR_W-1:0] dram_cmd_addr,
  output logic [DRAM_LEN_W-1:0]  dram_cmd_len,
  output logic                   dram_wr_valid,
  input  logic                   dram_wr_ready,
  output logic [DRAM_DATA_W-1:0] dram_wr_data,
  output logic                   dram_wr_last,
  input  logic                   dram_rd_valid,
  output logic                   dram_rd_ready,
  input  logic [DRAM_DATA_W-1:0] dram_rd_data,
  input  logic                   dram_rd_last
);

  localparam int DRAM_WORD_W = DRAM_ADDR_W - 1;
  localparam int CMD_WORDS_W = 8;

  // Beats minus one for a command of min(words, 128) words
  function automatic logic [DRAM_LEN_W-1:0] command_length(input logic [DMA_LEN_W-1:0] words);
    if (|words[DMA_LEN_W-1:7]) begin
      return '1;
    end
    return {words[6:0] - 7'd1, 1'b1};
  endfunction

  // Descriptor slots
  logic [THREADS-1:0]     pending;
  logic [DRAM_WORD_W-1:0] slot_dram [THREADS];
  logic [WMEM_WORD_W-1:0] slot_word [THREADS];
  logic [DMA_LEN_W-1:0]   slot_length [THREADS];
  logic [THREADS-1:0]     slot_to_dram;
  logic                   pick_valid;
  logic [TID_W-1:0]       pick_thread;
  logic [TID_W-1:0]       last_thread;

  // Active descriptor
  logic                   active;
  logic                   to_dram;
  logic [TID_W-1:0]       active_thread;

  // Command side
  logic                   cmd_valid;
  logic                   cmd_write;
  logic [DRAM_ADDR_W-1:0] cmd_addr;
  logic [DRAM_LEN_W-1:0]  cmd_len;
  logic [DMA_LEN_W-1:0]   cmd_words_left;
  logic                   cmd_busy;
  logic [CMD_WORDS_W-1:0] send_words;

  // Memory side and the two-word buffer
  logic                   wm_req;
  logic                   wm_write;
  logic [WMEM_WORD_W-1:0] wm_addr;
  logic [DMA_LEN_W-1:0]   wm_words_left;
  logic [1:0]             buffer_count;
  logic [127:0]           buffer_word [2];
  logic                   buffer_read;
  logic                   buffer_write;
  logic [127:0]           buffer_head;
  logic                   head_low_sent;
  logic                   low_valid;
  logic [63:0]            low_half;

  // Port registers
  logic                   rd_ready;
  logic                   wr_valid;
  logic                   wr_last;
  logic                   wr_high;
  logic [63:0]            wr_data;

  // Load a descriptor
  logic                   load_direct;
  logic                   load_slot;
  logic                   load;
  logic [DRAM_WORD_W-1:0] load_dram;
  logic [WMEM_WORD_W-1:0] load_word;
  logic [DMA_LEN_W-1:0]   load_length;
  logic                   load_to_dram;
  logic [TID_W-1:0]       load_thread;

  assign load_direct = dma_start_valid & ~active & ~(|pending);
  assign load_slot = ~active & pick_valid;
  assign load = load_direct | load_slot;

  always_comb begin
    if (load_direct) begin
      load_dram = dma_start_dram_addr[31:4];
      load_word = dma_start_ctrl[10:0];
      load_length = dma_start_ctrl[22:11];
      load_to_dram = dma_start_ctrl[31];
      load_thread = dma_start_thread;
    end else begin
      load_dram = slot_dram[pick_thread];
      load_word = slot_word[pick_thread];
      load_length = slot_length[pick_thread];
      load_to_dram = slot_to_dram[pick_thread];
      load_thread = pick_thread;
    end
  end

  // Slot bookkeeping
  logic [THREADS-1:0] start_mask;
  logic [THREADS-1:0] load_mask;
  logic [THREADS-1:0] pending_next;

  always_comb begin
    start_mask = '0;
    load_mask = '0;
    if (dma_start_valid && !load_direct) begin
      start_mask[dma_start_thread] = 1'b1;
    end
    if (load_slot) begin
      load_mask[pick_thread] = 1'b1;
    end
  end

  assign pending_next = (pending & ~load_mask) | start_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int t = 0; t < THREADS; t++) begin
        slot_dram[t] <= '0;
        slot_word[t] <= '0;
        slot_length[t] <= '0;
      end
      slot_to_dram <= '0;
    end else if (dma_start_valid && !load_direct) begin
      slot_dram[dma_start_thread] <= dma_start_dram_addr[31:4];
      slot_word[dma_start_thread] <= dma_start_ctrl[10:0];
      slot_length[dma_start_thread] <= dma_start_ctrl[22:11];
      slot_to_dram[dma_start_thread] <= dma_start_ctrl[31];
    end
  end

  // Round-robin pick
  // The pick is a register behind the pending set, one cycle late. A slot is
  // loaded only when pick_valid says the pick covers the current set, and
  // the stale pick in the cycle after a load is never used, because the
  // engine is busy then.
  logic [TID_W-1:0] pick_low;
  logic [TID_W-1:0] pick_high;
  logic             pick_high_found;

  always_comb begin
    pick_low = '0;
    pick_high = '0;
    pick_high_found = 1'b0;
    for (int t = THREADS - 1; t >= 0; t--) begin
      if (pending[t]) begin
        pick_low = TID_W'(t);
      end
      if (pending[t] && TID_W'(t) > last_thread) begin
        pick_high = TID_W'(t);
        pick_high_found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      pick_valid <= 1'b0;
      pick_thread <= '0;
      last_thread <= '0;
    end else begin
      pending <= pending_next;
      pick_valid <= |pending;
      pick_thread <= pick_high_found ? pick_high : pick_low;
      if (load) begin
        last_thread <= load_thread;
      end
    end
  end

  // Handshakes this cycle
  logic                   cmd_accept;
  logic                   granted;
  logic                   beat_taken;
  logic                   beat_high;
  logic                   wr_taken;
  logic                   cmd_done;
  logic                   transfer_done;
  logic [CMD_WORDS_W-1:0] cmd_words;
  logic                   out_free;
  logic                   can_send;
  logic                   wr_low_load;
  logic                   wr_high_load;
  logic                   wr_bypass_load;

  assign cmd_accept = cmd_valid & dram_cmd_ready;
  assign granted = wm_req & dma_wm_grant;
  assign beat_taken = dram_rd_valid & rd_ready;
  assign beat_high = beat_taken & low_valid;
  assign wr_taken = wr_valid & dram_wr_ready;
  assign cmd_done = to_dram ? wr_taken & wr_last : beat_taken & dram_rd_last;
  assign cmd_words = (|cmd_words_left[DMA_LEN_W-1:7]) ? CMD_WORDS_W'(128) : {1'b0, cmd_words_left[6:0]};

  // The last word of a read transfer is done when it is written, that of a
  // write transfer when its last beat is taken.
  always_comb begin
    if (to_dram) begin
      transfer_done = wr_taken & wr_last & (cmd_words_left == '0);
    end else begin
      transfer_done = granted & (wm_words_left == DMA_LEN_W'(1));
    end
  end

  // Active descriptor and completion
  logic active_next;

  assign active_next = load | (active & ~transfer_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      to_dram <= 1'b0;
      active_thread <= '0;
      dma_done_valid <= 1'b0;
      dma_done_thread <= '0;
      dma_busy <= 1'b0;
      dma_words_inc <= 1'b0;
    end else begin
      active <= active_next;
      if (load) begin
        to_dram <= load_to_dram;
        active_thread <= load_thread;
      end
      dma_done_valid <= transfer_done;
      dma_done_thread <= active_thread;
      // Busy also covers the cycle of the done pulse, so that a gated clock
      // still has the edge that ends it.
      dma_busy <= active_next | (|pending_next) | transfer_done;
      dma_words_inc <= to_dram ? wr_taken & wr_high : granted;
    end
  end

  // DRAM commands
  // The next address and the words left are updated in the cycle after a
  // command is taken, which keeps dram_cmd_ready off the adders. Nothing
  // reads them in that cycle. The next address itself comes from a register,
  // so that the step is a plain load.
  logic                   cmd_busy_next;
  logic                   cmd_taken;
  logic [DRAM_ADDR_W-9:0] cmd_page_next;

  assign cmd_busy_next = (cmd_busy & ~cmd_done) | cmd_accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      cmd_busy <= 1'b0;
      cmd_taken <= 1'b0;
    end else begin
      cmd_busy <= cmd_busy_next;
      cmd_taken <= cmd_accept;
      if (load || (cmd_done && cmd_words_left != '0)) begin
        cmd_valid <= 1'b1;
      end else if (dram_cmd_ready) begin
        cmd_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_write <= 1'b0;
      cmd_addr <= '0;
      cmd_len <= '0;
      cmd_words_left <= '0;
    end else if (load) begin
      cmd_write <= load_to_dram;
      cmd_addr <= {load_dram, 1'b0};
      cmd_len <= command_length(load_length);
      cmd_words_left <= load_length;
    end else if (cmd_taken) begin
      cmd_addr[DRAM_ADDR_W-1:8] <= cmd_page_next;
      cmd_words_left <= cmd_words_left - DMA_LEN_W'(cmd_words);
    end else if (cmd_done) begin
      cmd_len <= command_length(cmd_words_left);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_page_next <= '0;
    end else begin
      cmd_page_next <= cmd_addr[DRAM_ADDR_W-1:8] + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_words <= '0;
    end else if (cmd_accept && cmd_write) begin
      send_words <= cmd_words;
    end else if (wr_high_load) begin
      send_words <= send_words - 1'b1;
    end
  end

  // Write beats
  // A beat leaves the buffer head, or comes straight from the memory read
  // data when the buffer is empty, which saves a cycle on the first beat.
  assign out_free = ~wr_valid | dram_wr_ready;
  assign can_send = to_dram & (send_words != '0) & out_free;
  assign wr_low_load = can_send & (buffer_count != 2'd0) & ~head_low_sent;
  assign wr_high_load = can_send & (buffer_count != 2'd0) & head_low_sent;
  assign wr_bypass_load = can_send & (buffer_count == 2'd0) & dma_wm_rvalid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      wr_last <= 1'b0;
      wr_high <= 1'b0;
      wr_data <= '0;
    end else begin
      if (wr_low_load || wr_high_load || wr_bypass_load) begin
        wr_valid <= 1'b1;
        wr_last <= wr_high_load & (send_words == CMD_WORDS_W'(1));
        wr_high <= wr_high_load;
      end else if (dram_wr_ready) begin
        wr_valid <= 1'b0;
      end
      if (wr_low_load) begin
        wr_data <= buffer_head[63:0];
      end else if (wr_high_load) begin
        wr_data <= buffer_head[127:64];
      end else if (wr_bypass_load) begin
        wr_data <= dma_wm_rdata[63:0];
      end
    end
  end

  // Read beats
  // Even beats wait in low_half; each odd beat completes a word.
  logic low_valid_next;

  assign low_valid_next = low_valid ^ beat_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_valid <= 1'b0;
      low_half <= '0;
    end else begin
      low_valid <= low_valid_next;
      if (beat_taken && !low_valid) begin
        low_half <= dram_rd_data;
      end
    end
  end

  // Two-word buffer
  // Words stay where they were written and two pointers select the head, so
  // the late grant and port handshakes move a pointer instead of 128 bits.
  logic         push;
  logic         pop;
  logic [127:0] push_word;
  logic [1:0]   buffer_count_next;

  // A slot is freed when its high half is loaded into the beat register, not
  // when that beat is accepted. With the bypass, this keeps one lost bank
  // cycle on a read from stalling the write beats.
  assign push = to_dram ? dma_wm_rvalid : beat_high;
  assign pop = to_dram ? wr_high_load : granted;
  assign push_word = to_dram ? dma_wm_rdata : {dram_rd_data, low_half};
  assign buffer_count_next = buffer_count - {1'b0, pop} + {1'b0, push};
  assign buffer_head = buffer_word[buffer_read];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_count <= '0;
      buffer_word[0] <= '0;
      buffer_word[1] <= '0;
      buffer_read <= 1'b0;
      buffer_write <= 1'b0;
      head_low_sent <= 1'b0;
    end else begin
      buffer_count <= buffer_count_next;
      if (push) begin
        buffer_word[buffer_write] <= push_word;
        buffer_write <= ~buffer_write;
      end
      if (pop) begin
        buffer_read <= ~buffer_read;
      end
      if (wr_high_load) begin
        head_low_sent <= 1'b0;
      end else if (wr_low_load || wr_bypass_load) begin
        head_low_sent <= 1'b1;
      end
    end
  end

  // Working memory requests
  // A read is asked for only while the buffer, the read in flight and the
  // new one fit in two words. The grant arrives late in the cycle, so it
  // only selects between values that come straight from registers.
  logic                   to_dram_next;
  logic [DMA_LEN_W-1:0]   wm_words_left_next;
  logic [DMA_LEN_W-1:0]   wm_words_less;
  logic                   wm_words_remain;
  logic                   wm_req_next;
  logic [2:0]             read_room;

  assign wm_words_less = wm_words_left - 1'b1;
  assign to_dram_next = load ? load_to_dram : to_dram;
  assign read_room = {1'b0, buffer_count_next} + {2'b00, granted};

  always_comb begin
    if (load) begin
      wm_words_left_next = load_length;
      wm_words_remain = 1'b1;
    end else if (granted) begin
      wm_words_left_next = wm_words_less;
      wm_words_remain = |wm_words_left[DMA_LEN_W-1:1];
    end else begin
      wm_words_left_next = wm_words_left;
      wm_words_remain = |wm_words_left;
    end
  end

  always_comb begin
    if (!active_next) begin
      wm_req_next = 1'b0;
    end else if (to_dram_next) begin
      wm_req_next = (wm_req & ~dma_wm_grant) | (wm_words_remain & (read_room < 3'd2));
    end else begin
      wm_req_next = buffer_count_next != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wm_req <= 1'b0;
      wm_write <= 1'b0;
      wm_addr <= '0;
      wm_words_left <= '0;
    end else begin
      wm_req <= wm_req_next;
      wm_words_left <= wm_words_left_next;
      if (load) begin
        wm_write <= ~load_to_dram;
        wm_addr <= load_word;
      end else if (granted) begin
        wm_addr <= wm_addr + 1'b1;
      end
    end
  end

  // Read beat flow control
  // Ready is registered, so an odd beat is let in only when the buffer has
  // room for its word even if the pending write is not granted.
  logic rd_ready_next;

  assign rd_ready_next = cmd_busy_next & ~to_dram_next & ~(low_valid_next & (buffer_count_next == 2'd2));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_ready <= 1'b0;
    end else begin
      rd_ready <= rd_ready_next;
    end
  end

  // Outputs
  assign dram_cmd_valid = cmd_valid;
  assign dram_cmd_write = cmd_write;
  assign dram_cmd_addr = cmd_addr;
  assign dram_cmd_len = cmd_len;
  assign dram_wr_valid = wr_valid;
  assign dram_wr_data = wr_data;
  assign dram_wr_last = wr_last;
  assign dram_rd_ready = rd_ready;
  assign dma_wm_req = wm_req;
  assign dma_wm_write = wm_write;
  assign dma_wm_addr = wm_addr;
  assign dma_wm_wdata = buffer_head;

  // Fields that the engine ignores
  logic unused_fields;

  assign unused_fields = ^{dma_start_dram_addr[3:0], dma_start_ctrl[30:23]};

endmodule
