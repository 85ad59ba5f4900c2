--- a/rtl/dpu_csr.sv
+++ b/rtl/dpu_csr.sv
@@ -1,6 +1,8 @@
 // Ring-reachable registers and performance counters.
 // A request from the ring stop is answered in the next cycle. START, STOP and PC writes reach the
 // dispatcher as registered pulses in that same cycle, so they are ordered by their arrival in clk.
+// A write to CYCLES clears all four counters at the edge that ends the request's cycle, and an
+// event counted in that cycle is lost, so the counters of one kernel start together from zero.
 module dpu_csr
   import dpu_pkg::*;
 (
@@ -57,6 +59,7 @@
   logic [31:0] retired_count;
   logic [31:0] replay_count;
   logic [31:0] dma_words;
+  logic clear_counters;
   logic [3:0] thread_index;
   logic [PC_W-3:0] indexed_pc;
   logic [2:0] indexed_cause;
@@ -136,8 +139,10 @@
   end
 
   // counters, wrapping
+  assign clear_counters = csr_req_valid && csr_req_write && csr_req_addr == ADDR_CYCLES;
+
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
+    if (!rst_n || clear_counters) begin
       cycles <= '0;
       retired_count <= '0;
       replay_count <= '0;
