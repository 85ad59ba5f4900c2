--- a/rtl/cluster_bist_seq.sv
+++ b/rtl/cluster_bist_seq.sv
@@ -296,12 +296,17 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       shift_delay <= '0;
-      chain <= '0;
     end else begin
       shift_delay <= {shift_delay[COMMAND_DELAY-2:0], bist_cmd_shift};
-      if (shift_delay[COMMAND_DELAY-1]) begin
-        chain <= {chain[CHAIN_LENGTH-2:0], bist_status_out};
-      end
+    end
+  end
+
+  // The chain has no reset. rst_n clears done, and the TAP takes the fail bits until its copy of done
+  // has fallen, so they must not move at that edge. A run writes all 96 bits in its shift phase, and
+  // until the first run the TAP reads them as 0 because done is clear.
+  always_ff @(posedge clk) begin
+    if (shift_delay[COMMAND_DELAY-1]) begin
+      chain <= {chain[CHAIN_LENGTH-2:0], bist_status_out};
     end
   end
 
--- a/rtl/cluster_ring_master.sv
+++ b/rtl/cluster_ring_master.sv
@@ -54,8 +54,10 @@
   logic        request_fire;
   logic        response_fire;
 
+  // The hold-off synchronizer resets to the held-off value, so that after ring_rst_n the port stays
+  // closed until the synchronizer has taken hold_off. A reset during a BIST run cannot open it.
   sync_bit #(
