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
@@ -145,6 +145,7 @@
   logic ma_rd_write;
   logic [3:0] ma_rd;
   logic [31:0] ma_result;
+  logic [WMEM_BANKS-1:0] ex_marked_bank;
 
   // core port of the working memory
   logic core_req;
@@ -157,6 +158,8 @@
   logic core_marked;
   logic core_grant;
   logic core_lost_to_host;
+  logic core_lost_to_write;
+  logic core_refused;
   logic [31:0] core_rdata;
   logic wmem_busy;
 
@@ -481,6 +484,7 @@
     .ma_rd_write(ma_rd_write),
     .ma_rd(ma_rd),
     .ma_result(ma_result),
+    .ex_marked_bank(ex_marked_bank),
     .dma_start_valid(dma_start_valid),
     .dma_start_thread(dma_start_thread),
     .dma_start_dram_addr(dma_start_dram_addr),
@@ -522,6 +526,8 @@
     .core_marked(core_marked),
     .core_grant(core_grant),
     .core_lost_to_host(core_lost_to_host),
+    .core_lost_to_write(core_lost_to_write),
+    .core_refused(core_refused),
     .core_rdata(core_rdata),
     .update_thread(update_thread),
     .update_write_pc(update_write_pc),
@@ -551,8 +557,11 @@
     .core_wdata(core_wdata),
     .core_wmask(core_wmask),
     .core_marked(core_marked),
+    .ex_marked_bank(ex_marked_bank),
     .core_grant(core_grant),
     .core_lost_to_host(core_lost_to_host),
+    .core_lost_to_write(core_lost_to_write),
+    .core_refused(core_refused),
     .core_rdata(core_rdata),
     .dma_wm_req(dma_wm_req),
     .dma_wm_write(dma_wm_write),
--- a/rtl/dpu_dispatch.sv
+++ b/rtl/dpu_dispatch.sv
@@ -1,6 +1,7 @@
 // Thread dispatcher and pick stage (PK).
-// Each thread has a PC, a run bit, a DMA wait bit, a pending ring stop, a lost-to-host mark, its
-// error cause and a countdown that keeps it out of the pick for ten cycles after it was picked.
+// Each thread has a PC, a run bit, a DMA wait bit, a pending ring stop, a mark for an access that
+// lost to the host or to a store's write, its error cause and a countdown that keeps it out of the
+// pick for ten cycles after it was picked.
 // Every cycle one eligible thread is picked round robin, starting above the last pick, and its
 // thread number, PC and mark are registered for F1. MA writes back the next PC and the thread's
 // new state at the end of cycle t + 6, well before the thread is eligible again at t + 11.
@@ -199,7 +200,7 @@
           woken[t] <= 1'b1;
         end
 
-        // lost-to-host mark
+        // mark of a lost access
         if (stopping[t] || (update_unmark && update_hit[t])) begin
           marked[t] <= 1'b0;
         end else if (update_mark && update_hit[t]) begin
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
@@ -59,6 +60,9 @@
   output logic [3:0] ma_rd,
   output logic [31:0] ma_result,
 
+  // bank of a marked access, to MA in this cycle
+  output logic [WMEM_BANKS-1:0] ex_marked_bank,
+
   // DMA start
   output logic dma_start_valid,
   output logic [TID_W-1:0] dma_start_thread,
@@ -96,6 +100,7 @@
   logic [31:0] pc_byte;
   logic [31:0] pc_target;
   logic [31:0] address;
+  logic [6:0] low_address;
   logic [PC_W-1:2] pc_sequential;
   logic [31:0] link;
   logic branch_taken;
@@ -216,6 +221,12 @@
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
--- a/rtl/dpu_lsu.sv
+++ b/rtl/dpu_lsu.sv
@@ -2,7 +2,8 @@
 // In MA the registered request meets the bank arbitration, and the next PC, a stop with its cause
 // and a DMA sleep are written to the dispatcher at the end of the cycle. A request that loses is
 // replayed, so the dispatcher keeps the thread's PC and nothing is written, and a loss to the host
-// marks the thread. In MD the word from the bank mux is narrowed and sign extended for WB.
+// or to a store's write marks the thread, as does a store that the memory refused for a marked
+// access in EX. In MD the word from the bank mux is narrowed and sign extended for WB.
 module dpu_lsu
   import dpu_pkg::*;
 (
@@ -44,6 +45,8 @@
   output logic core_marked,
   input  logic core_grant,
   input  logic core_lost_to_host,
+  input  logic core_lost_to_write,
+  input  logic core_refused,
   input  logic [31:0] core_rdata,
 
   // dispatcher write-back
@@ -98,7 +101,7 @@
   assign update_stop = ma_stop;
   assign update_cause = ma_cause;
   assign update_sleep = ma_sleep;
-  assign update_mark = replay && core_lost_to_host;
+  assign update_mark = replay && (core_lost_to_host || core_lost_to_write || core_refused);
   assign update_unmark = ma_mem_req && core_grant;
 
   always_ff @(posedge clk) begin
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
@@ -18,8 +20,11 @@
   input  logic [31:0] core_wdata,
   input  logic [3:0] core_wmask,
   input  logic core_marked,
+  input  logic [WMEM_BANKS-1:0] ex_marked_bank,
   output logic core_grant,
   output logic core_lost_to_host,
+  output logic core_lost_to_write,
+  output logic core_refused,
   output logic [31:0] core_rdata,
 
   // DMA engine
@@ -56,6 +61,7 @@
   logic [WMEM_BANKS-1:0] dma_hit;
   logic [WMEM_BANKS-1:0] host_hit;
   logic [WMEM_BANKS-1:0] core_hit;
+  logic [WMEM_BANKS-1:0] refused_bank;
   logic [WMEM_BANKS-1:0] write_back_hit;
   logic [WMEM_BANKS-1:0] dma_grant;
   logic [WMEM_BANKS-1:0] host_grant;
@@ -74,9 +80,13 @@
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
@@ -113,6 +123,8 @@
   assign host_wm_grant = |host_grant;
   assign core_grant = |core_bank_grant;
   assign core_lost_to_host = |(core_hit & host_grant);
+  assign core_lost_to_write = |(core_hit & write_back_hit);
+  assign core_refused = core_req && |(core_bank & refused_bank);
 
   // store write-back and read selects
   always_ff @(posedge clk) begin
--- a/rtl/dpu_wmem_pair.sv
+++ b/rtl/dpu_wmem_pair.sv
@@ -1,8 +1,9 @@
 // Two facing working memory banks with their arbitration and store merge.
 // Each bank serves one access a cycle. A store's write-back takes the bank first, then the DMA,
-// then a marked core access, then the host, then any other core access. The write-back merges
-// the store's bytes into the word that the bank returned in the cycle before, so the path from a
-// macro's output back to its input stays inside the pair.
+// then a core access marked by an earlier loss to the host or to a store's write, then the host,
+// then any other core access. An unmarked store that a marked access in EX refuses arrives here
+// with no request. The write-back merges the store's bytes into the word that the bank returned in
+// the cycle before, so the path from a macro's output back to its input stays inside the pair.
 module dpu_wmem_pair
   import dpu_pkg::*;
 (
