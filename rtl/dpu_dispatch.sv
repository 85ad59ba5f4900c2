// Thread dispatcher and pick stage (PK).
// Each thread has a PC, a run bit, a DMA wait bit, a pending ring stop, a lost-to-host mark, its
// error cause and a countdown that keeps it out of the pick for ten cycles after it was picked.
// Every cycle one eligible thread is picked round robin, starting above the last pick, and its
// thread number, PC and mark are registered for F1. MA writes back the next PC and the thread's
// new state at the end of cycle t + 6, well before the thread is eligible again at t + 11.
module dpu_dispatch
  import dpu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // pick, registered
  output logic pick_valid,
  output logic [TID_W-1:0] pick_thread,
  output logic [PC_W-1:2] pick_pc,
  output logic pick_marked,

  // write-back from MA
  input  logic [TID_W-1:0] update_thread,
  input  logic update_write_pc,
  input  logic [PC_W-1:2] update_pc,
  input  logic update_stop,
  input  cause_t update_cause,
  input  logic update_sleep,
  input  logic update_mark,
  input  logic update_unmark,

  // DMA completion
  input  logic dma_done_valid,
  input  logic [TID_W-1:0] dma_done_thread,

  // ring registers
  input  logic [THREADS-1:0] start_mask,
  input  logic [THREADS-1:0] stop_mask,
  input  logic pc_write_valid,
  input  logic [TID_W-1:0] pc_write_thread,
  input  logic [PC_W-1:2] pc_write_value,
  output logic [THREADS-1:0] running,
  output logic [THREADS-1:0] dma_wait,
  output logic [THREADS-1:0] error,
  output logic [THREADS-1:0][PC_W-3:0] thread_pc,
  output logic [THREADS-1:0][2:0] thread_cause
);

  localparam int COUNT_W = $clog2(REISSUE_CYCLES);

  logic [THREADS-1:0][COUNT_W-1:0] countdown;
  logic [THREADS-1:0] stop_pending;
  logic [THREADS-1:0] marked;
  logic [THREADS-1:0] count_zero;
  logic [THREADS-1:0] eligible;
  logic [THREADS-1:0] stop_now;
  logic [THREADS-1:0] upper_mask;
  logic [THREADS-1:0] upper_eligible;
  logic [THREADS-1:0] woken;
  logic [THREADS-1:0] woken_eligible;
  logic [THREADS-1:0] rotation_onehot;
  logic [THREADS-1:0] pick_onehot;
  logic [THREADS-1:0] pick_above;
  logic pick_any;
  logic [TID_W-1:0] pick_thread_next;
  logic [PC_W-3:0] pick_pc_next;
  logic pick_marked_next;
  logic [THREADS-1:0] update_hit;
  logic [THREADS-1:0] done_hit;
  logic [THREADS-1:0] pc_write_hit;
  logic [THREADS-1:0] stopping;

  // Bits at and below the lowest request are 0, bits above it are 1
  function automatic logic [THREADS-1:0] above_lowest(input logic [THREADS-1:0] requests);
    logic [THREADS-1:0] above;
    above = requests << 1;
    for (int shift = 1; shift < THREADS; shift = shift * 2) begin
      above = above | (above << shift);
    end
    return above;
  endfunction

  // eligibility
  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      count_zero[t] = countdown[t] == '0;
    end
  end

  assign eligible = running & ~dma_wait & ~stop_pending & count_zero;
  assign stop_now = running & ~dma_wait & stop_pending & count_zero;

  // round robin pick
  assign upper_eligible = eligible & upper_mask;
  assign pick_any = |eligible;

  always_comb begin
    if (|upper_eligible) begin
      rotation_onehot = upper_eligible & ~above_lowest(upper_eligible);
    end else begin
      rotation_onehot = eligible & ~above_lowest(eligible);
    end
  end

  assign pick_above = above_lowest(rotation_onehot);

  // A thread that its DMA has just woken goes ahead of the rotation. With more than eleven threads
  // ready the rotation alone can hold it back for up to THREADS - 1 cycles, which would break the
  // 270-cycle bound of a 2 KB transfer. The rotation keeps its place meanwhile.
  assign woken_eligible = woken & eligible;
  assign pick_onehot = |woken_eligible ? woken_eligible & ~above_lowest(woken_eligible) : rotation_onehot;

  // picked thread's number, PC and mark
  always_comb begin
    pick_thread_next = '0;
    pick_pc_next = '0;
    pick_marked_next = 1'b0;
    for (int t = 0; t < THREADS; t++) begin
      pick_thread_next = pick_thread_next | ({TID_W{pick_onehot[t]}} & TID_W'(t));
      pick_pc_next = pick_pc_next | ({(PC_W - 2){pick_onehot[t]}} & thread_pc[t]);
      pick_marked_next = pick_marked_next | (pick_onehot[t] & marked[t]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_thread <= '0;
      pick_pc <= '0;
      pick_marked <= 1'b0;
      upper_mask <= '0;
    end else begin
      pick_valid <= pick_any;
      pick_thread <= pick_thread_next;
      pick_pc <= pick_pc_next;
      pick_marked <= pick_marked_next;
      if (pick_any && !(|woken_eligible)) begin
        upper_mask <= pick_above;
      end
    end
  end

  // per-thread state
  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      update_hit[t] = update_thread == TID_W'(t);
      done_hit[t] = dma_done_valid && dma_done_thread == TID_W'(t);
      pc_write_hit[t] = pc_write_valid && pc_write_thread == TID_W'(t);
      stopping[t] = (update_stop && update_hit[t]) || stop_now[t];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      countdown <= '0;
      running <= '0;
      dma_wait <= '0;
      woken <= '0;
      stop_pending <= '0;
      marked <= '0;
      thread_pc <= '0;
      thread_cause <= '0;
    end else begin
      for (int t = 0; t < THREADS; t++) begin
        // reissue countdown
        if (pick_onehot[t]) begin
          countdown[t] <= COUNT_W'(REISSUE_CYCLES - 1);
        end else if (!count_zero[t]) begin
          countdown[t] <= countdown[t] - 1'b1;
        end

        // run bit and cause
        if (stopping[t]) begin
          running[t] <= 1'b0;
        end else if (start_mask[t]) begin
          running[t] <= 1'b1;
        end

        if (update_stop && update_hit[t]) begin
          thread_cause[t] <= update_cause;
        end else if (stop_now[t] || (start_mask[t] && !running[t])) begin
          thread_cause[t] <= CAUSE_NONE;
        end

        // a ring stop waits for the thread's next pick
        if (!running[t] || stopping[t]) begin
          stop_pending[t] <= 1'b0;
        end else if (stop_mask[t]) begin
          stop_pending[t] <= 1'b1;
        end

        // DMA sleep
        if (update_sleep && update_hit[t]) begin
          dma_wait[t] <= 1'b1;
        end else if (done_hit[t]) begin
          dma_wait[t] <= 1'b0;
        end

        if (pick_onehot[t] || !running[t]) begin
          woken[t] <= 1'b0;
        end else if (done_hit[t]) begin
          woken[t] <= 1'b1;
        end

        // lost-to-host mark
        if (stopping[t] || (update_unmark && update_hit[t])) begin
          marked[t] <= 1'b0;
        end else if (update_mark && update_hit[t]) begin
          marked[t] <= 1'b1;
        end

        // PC, written by the ring only while stopped
        if (update_write_pc && update_hit[t]) begin
          thread_pc[t] <= update_pc;
        end else if (pc_write_hit[t] && !running[t]) begin
          thread_pc[t] <= pc_write_value;
        end
      end
    end
  end

  always_comb begin
    for (int t = 0; t < THREADS; t++) begin
      error[t] = thread_cause[t] != CAUSE_NONE;
    end
  end

endmodule