-    .RESET_VALUE(1'b0)
+    .RESET_VALUE(1'b1)
   ) u_hold_sync (
     .clk(ring_clk),
     .rst_n(ring_rst_n),
--- a/rtl/dpu.sv
+++ b/rtl/dpu.sv
@@ -83,6 +83,7 @@
   logic [TID_W-1:0] pick_thread;
   logic [PC_W-1:2] pick_pc;
   logic pick_marked;
+  logic pick_urgent;
 
   // F2 to DE
   logic ir_valid;
@@ -90,6 +91,7 @@
   logic [TID_W-1:0] ir_thread;
   logic [PC_W-1:2] ir_pc;
   logic ir_marked;
+  logic ir_urgent;
   logic fetch_replay;
 
   // DE to RR
@@ -100,6 +102,7 @@
   logic [TID_W-1:0] rr_thread;
   logic [PC_W-1:2] rr_pc;
   logic rr_marked;
+  logic rr_urgent;
   logic rr_rs1_zero;
   logic rr_rs1_high;
   logic rr_rs2_zero;
@@ -126,6 +129,7 @@
   logic ma_valid;
   logic [TID_W-1:0] ma_thread;
   logic ma_marked;
+  logic ma_urgent;
   logic [PC_W-1:2] ma_pc;
   logic [PC_W-1:2] ma_next_pc;
   logic ma_fault;
@@ -145,6 +149,7 @@
   logic ma_rd_write;
   logic [3:0] ma_rd;
   logic [31:0] ma_result;
+  logic [WMEM_BANKS-1:0] ex_marked_bank;
 
   // core port of the working memory
   logic core_req;
@@ -155,8 +160,12 @@
   logic [31:0] core_wdata;
   logic [3:0] core_wmask;
   logic core_marked;
+  logic core_urgent;
   logic core_grant;
   logic core_lost_to_host;
+  logic core_lost_to_marked_host;
+  logic core_lost_to_write;
+  logic core_refused;
   logic [31:0] core_rdata;
   logic wmem_busy;
 
@@ -168,6 +177,7 @@
   cause_t update_cause;
   logic update_sleep;
   logic update_mark;
+  logic update_urgent;
   logic update_unmark;
   logic retired;
   logic replayed;
@@ -326,6 +336,7 @@
     .pick_thread(pick_thread),
     .pick_pc(pick_pc),
     .pick_marked(pick_marked),
+    .pick_urgent(pick_urgent),
     .update_thread(update_thread),
     .update_write_pc(update_write_pc),
     .update_pc(update_pc),
@@ -333,6 +344,7 @@
     .update_cause(update_cause),
     .update_sleep(update_sleep),
     .update_mark(update_mark),
+    .update_urgent(update_urgent),
     .update_unmark(update_unmark),
     .dma_done_valid(dma_done_valid),
     .dma_done_thread(dma_done_thread),
@@ -356,6 +368,7 @@
     .pick_thread(pick_thread),
     .pick_pc(pick_pc),
     .pick_marked(pick_marked),
+    .pick_urgent(pick_urgent),
     .imem_wr_valid(imem_wr_valid),
     .imem_wr_addr(imem_wr_addr),
     .imem_wr_data(imem_wr_data),
@@ -364,6 +377,7 @@
     .ir_thread(ir_thread),
     .ir_pc(ir_pc),
     .ir_marked(ir_marked),
+    .ir_urgent(ir_urgent),
     .fetch_replay(fetch_replay),
     .bist_sel(bist_sel),
     .bist_ce(bist_ce),
@@ -382,6 +396,7 @@
     .ir_thread(ir_thread),
     .ir_pc(ir_pc),
     .ir_marked(ir_marked),
+    .ir_urgent(ir_urgent),
     .rf_read_enable(rf_read_enable),
     .rf_read_addr1(rf_read_addr1),
     .rf_read_addr2(rf_read_addr2),
@@ -389,6 +404,7 @@
     .rr_thread(rr_thread),
     .rr_pc(rr_pc),
     .rr_marked(rr_marked),
+    .rr_urgent(rr_urgent),
     .rr_rs1_zero(rr_rs1_zero),
     .rr_rs1_high(rr_rs1_high),
     .rr_rs2_zero(rr_rs2_zero),
@@ -442,6 +458,7 @@
     .rr_thread(rr_thread),
     .rr_pc(rr_pc),
     .rr_marked(rr_marked),
+    .rr_urgent(rr_urgent),
     .rr_rd(rr_rd),
     .rr_rd_write(rr_rd_write),
     .rr_imm(rr_imm),
@@ -462,6 +479,7 @@
     .ma_valid(ma_valid),
     .ma_thread(ma_thread),
     .ma_marked(ma_marked),
+    .ma_urgent(ma_urgent),
     .ma_pc(ma_pc),
     .ma_next_pc(ma_next_pc),
     .ma_fault(ma_fault),
@@ -481,6 +499,7 @@
     .ma_rd_write(ma_rd_write),
     .ma_rd(ma_rd),
     .ma_result(ma_result),
+    .ex_marked_bank(ex_marked_bank),
     .dma_start_valid(dma_start_valid),
     .dma_start_thread(dma_start_thread),
     .dma_start_dram_addr(dma_start_dram_addr),
@@ -493,6 +512,7 @@
     .ma_valid(ma_valid),
     .ma_thread(ma_thread),
     .ma_marked(ma_marked),
+    .ma_urgent(ma_urgent),
     .ma_pc(ma_pc),
     .ma_next_pc(ma_next_pc),
     .ma_fault(ma_fault),
@@ -520,8 +540,12 @@
     .core_wdata(core_wdata),
     .core_wmask(core_wmask),
     .core_marked(core_marked),
+    .core_urgent(core_urgent),
     .core_grant(core_grant),
     .core_lost_to_host(core_lost_to_host),
+    .core_lost_to_marked_host(core_lost_to_marked_host),
+    .core_lost_to_write(core_lost_to_write),
+    .core_refused(core_refused),
     .core_rdata(core_rdata),
     .update_thread(update_thread),
     .update_write_pc(update_write_pc),
@@ -530,6 +554,7 @@
     .update_cause(update_cause),
     .update_sleep(update_sleep),
     .update_mark(update_mark),
+    .update_urgent(update_urgent),
     .update_unmark(update_unmark),
     .retired(retired),
     .replayed(replayed),
@@ -551,8 +576,13 @@
     .core_wdata(core_wdata),
     .core_wmask(core_wmask),
     .core_marked(core_marked),
+    .core_urgent(core_urgent),
+    .ex_marked_bank(ex_marked_bank),
     .core_grant(core_grant),
     .core_lost_to_host(core_lost_to_host),
+    .core_lost_to_marked_host(core_lost_to_marked_host),
+    .core_lost_to_write(core_lost_to_write),
+    .core_refused(core_refused),
     .core_rdata(core_rdata),
     .dma_wm_req(dma_wm_req),
     .dma_wm_write(dma_wm_write),
--- a/rtl/dpu_decode.sv
+++ b/rtl/dpu_decode.sv
@@ -16,6 +16,7 @@
   input  logic [TID_W-1:0] ir_thread,
   input  logic [PC_W-1:2] ir_pc,
   input  logic ir_marked,
+  input  logic ir_urgent,
 
   // register file read port addresses
   output logic rf_read_enable,
@@ -27,6 +28,7 @@
   output logic [TID_W-1:0] rr_thread,
   output logic [PC_W-1:2] rr_pc,
   output logic rr_marked,
+  output logic rr_urgent,
   output logic rr_rs1_zero,
   output logic rr_rs1_high,
   output logic rr_rs2_zero,
@@ -224,6 +226,7 @@
       rr_thread <= '0;
       rr_pc <= '0;
       rr_marked <= 1'b0;
+      rr_urgent <= 1'b0;
       rr_rs1_zero <= 1'b0;
       rr_rs1_high <= 1'b0;
       rr_rs2_zero <= 1'b0;
@@ -248,6 +251,7 @@
       rr_thread <= ir_thread;
       rr_pc <= ir_pc;
       rr_marked <= ir_marked;
+      rr_urgent <= ir_urgent;
       rr_rs1_zero <= rs1_forced_zero || rs1 == 5'd0;
       rr_rs1_high <= rs1[0];
       rr_rs2_zero <= rs2 == 5'd0;
--- a/rtl/dpu_dispatch.sv
+++ b/rtl/dpu_dispatch.sv
@@ -1,9 +1,11 @@
 // Thread dispatcher and pick stage (PK).
-// Each thread has a PC, a run bit, a DMA wait bit, a pending ring stop, a lost-to-host mark, its
-// error cause and a countdown that keeps it out of the pick for ten cycles after it was picked.
+// Each thread has a PC, a run bit, a DMA wait bit, a pending ring stop, a mark for an access that
+// lost to the host or to a store's write, an urgent bit for an access that lost to a marked host
+// request, its error cause and a countdown that keeps it out of the pick for ten cycles after it
+// was picked.
 // Every cycle one eligible thread is picked round robin, starting above the last pick, and its
-// thread number, PC and mark are registered for F1. MA writes back the next PC and the thread's
-// new state at the end of cycle t + 6, well before the thread is eligible again at t + 11.
+// thread number, PC, mark and urgent bit are registered for F1. MA writes back the next PC and the
+// thread's new state at the end of cycle t + 6, well before the thread is eligible again at t + 11.
 module dpu_dispatch
   import dpu_pkg::*;
 (
@@ -15,6 +17,7 @@
   output logic [TID_W-1:0] pick_thread,
   output logic [PC_W-1:2] pick_pc,
   output logic pick_marked,
+  output logic pick_urgent,
 
   // write-back from MA
   input  logic [TID_W-1:0] update_thread,
@@ -24,6 +27,7 @@
   input  cause_t update_cause,
   input  logic update_sleep,
   input  logic update_mark,
+  input  logic update_urgent,
   input  logic update_unmark,
 
   // DMA completion
@@ -48,6 +52,7 @@
   logic [THREADS-1:0][COUNT_W-1:0] countdown;
   logic [THREADS-1:0] stop_pending;
   logic [THREADS-1:0] marked;
+  logic [THREADS-1:0] urgent;
   logic [THREADS-1:0] count_zero;
   logic [THREADS-1:0] eligible;
   logic [THREADS-1:0] stop_now;
@@ -62,6 +67,7 @@
   logic [TID_W-1:0] pick_thread_next;
   logic [PC_W-3:0] pick_pc_next;
   logic pick_marked_next;
+  logic pick_urgent_next;
   logic [THREADS-1:0] update_hit;
   logic [THREADS-1:0] done_hit;
   logic [THREADS-1:0] pc_write_hit;
@@ -107,15 +113,17 @@
   assign woken_eligible = woken & eligible;
   assign pick_onehot = |woken_eligible ? woken_eligible & ~above_lowest(woken_eligible) : rotation_onehot;
 
-  // picked thread's number, PC and mark
+  // picked thread's number, PC, mark and urgent bit
   always_comb begin
     pick_thread_next = '0;
     pick_pc_next = '0;
     pick_marked_next = 1'b0;
+    pick_urgent_next = 1'b0;
     for (int t = 0; t < THREADS; t++) begin
       pick_thread_next = pick_thread_next | ({TID_W{pick_onehot[t]}} & TID_W'(t));
       pick_pc_next = pick_pc_next | ({(PC_W - 2){pick_onehot[t]}} & thread_pc[t]);
       pick_marked_next = pick_marked_next | (pick_onehot[t] & marked[t]);
+      pick_urgent_next = pick_urgent_next | (pick_onehot[t] & urgent[t]);
     end
   end
 
@@ -125,12 +133,14 @@
       pick_thread <= '0;
       pick_pc <= '0;
       pick_marked <= 1'b0;
+      pick_urgent <= 1'b0;
       upper_mask <= '0;
     end else begin
       pick_valid <= pick_any;
       pick_thread <= pick_thread_next;
       pick_pc <= pick_pc_next;
       pick_marked <= pick_marked_next;
+      pick_urgent <= pick_urgent_next;
       if (pick_any && !(|woken_eligible)) begin
         upper_mask <= pick_above;
       end
@@ -155,6 +165,7 @@
       woken <= '0;
       stop_pending <= '0;
       marked <= '0;
+      urgent <= '0;
       thread_pc <= '0;
       thread_cause <= '0;
     end else begin
@@ -199,11 +210,17 @@
           woken[t] <= 1'b1;
         end
 
-        // lost-to-host mark
+        // mark and urgent bit of a lost access
         if (stopping[t] || (update_unmark && update_hit[t])) begin
           marked[t] <= 1'b0;
-        end else if (update_mark && update_hit[t]) begin
-          marked[t] <= 1'b1;
+          urgent[t] <= 1'b0;
+        end else begin
+          if (update_mark && update_hit[t]) begin
+            marked[t] <= 1'b1;
+          end
+          if (update_urgent && update_hit[t]) begin
+            urgent[t] <= 1'b1;
+          end
         end
 
         // PC, written by the ring only while stopped
--- a/rtl/dpu_execute.sv
+++ b/rtl/dpu_execute.sv
@@ -3,7 +3,8 @@
 // from the registered operands, and every fault is found here, so MA only arbitrates. A faulting
 // instruction leaves with its cause and no register or memory access, and MA writes back its own PC.
 // The working memory bank is decoded and registered here, so that MA arbitrates on registered
-// requests, and a good DMA descriptor of non-zero length is registered for the engine.
+// requests, and a good DMA descriptor of non-zero length is registered for the engine. The bank of a
+// marked load or store also goes to MA in its own cycle, where it refuses an unmarked store's read.
 module dpu_execute
   import dpu_pkg::*;
 (
@@ -15,6 +16,7 @@
   input  logic [TID_W-1:0] rr_thread,
   input  logic [PC_W-1:2] rr_pc,
   input  logic rr_marked,
+  input  logic rr_urgent,
   input  logic [3:0] rr_rd,
   input  logic rr_rd_write,
   input  logic [31:0] rr_imm,
@@ -39,6 +41,7 @@
   output logic ma_valid,
   output logic [TID_W-1:0] ma_thread,
   output logic ma_marked,
+  output logic ma_urgent,
   output logic [PC_W-1:2] ma_pc,
   output logic [PC_W-1:2] ma_next_pc,
   output logic ma_fault,
@@ -59,6 +62,9 @@
   output logic [3:0] ma_rd,
   output logic [31:0] ma_result,
 
+  // bank of a marked access, to MA in this cycle
+  output logic [WMEM_BANKS-1:0] ex_marked_bank,
+
   // DMA start
   output logic dma_start_valid,
   output logic [TID_W-1:0] dma_start_thread,
@@ -70,6 +76,7 @@
   logic [TID_W-1:0] ex_thread;
   logic [PC_W-1:2] ex_pc;
   logic ex_marked;
+  logic ex_urgent;
   logic [3:0] ex_rd;
   logic ex_rd_write;
   logic [31:0] ex_imm;
@@ -96,6 +103,7 @@
   logic [31:0] pc_byte;
   logic [31:0] pc_target;
   logic [31:0] address;
+  logic [6:0] low_address;
   logic [PC_W-1:2] pc_sequential;
   logic [31:0] link;
   logic branch_taken;
@@ -121,6 +129,7 @@
       ex_thread <= '0;
       ex_pc <= '0;
       ex_marked <= 1'b0;
+      ex_urgent <= 1'b0;
       ex_rd <= '0;
       ex_rd_write <= 1'b0;
       ex_imm <= '0;
@@ -141,6 +150,7 @@
       ex_thread <= rr_thread;
       ex_pc <= rr_pc;
       ex_marked <= rr_marked;
+      ex_urgent <= rr_urgent;
       ex_rd <= rr_rd;
       ex_rd_write <= rr_rd_write;
       ex_imm <= rr_imm;
@@ -216,6 +226,12 @@
   assign misaligned = (ex_funct3[1:0] == 2'b01 && address[0]) || (ex_funct3[1:0] == 2'b10 && address[1:0] != 2'b00);
   assign out_of_range = address[31:WMEM_BYTE_W] != '0;
 
+  // Bank of a marked access for the store refusal at MA. Only the bank bits are needed, so a seven-bit
+  // add keeps the full adder off that path. Faults are not checked: a marked access is the replay of one
+  // that reached its bank, and a needless refusal would only cost the store one attempt.
+  assign low_address = rs1_value[6:0] + ex_imm[6:0];
+  assign ex_marked_bank = ex_valid && ex_marked && memory ? WMEM_BANKS'(1) << low_address[6:4] : '0;
+
   // DMA descriptor checks
   assign dma_end = 13'(rs2_value[10:0]) + 13'(rs2_value[22:11]);
   assign dma_bad = rs1_value[3:0] != 4'd0 || dma_end > 13'(WMEM_WORDS);
@@ -275,6 +291,7 @@
       ma_valid <= 1'b0;
       ma_thread <= '0;
       ma_marked <= 1'b0;
+      ma_urgent <= 1'b0;
       ma_pc <= '0;
       ma_next_pc <= '0;
       ma_fault <= 1'b0;
@@ -302,6 +319,7 @@
       ma_valid <= ex_valid;
       ma_thread <= ex_thread;
       ma_marked <= ex_marked;
+      ma_urgent <= ex_urgent;
       ma_pc <= ex_pc;
       ma_next_pc <= jump ? jump_target[PC_W-1:2] : pc_sequential;
       ma_fault <= ex_valid && fault;
--- a/rtl/dpu_fetch.sv
+++ b/rtl/dpu_fetch.sv
@@ -15,6 +15,7 @@
   input  logic [TID_W-1:0] pick_thread,
   input  logic [PC_W-1:2] pick_pc,
   input  logic pick_marked,
+  input  logic pick_urgent,
 
   // host write
   input  logic imem_wr_valid,
@@ -27,6 +28,7 @@
   output logic [TID_W-1:0] ir_thread,
   output logic [PC_W-1:2] ir_pc,
   output logic ir_marked,
+  output logic ir_urgent,
   output logic fetch_replay,
 
   // BIST
@@ -45,6 +47,7 @@
   logic [TID_W-1:0] f2_thread;
   logic [PC_W-1:2] f2_pc;
   logic f2_marked;
+  logic f2_urgent;
   logic [127:0] f2_word;
 
   // F1 macro inputs, host write first
@@ -84,12 +87,14 @@
       f2_thread <= '0;
       f2_pc <= '0;
       f2_marked <= 1'b0;
+      f2_urgent <= 1'b0;
     end else begin
       f2_valid <= pick_valid && !imem_wr_valid;
       fetch_replay <= pick_valid && imem_wr_valid;
       f2_thread <= pick_thread;
       f2_pc <= pick_pc;
       f2_marked <= pick_marked;
+      f2_urgent <= pick_urgent;
     end
   end
 
@@ -103,12 +108,14 @@
       ir_thread <= '0;
       ir_pc <= '0;
       ir_marked <= 1'b0;
+      ir_urgent <= 1'b0;
     end else begin
       ir_valid <= f2_valid;
       ir <= f2_word[32 * f2_pc[3:2] +: 32];
       ir_thread <= f2_thread;
       ir_pc <= f2_pc;
       ir_marked <= f2_marked;
+      ir_urgent <= f2_urgent;
     end
   end
 
--- a/rtl/dpu_lsu.sv
+++ b/rtl/dpu_lsu.sv
@@ -2,7 +2,10 @@
 // In MA the registered request meets the bank arbitration, and the next PC, a stop with its cause
 // and a DMA sleep are written to the dispatcher at the end of the cycle. A request that loses is
 // replayed, so the dispatcher keeps the thread's PC and nothing is written, and a loss to the host
-// marks the thread. In MD the word from the bank mux is narrowed and sign extended for WB.
+// or to a store's write marks the thread, as does a store that the memory refused for a marked
+// access in EX. An access that loses to a marked host request also makes the thread urgent. Any
+// instruction that leaves MA without a replay clears both. In MD the word from the bank mux is
+// narrowed and sign extended for WB.
 module dpu_lsu
   import dpu_pkg::*;
 (
@@ -13,6 +16,7 @@
   input  logic ma_valid,
   input  logic [TID_W-1:0] ma_thread,
   input  logic ma_marked,
+  input  logic ma_urgent,
   input  logic [PC_W-1:2] ma_pc,
   input  logic [PC_W-1:2] ma_next_pc,
   input  logic ma_fault,
@@ -42,8 +46,12 @@
   output logic [31:0] core_wdata,
   output logic [3:0] core_wmask,
   output logic core_marked,
+  output logic core_urgent,
   input  logic core_grant,
   input  logic core_lost_to_host,
+  input  logic core_lost_to_marked_host,
+  input  logic core_lost_to_write,
+  input  logic core_refused,
   input  logic [31:0] core_rdata,
 
   // dispatcher write-back
@@ -54,6 +62,7 @@
   output cause_t update_cause,
   output logic update_sleep,
   output logic update_mark,
+  output logic update_urgent,
   output logic update_unmark,
 
   // counter pulses
@@ -89,6 +98,7 @@
   assign core_wdata = ma_store_data;
   assign core_wmask = ma_store_mask;
   assign core_marked = ma_marked;
+  assign core_urgent = ma_urgent;
 
   assign replay = ma_mem_req && !core_grant;
 
@@ -98,8 +108,11 @@
   assign update_stop = ma_stop;
   assign update_cause = ma_cause;
   assign update_sleep = ma_sleep;
-  assign update_mark = replay && core_lost_to_host;
-  assign update_unmark = ma_mem_req && core_grant;
+  assign update_mark = replay && (core_lost_to_host || core_lost_to_write || core_refused);
+  assign update_urgent = replay && core_lost_to_marked_host;
+  // Cleared by whatever instruction leaves MA, because the host may rewrite the instruction of a
+  // replayed access, and a stale mark or urgent bit would then go to the thread's next access.
+  assign update_unmark = ma_valid && !replay;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
--- a/rtl/dpu_wmem.sv
+++ b/rtl/dpu_wmem.sv
@@ -2,7 +2,9 @@
 // Every requester arrives from registers, the core from EX (MA), the DMA engine and the host
 // interface from their own request registers, and the grants answer in the same cycle. A granted
 // store's bank, row and bytes are registered here, so its bank is taken by the write-back in the
-// next cycle. Read data returns through one-hot bank selects that are registered at the grant.
+// next cycle. An unmarked store does not request the bank of a marked access in EX and is replayed
+// and marked, so the marked access meets no unmarked store's write at its MA. Read data returns through one-hot
+// bank selects that are registered at the grant.
 module dpu_wmem
   import dpu_pkg::*;
 (
@@ -18,8 +20,13 @@
   input  logic [31:0] core_wdata,
   input  logic [3:0] core_wmask,
   input  logic core_marked,
+  input  logic core_urgent,
+  input  logic [WMEM_BANKS-1:0] ex_marked_bank,
   output logic core_grant,
   output logic core_lost_to_host,
+  output logic core_lost_to_marked_host,
+  output logic core_lost_to_write,
+  output logic core_refused,
   output logic [31:0] core_rdata,
 
   // DMA engine
@@ -56,9 +63,11 @@
   logic [WMEM_BANKS-1:0] dma_hit;
   logic [WMEM_BANKS-1:0] host_hit;
   logic [WMEM_BANKS-1:0] core_hit;
+  logic [WMEM_BANKS-1:0] refused_bank;
   logic [WMEM_BANKS-1:0] write_back_hit;
   logic [WMEM_BANKS-1:0] dma_grant;
   logic [WMEM_BANKS-1:0] host_grant;
+  logic [WMEM_BANKS-1:0] host_marked;
   logic [WMEM_BANKS-1:0] core_bank_grant;
   logic [WMEM_BANKS-1:0][127:0] bank_rdata;
 
@@ -74,17 +83,23 @@
   // requests per bank
   assign dma_hit = dma_wm_req ? WMEM_BANKS'(1) << dma_wm_addr[WMEM_BANK_W-1:0] : '0;
   assign host_hit = host_wm_req ? WMEM_BANKS'(1) << host_wm_addr[WMEM_BANK_W-1:0] : '0;
-  assign core_hit = core_req ? core_bank : '0;
+  assign core_hit = core_req ? core_bank & ~refused_bank : '0;
   assign write_back_hit = write_back_valid ? write_back_bank : '0;
 
+  // A marked store is never refused, because marked stores that refused each other around a full
+  // round of threads would be replayed for ever.
+  assign refused_bank = core_write && !core_marked ? ex_marked_bank : '0;
+
   for (genvar p = 0; p < PAIRS; p++) begin : g_pair
     dpu_wmem_pair u_pair (
       .clk(clk),
+      .rst_n(rst_n),
       .write_back_hit(write_back_hit[2 * p +: 2]),
       .dma_hit(dma_hit[2 * p +: 2]),
       .host_hit(host_hit[2 * p +: 2]),
       .core_hit(core_hit[2 * p +: 2]),
       .core_marked(core_marked),
+      .core_urgent(core_urgent),
       .dma_write(dma_wm_write),
       .dma_row(dma_wm_addr[WMEM_WORD_W-1:WMEM_BANK_W]),
       .dma_wdata(dma_wm_wdata),
@@ -97,6 +112,7 @@
       .write_back_data(write_back_data),
       .dma_grant(dma_grant[2 * p +: 2]),
       .host_grant(host_grant[2 * p +: 2]),
+      .host_marked(host_marked[2 * p +: 2]),
       .core_grant(core_bank_grant[2 * p +: 2]),
       .rdata(bank_rdata[2 * p +: 2]),
       .bist_sel(bist_sel),
@@ -113,6 +129,9 @@
   assign host_wm_grant = |host_grant;
   assign core_grant = |core_bank_grant;
   assign core_lost_to_host = |(core_hit & host_grant);
+  assign core_lost_to_marked_host = |(core_hit & host_grant & host_marked);
+  assign core_lost_to_write = |(core_hit & write_back_hit);
+  assign core_refused = core_req && |(core_bank & refused_bank);
 
   // store write-back and read selects
   always_ff @(posedge clk) begin
--- a/rtl/dpu_wmem_pair.sv
+++ b/rtl/dpu_wmem_pair.sv
@@ -1,12 +1,17 @@
 // Two facing working memory banks with their arbitration and store merge.
-// Each bank serves one access a cycle. A store's write-back takes the bank first, then the DMA,
-// then a marked core access, then the host, then any other core access. The write-back merges
-// the store's bytes into the word that the bank returned in the cycle before, so the path from a
-// macro's output back to its input stays inside the pair.
+// Each bank serves one access a cycle. A store's write-back takes the bank first, then the DMA, then
+// an urgent core access, then a marked host request, then a marked core access, then the host, then
+// any other core access. A core access is marked by an earlier loss to the host or to a store's
+// write, and made urgent by a loss to a marked host request. A host request is marked per bank when
+// it loses to a marked core access, and the mark is held until it wins. An unmarked store that a
+// marked access in EX refuses arrives here with no request. The write-back merges the store's bytes
+// into the word that the bank returned in the cycle before, so the path from a macro's output back
+// to its input stays inside the pair.
 module dpu_wmem_pair
   import dpu_pkg::*;
 (
   input  logic clk,
+  input  logic rst_n,
 
   // requests at the two banks
   input  logic [1:0] write_back_hit,
@@ -14,6 +19,7 @@
   input  logic [1:0] host_hit,
   input  logic [1:0] core_hit,
   input  logic core_marked,
+  input  logic core_urgent,
 
   // request fields
   input  logic dma_write,
@@ -30,6 +36,7 @@
   // grants and read data
   output logic [1:0] dma_grant,
   output logic [1:0] host_grant,
+  output logic [1:0] host_marked,
   output logic [1:0] core_grant,
   output logic [1:0][127:0] rdata,
 
@@ -42,6 +49,7 @@
   output logic [1:0] bist_mismatch
 );
 
+  logic [1:0] core_ahead;
   logic [1:0] core_first;
   logic [1:0] bank_ce;
   logic [1:0] bank_we;
@@ -52,10 +60,24 @@
   for (genvar b = 0; b < 2; b++) begin : g_bank
 
     // priority
-    assign core_first[b] = core_hit[b] && core_marked;
+    assign core_ahead[b] = core_urgent || (core_marked && !host_marked[b]);
+    assign core_first[b] = core_hit[b] && core_ahead[b];
     assign dma_grant[b] = dma_hit[b] && !write_back_hit[b];
     assign host_grant[b] = host_hit[b] && !write_back_hit[b] && !dma_hit[b] && !core_first[b];
-    assign core_grant[b] = core_hit[b] && !write_back_hit[b] && !dma_hit[b] && (core_marked || !host_hit[b]);
+    assign core_grant[b] = core_hit[b] && !write_back_hit[b] && !dma_hit[b] && (core_ahead[b] || !host_hit[b]);
+
+    // A host request that loses to a marked core access goes ahead of marked, but not urgent, core
+    // accesses until it wins. Without the mark, the stores of an odd number of threads that each lost
+    // to the write before them can keep the bank from the host for ever, and the host link stops.
+    always_ff @(posedge clk) begin
+      if (!rst_n) begin
+        host_marked[b] <= 1'b0;
+      end else if (host_grant[b]) begin
+        host_marked[b] <= 1'b0;
+      end else if (host_hit[b] && core_grant[b]) begin
+        host_marked[b] <= 1'b1;
+      end
+    end
 
     // store merge
     for (genvar i = 0; i < 16; i++) begin : g_byte
