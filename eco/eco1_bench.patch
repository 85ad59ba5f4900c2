--- a/tb/dpu_ref_pkg.sv
+++ b/tb/dpu_ref_pkg.sv
@@ -291,6 +291,9 @@
   // the order of threads does not matter. Programs go in with load_program or
   // host_write, threads start through ring_access as at the port, and run or
   // step executes them; reset stands for rst_n, and CYCLES and REPLAYS read 0.
+  // A write to CYCLES clears RETIRED and DMA_WORDS as the DPU clears all four
+  // counters, so a bench that clears while the DPU runs must compare them only
+  // after a clear that follows the run.
   class dpu_ref;
     logic [2:0] dpu_id;
     logic [127:0] wmem[WMEM_WORDS];
@@ -392,7 +395,12 @@
           REG_DMA_WAIT: rdata = '0;
           REG_ERROR: for (int t = 0; t < THREADS; t++) rdata[t] = (cause[t] != CAUSE_NONE);
           REG_STATUS: rdata = {31'd0, !any_running()};
-          REG_CYCLES, REG_REPLAYS: rdata = '0;
+          REG_CYCLES:
+            if (write) begin
+              retired = '0;
+              dma_words = '0;
+            end
+          REG_REPLAYS: rdata = '0;
           REG_RETIRED: rdata = retired;
           REG_DMA_WORDS: rdata = dma_words;
           default: status = RING_UNMAPPED;
--- a/tb/dpu_tb_dram.sv
+++ b/tb/dpu_tb_dram.sv
@@ -24,6 +24,11 @@
   int unsigned salt = 0;
   int stall_permille = 0;
 
+  // Idle cycles before the first beat of each command and after the second
+  // beat of each 16-byte word, which give the bench exact beat timing
+  int beat_delay = 0;
+  int beat_gap = 0;
+
   // Contents written by the DPU; everything else reads dram_pattern
   logic [63:0] mem[logic [28:0]];
 
@@ -53,6 +58,10 @@
   int write_index = 0;
   int write_total = 0;
 
+  // Idle cycles left before the next beat
+  int read_wait = 0;
+  int write_wait = 0;
+
   // Handshake state of the previous edge
   bit reset_seen = 0;
   bit cmd_wait = 0;
@@ -77,6 +86,7 @@
     beat = write_addr + write_index;
     mem[beat] = wr_data;
     write_index++;
+    if (write_index % 2 == 0) write_wait = beat_gap;
     if (wr_last != (write_index == write_total))
       error($sformatf("dram_wr_last %b on beat %0d of %0d", wr_last, write_index, write_total));
     if (write_index == write_total) write_busy = 0;
@@ -114,6 +124,8 @@
       write_busy = 0;
       cmd_wait = 0;
       wr_wait = 0;
+      read_wait = 0;
+      write_wait = 0;
     end else begin
       reset_seen = 0;
 
@@ -137,6 +149,7 @@
       if (read_fire) begin
         read_beats++;
         read_index++;
+        if (read_index % 2 == 0) read_wait = beat_gap;
         if (read_index == read_total) begin
           read_busy = 0;
           if (read_next) begin
@@ -171,6 +184,7 @@
           write_addr = cmd_addr;
           write_index = 0;
           write_total = cmd_len + 1;
+          write_wait = beat_delay;
         end else begin
           if (read_busy) begin
             error("second read command before the first one's data is complete");
@@ -182,6 +196,7 @@
             read_addr = cmd_addr;
             read_index = 0;
             read_total = cmd_len + 1;
+            read_wait = beat_delay;
           end
         end
       end
@@ -199,8 +214,16 @@
     end else begin
       cmd_ready = !chance(stall_permille);
       wr_ready = !chance(stall_permille);
+      if (write_wait > 0) begin
+        wr_ready = 0;
+        write_wait--;
+      end
       if (read_hold) begin
         // a beat on offer stays until taken
+      end else if (read_wait > 0) begin
+        rd_valid = 0;
+        rd_last = 0;
+        read_wait--;
       end else if (read_busy && !chance(stall_permille)) begin
         rd_valid = 1;
         rd_data = read_beat(read_addr + read_index);
--- a/tb/dpu_tb.sv
+++ b/tb/dpu_tb.sv
@@ -1477,12 +1477,15 @@
       end
     end
 
-    // Writes to read-only registers are ignored with OK; START and STOP read 0
+    // Writes to read-only registers are ignored with OK; START and STOP read 0.
+    // Since release 1.1 a write to CYCLES clears the counters instead, which
+    // are all zero here.
     begin
-      logic [7:0] addresses[9];
-      addresses = '{REG_ID, REG_RUN, REG_DMA_WAIT, REG_ERROR, REG_STATUS, REG_CYCLES, REG_RETIRED, REG_REPLAYS, REG_DMA_WORDS};
-      for (int i = 0; i < 9; i++) ring_write(addresses[i], 32'hffff_ffff);
+      logic [7:0] addresses[8];
+      addresses = '{REG_ID, REG_RUN, REG_DMA_WAIT, REG_ERROR, REG_STATUS, REG_RETIRED, REG_REPLAYS, REG_DMA_WORDS};
+      for (int i = 0; i < 8; i++) ring_write(addresses[i], 32'hffff_ffff);
     end
+    ring_write(REG_CYCLES, 32'hffff_ffff);
     ring_write(REG_CAUSE + 8'd3, 32'h0000_0005);
     ring_expect(REG_ID);
     ring_expect(REG_RUN);
@@ -2542,6 +2545,588 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // clear and clear_reset: a ring write to CYCLES clears the four counters
+
+  // While clk and ring_clk keep one phase an access reaches the clk side a
+  // fixed number of cycles after its last flit. A read whose last flit goes
+  // in k ring_clk cycles after the clear's therefore returns the events of
+  // the 8k - 1 clk cycles between the clearing cycle and its own.
+  int unsigned clear_last_edge = 0;
+  longint unsigned clear_cycle = 0;
+  int last_k = 0;
+  longint unsigned ring_sent_cycle = 0;
+
+  function automatic string counter_name(logic [7:0] addr);
+    case (addr)
+      REG_CYCLES: return "CYCLES";
+      REG_RETIRED: return "RETIRED";
+      REG_REPLAYS: return "REPLAYS";
+      REG_DMA_WORDS: return "DMA_WORDS";
+      default: return $sformatf("register %h", addr);
+    endcase
+  endfunction
+
+  // An access whose first flit goes in at ring_clk edge `ring_edge`, or at the
+  // next falling edge of ring_clk for edge 0
+  task automatic ring_on_edge(int unsigned ring_edge, bit write, logic [7:0] addr, logic [31:0] wdata, output logic [31:0] rdata, output logic [1:0] status);
+    @(negedge ring_clk);
+    if (ring_edge != 0 && ring_edges > ring_edge)
+      fail($sformatf("ring access to %h due at ring_clk edge %0d, sent at %0d", addr, ring_edge, ring_edges));
+    while (ring_edges < ring_edge) @(negedge ring_clk);
+    ring_sent_cycle = cycle;
+    ring_raw(write, addr, wdata, rdata, status, 1);
+  endtask
+
+  // A clear, mirrored in the model. With now set the first flit goes in at
+  // once, so the caller must be at a falling edge of ring_clk.
+  task automatic clear_counters(int unsigned ring_edge = 0, logic [31:0] data = 32'h0, bit now = 0);
+    logic [31:0] rdata;
+    logic [1:0] status;
+    logic [31:0] model_data;
+    logic [1:0] model_status;
+    if (now) begin
+      ring_sent_cycle = cycle;
+      ring_raw(1, REG_CYCLES, data, rdata, status, 1);
+    end else begin
+      ring_on_edge(ring_edge, 1, REG_CYCLES, data, rdata, status);
+    end
+    clear_last_edge = ring_job_first_edge + 5;
+    clear_cycle = ring_sent_cycle;
+    model.ring_access(1, REG_CYCLES, data, model_data, model_status);
+    if (status != RING_OK) fail($sformatf("clear with data %h: status %0d, expected OK", data, status));
+  endtask
+
+  // A counter read whose last flit goes in k ring_clk cycles after the last
+  // clear's. For k 0 it goes at the first edge that the ring allows, and k
+  // returns the distance used.
+  task automatic read_after_clear(logic [7:0] addr, inout int k, output logic [31:0] value);
+    logic [1:0] status;
+    ring_on_edge((k == 0) ? 0 : clear_last_edge + k - 1, 0, addr, 0, value, status);
+    k = ring_job_first_edge + 1 - clear_last_edge;
+    last_k = k;
+    if (status != RING_OK) fail($sformatf("read of %s after a clear: status %0d", counter_name(addr), status));
+  endtask
+
+  // Writes that must leave every counter alone
+  task automatic ignored_writes(logic [31:0] data);
+    logic [7:0] addresses[8];
+    addresses = '{REG_RETIRED, REG_REPLAYS, REG_DMA_WORDS, REG_ID, REG_RUN, REG_DMA_WAIT, REG_ERROR, REG_STATUS};
+    for (int i = 0; i < 8; i++) ring_write(addresses[i], data);
+  endtask
+
+  // Every clk cycle holds an event of the counter, so the read is exactly
+  // 8k - 1 and the event of the clearing cycle is lost. With writes set the
+  // writes to RETIRED, REPLAYS and DMA_WORDS go between the clear and the read.
+  task automatic check_dense(logic [7:0] addr, int k, logic [31:0] data, string what, bit writes = 0);
+    logic [31:0] value;
+    clear_counters(0, data);
+    if (writes) ignored_writes(~data);
+    read_after_clear(addr, k, value);
+    if (value != 8 * k - 1)
+      fail($sformatf("%s: %s read %0d ring_clk cycles after a clear is %0d, expected %0d with an event every cycle",
+                     what, counter_name(addr), k, value, 8 * k - 1));
+    else $display("%s: %s %0d ring_clk cycles after a clear: %0d", what, counter_name(addr), k, value);
+  endtask
+
+  // Events every `period` clk cycles, a divisor of 8, measured once at
+  // each phase. At exactly one phase an event falls in the clearing cycle
+  // and one in the read's, and neither is counted, so that phase reads
+  // 8k / period - 1 and the others 8k / period.
+  function automatic void check_phases(string what, logic [7:0] addr, int period, int k[], logic [31:0] value[]);
+    int full;
+    int low;
+    int high;
+    int lost;
+    string values;
+    full = 8 * k[0] / period;
+    low = 0;
+    high = 0;
+    lost = 0;
+    values = "";
+    foreach (value[i]) begin
+      values = {values, $sformatf(" %0d", value[i])};
+      if (value[i] == full) high++;
+      if (value[i] == full - 1) begin
+        low++;
+        lost = i;
+      end
+    end
+    foreach (k[i]) begin
+      if (k[i] != k[0]) fail($sformatf("%s: reads at %0d and %0d ring_clk cycles after the clear", what, k[0], k[i]));
+    end
+    if (low != 1 || high != period - 1)
+      fail($sformatf("%s: %s read %0d ring_clk cycles after a clear is%s at phases 0 to %0d, expected %0d at one phase and %0d at the others",
+                     what, counter_name(addr), k[0], values, period - 1, full - 1, full));
+    else
+      $display("%s: %s %0d ring_clk cycles after a clear:%s, so at phase %0d an event fell in the clearing cycle and was lost",
+               what, counter_name(addr), k[0], values, lost);
+  endfunction
+
+  // Every thread spins on a jump to itself at address 0, so that each pick
+  // retires and the PCs stay at 0, where rst_n also leaves them
+  task automatic load_spin();
+    dpu_prog code;
+    programs.next = 0;
+    code = programs.new_program();
+    code.emit(enc_jal(0, 0));
+    place(code);
+    sync_imem();
+  endtask
+
+  task automatic spin(logic [15:0] mask);
+    for (int t = 0; t < THREADS; t++) thread_pc[t] = 0;
+    start_threads(mask);
+    repeat (40) @(posedge clk);
+  endtask
+
+  // The model runs no spinning thread, so a clear at rest brings its
+  // counters level with the DUT's again
+  task automatic unspin();
+    ring_write(REG_STOP, 32'h0000_ffff);
+    wait_idle(200, "spinning threads stopped");
+    clear_counters();
+    ring_expect(REG_RUN);
+    ring_expect(REG_ERROR);
+    ring_expect(REG_RETIRED);
+    ring_expect(REG_PC);
+  endtask
+
+  // Host writes of an instruction memory word with its own contents, one
+  // every `period` cycles at a phase `shift` cycles from a ring_clk edge
+  bit stream_on = 0;
+  longint unsigned stream_fires[$];
+
+  always @(posedge clk) begin
+    if (stream_on && rst_n && host_req_valid && host_req_ready) stream_fires.push_back(cycle);
+  end
+
+  task automatic imem_stream(int word, int period, int shift);
+    stream_fires.delete();
+    stream_on = 1;
+    @(posedge ring_clk);
+    repeat (shift + 1) @(posedge clk);
+    while (stream_on) begin
+      host_write(imem_host_addr(word), model.imem[word]);
+      repeat (period) @(posedge clk);
+    end
+  endtask
+
+  task automatic stream_stop(int period, string what);
+    stream_on = 0;
+    host_wait();
+    for (int i = 1; i < stream_fires.size(); i++) begin
+      if (stream_fires[i] - stream_fires[i - 1] != period) begin
+        fail($sformatf("%s: host writes %0d cycles apart, expected %0d", what, stream_fires[i] - stream_fires[i - 1], period));
+        break;
+      end
+    end
+  endtask
+
+  // Fetch replays every other cycle from host writes of the spinning
+  // threads' word; the other picks retire
+  task automatic stream_phases(logic [7:0] addr, bit writes, string what);
+    int k[] = new[2];
+    logic [31:0] value[] = new[2];
+    foreach (k[shift]) begin
+      fork
+        imem_stream(0, 2, shift);
+      join_none
+      repeat (64) @(posedge clk);
+      clear_counters(0, 32'h5d50_0000 + shift);
+      if (writes) ignored_writes(32'hffff_ffff);
+      k[shift] = k[0];
+      read_after_clear(addr, k[shift], value[shift]);
+      stream_stop(2, what);
+    end
+    check_phases(what, addr, 2, k, value);
+  endtask
+
+  // A 128-word DMA with a word every four cycles, moved on by one clk
+  // cycle at a time with the DRAM model's delay before the first beat. The
+  // delay starts at 8 because the DPU needs a few cycles after a write
+  // command to offer its first beat, and a shorter wait would be absorbed.
+  longint unsigned beat_cycles[$];
+  bit beat_log = 0;
+
+  always @(posedge clk) begin
+    if (beat_log && rst_n && ((dram_rd_valid && dram_rd_ready) || (dram_wr_valid && dram_wr_ready)))
+      beat_cycles.push_back(cycle);
+  end
+
+  task automatic dma_phases(bit to_dram);
+    dpu_prog code;
+    string what;
+    int k[] = new[4];
+    logic [31:0] value[] = new[4];
+    longint unsigned lead[4];
+    if (to_dram) what = "DMA to DRAM, a word every 4 cycles";
+    else what = "DMA from DRAM, a word every 4 cycles";
+    programs.next = 32'h0400;
+    code = programs.dma_program(32'h0600_0000 + (32'(to_dram) << 16), 512, 128, to_dram, 1);
+    place(code);
+    sync_imem();
+    foreach (k[delay]) begin
+      longint unsigned answered;
+      dram.beat_delay = 8 + delay;
+      dram.beat_gap = 2;
+      beat_cycles.delete();
+      beat_log = 1;
+      thread_pc[1] = code.base;
+      start_threads(16'h0002);
+      void'(model.run());
+      clear_counters();
+      k[delay] = k[0];
+      read_after_clear(REG_DMA_WORDS, k[delay], value[delay]);
+      answered = cycle;
+      wait_idle(2000, what);
+      beat_log = 0;
+      dram.beat_delay = 0;
+      dram.beat_gap = 0;
+
+      // The second beats, which complete the words, must keep their pace
+      // from before the clear until after the read reached the clk side.
+      // Its answer's five flits leave at consecutive ring_clk edges after
+      // that, so the read arrived more than 32 cycles before the answer ended.
+      lead[delay] = 0;
+      if (beat_cycles.size() != 256) begin
+        fail($sformatf("%s: %0d beats, expected 256", what, beat_cycles.size()));
+      end else begin
+        for (int i = 3; i < 256; i += 2) begin
+          if (beat_cycles[i] - beat_cycles[i - 2] != 4) begin
+            fail($sformatf("%s: words completed %0d cycles apart, expected 4", what, beat_cycles[i] - beat_cycles[i - 2]));
+            break;
+          end
+        end
+        if (beat_cycles[1] >= clear_cycle || beat_cycles[255] + 32 <= answered)
+          fail($sformatf("%s: words from cycle %0d to %0d do not cover the clear sent at %0d and the read answered at %0d",
+                         what, beat_cycles[1], beat_cycles[255], clear_cycle, answered));
+        lead[delay] = clear_cycle - beat_cycles[1];
+      end
+      clear_counters();
+      ring_expect(REG_DMA_WORDS);
+    end
+    foreach (lead[delay]) begin
+      if (lead[delay] != lead[0] - delay)
+        fail($sformatf("%s: first word %0d cycles before the clear with a delay of %0d, expected %0d", what, lead[delay], delay, lead[0] - delay));
+    end
+    check_phases(what, REG_DMA_WORDS, 4, k, value);
+    check_threads(16'h0002);
+    if (to_dram) check_dram();
+    else check_wmem(512, 128);
+  endtask
+
+  // Thread 0 moves 2 KB blocks both ways while the others load and store
+  // across every bank and the host reads and writes, so that all four
+  // counters move. Each round clears, once or twice, and reads the four.
+  task automatic clear_workload();
+    dpu_prog code;
+    programs.next = 32'h0400;
+    code = programs.new_program();
+    code.li(1, 32'h0100_0000);
+    code.li(2, dma_desc(0, 128, 0));
+    code.li(3, 32'h0200_0000);
+    code.li(4, dma_desc(0, 128, 1));
+    code.li(5, 32'h800);
+    code.li(14, 3);
+    for (int i = 0; i < 4; i++) code.emit(enc_dma(1, 2));
+    for (int i = 0; i < 4; i++) code.emit(enc_dma(3, 4));
+    code.emit(enc_add(1, 1, 5));
+    code.emit(enc_add(3, 3, 5));
+    code.emit(enc_addi(14, 14, -1));
+    code.emit(enc_bne(14, 0, -44));
+    code.emit(enc_halt());
+    place(code);
+    thread_pc[0] = code.base;
+    for (int t = 1; t < THREADS; t++) begin
+      code = programs.new_program();
+      code.li(15, region(t));
+      code.li(5, 32'h0101_0101 * t);
+      code.li(14, 45);
+      code.emit(enc_sw(5, 15, 0));
+      code.emit(enc_sw(5, 15, 16));
+      code.emit(enc_sh(5, 15, 34));
+      code.emit(enc_lw(6, 15, 48));
+      code.emit(enc_sw(6, 15, 64));
+      code.emit(enc_sb(5, 15, 81));
+      code.emit(enc_lw(7, 15, 96));
+      code.emit(enc_sw(7, 15, 112));
+      code.emit(enc_addi(5, 5, 1));
+      code.emit(enc_addi(14, 14, -1));
+      code.emit(enc_bne(14, 0, -40));
+      code.emit(enc_halt());
+      place(code);
+      thread_pc[t] = code.base;
+    end
+    sync_imem();
+    start_threads(16'hffff);
+    void'(model.run());
+    host_traffic(400);
+    repeat (200) @(posedge clk);
+
+    for (int round = 0; round < 6; round++) begin
+      logic [7:0] addresses[4];
+      logic [31:0] value[4];
+      int k[4];
+      addresses = '{REG_CYCLES, REG_RETIRED, REG_REPLAYS, REG_DMA_WORDS};
+      clear_counters(0, $urandom());
+      if (round % 2 == 1) clear_counters(0, $urandom());
+      foreach (addresses[i]) begin
+        k[i] = 0;
+        read_after_clear(addresses[i], k[i], value[i]);
+      end
+      $display("workload round %0d: CYCLES %0d, RETIRED %0d, REPLAYS %0d, DMA_WORDS %0d at %0d, %0d, %0d, %0d ring_clk cycles after %0d clears",
+               round, value[0], value[1], value[2], value[3], k[0], k[1], k[2], k[3], 1 + round % 2);
+      if (value[0] != 8 * k[0] - 1)
+        fail($sformatf("workload round %0d: CYCLES %0d ring_clk cycles after a clear is %0d, expected %0d", round, k[0], value[0], 8 * k[0] - 1));
+      if (value[1] == 0 || value[1] > 8 * k[1] - 1)
+        fail($sformatf("workload round %0d: RETIRED %0d ring_clk cycles after a clear is %0d, expected 1 to %0d", round, k[1], value[1], 8 * k[1] - 1));
+      if (value[2] == 0 || value[2] > 8 * k[2] - 1)
+        fail($sformatf("workload round %0d: REPLAYS %0d ring_clk cycles after a clear is %0d, expected 1 to %0d", round, k[2], value[2], 8 * k[2] - 1));
+      if (value[3] == 0 || value[3] > 4 * k[3])
+        fail($sformatf("workload round %0d: DMA_WORDS %0d ring_clk cycles after a clear is %0d, expected 1 to %0d", round, k[3], value[3], 4 * k[3]));
+    end
+    host_wait();
+    wait_idle(30000, "workload under clears");
+    ring_expect(REG_RUN);
+    ring_expect(REG_ERROR);
+    ring_expect(REG_DMA_WAIT);
+    check_wmem(0, WMEM_WORDS);
+    check_dram();
+  endtask
+
+  task automatic test_clear();
+    dpu_prog code;
+    logic [31:0] value;
+    logic [31:0] held[4];
+    logic [31:0] again[4];
+    logic [7:0] addresses[4];
+    int soonest;
+    int k;
+    watchdog_us = 900;
+    addresses = '{REG_CYCLES, REG_RETIRED, REG_REPLAYS, REG_DMA_WORDS};
+    init_wmem(0, WMEM_WORDS);
+    load_spin();
+
+    // CYCLES with one thread spinning, at several distances and data words
+    spin(16'h0001);
+    check_dense(REG_CYCLES, 0, 32'h0000_0000, "one thread");
+    soonest = last_k;
+    check_dense(REG_CYCLES, soonest + 1, 32'hffff_ffff, "one thread");
+    check_dense(REG_CYCLES, soonest + 6, $urandom(), "one thread");
+    unspin();
+
+    // Nothing runs, so nothing counts after a clear
+    clear_counters();
+    k = soonest + 2;
+    read_after_clear(REG_CYCLES, k, value);
+    if (value != 0) fail($sformatf("CYCLES %0d after a clear with no thread running", value));
+
+    // RETIRED with all sixteen threads spinning, one retired each cycle
+    spin(16'hffff);
+    check_dense(REG_RETIRED, 0, 32'h0000_0001, "sixteen threads");
+    check_dense(REG_RETIRED, soonest + 3, 32'h8000_0000, "sixteen threads");
+    check_dense(REG_CYCLES, soonest + 2, 32'h0000_0008, "sixteen threads");
+
+    // Writes to RETIRED, REPLAYS, DMA_WORDS and the other read-only
+    // registers between the clear and the read change nothing
+    check_dense(REG_RETIRED, 0, 32'h1234_5678, "sixteen threads, other writes", 1);
+    check_dense(REG_CYCLES, 0, 32'h0f0f_0f0f, "sixteen threads, other writes", 1);
+
+    // Back to back clears, the read taken from the last
+    clear_counters(0, 32'hffff_ffff);
+    clear_counters(0, 32'h0000_0000);
+    check_dense(REG_RETIRED, 0, 32'ha5a5_a5a5, "third clear in a row");
+
+    // REPLAYS and RETIRED with host writes of the spinning word every
+    // other cycle, then every cycle, which replays every fetch
+    stream_phases(REG_REPLAYS, 0, "fetch replays every other cycle");
+    stream_phases(REG_RETIRED, 0, "retired every other cycle");
+    stream_phases(REG_REPLAYS, 1, "fetch replays every other cycle, other writes");
+    fork
+      imem_stream(0, 1, 0);
+    join_none
+    repeat (64) @(posedge clk);
+    check_dense(REG_REPLAYS, 0, 32'h0000_0000, "fetch replays every cycle");
+    k = 0;
+    clear_counters();
+    read_after_clear(REG_RETIRED, k, value);
+    if (value != 0) fail($sformatf("RETIRED %0d with every fetch replayed", value));
+    stream_stop(1, "fetch replays every cycle");
+    unspin();
+
+    // DMA_WORDS in each direction
+    dma_phases(0);
+    dma_phases(1);
+
+    clear_workload();
+
+    // At rest after a clear: one thread's run under host writes of its
+    // first word, so that all four counters hold counts, then writes
+    // that must change none of them
+    clear_counters();
+    programs.next = HIGH_CODE;
+    code = programs.check_program();
+    place(code);
+    sync_imem();
+    thread_pc[3] = code.base;
+    fork
+      imem_stream(code.base / 16, 3, 0);
+    join_none
+    start_threads(16'h0008);
+    void'(model.run());
+    repeat (300) @(posedge clk);
+    stream_stop(3, "check program under host writes");
+    wait_idle(3000, "check program under host writes");
+    check_threads(16'h0008);
+    check_wmem(dma_word(3), 12);
+    check_dram();
+    foreach (addresses[i]) ring_read(addresses[i], held[i]);
+    $display("at rest: CYCLES %0d, RETIRED %0d, REPLAYS %0d, DMA_WORDS %0d", held[0], held[1], held[2], held[3]);
+    foreach (held[i]) if (held[i] == 0) fail($sformatf("%s reads 0 after the check program", counter_name(addresses[i])));
+    ignored_writes(32'hffff_ffff);
+    ignored_writes(32'h0000_0000);
+    ignored_writes($urandom());
+    foreach (addresses[i]) ring_read(addresses[i], again[i]);
+    if (again != held)
+      fail($sformatf("writes to RETIRED, REPLAYS, DMA_WORDS and read-only registers moved the counters from %0d %0d %0d %0d to %0d %0d %0d %0d",
+                     held[0], held[1], held[2], held[3], again[0], again[1], again[2], again[3]));
+    ring_expect(REG_RETIRED);
+    ring_expect(REG_DMA_WORDS);
+
+    // A clear at rest reads 0 everywhere
+    clear_counters(0, $urandom());
+    foreach (addresses[i]) begin
+      ring_read(addresses[i], value);
+      if (value != 0) fail($sformatf("%s %0d after a clear at rest", counter_name(addresses[i]), value));
+    end
+  endtask
+
+  task automatic test_clear_reset();
+    logic [31:0] value;
+    logic [31:0] rdata;
+    logic [1:0] status;
+    bit received;
+    int k;
+    int taken;
+    int answered_ok;
+    int answered_reset;
+    watchdog_us = 900;
+    load_spin();
+
+    // The first access after ring_rst_n is a clear, with every thread spinning
+    spin(16'hffff);
+    for (int i = 0; i < 2; i++) begin
+      logic [7:0] addr;
+      addr = i ? REG_RETIRED : REG_CYCLES;
+      ring_reset(8);
+      clear_counters(0, 32'hffff_ffff, 1);
+      k = 0;
+      read_after_clear(addr, k, value);
+      if (value != 8 * k - 1)
+        fail($sformatf("clear first after ring_rst_n: %s %0d ring_clk cycles later is %0d, expected %0d", counter_name(addr), k, value, 8 * k - 1));
+      else $display("clear first after ring_rst_n: %s %0d ring_clk cycles later: %0d", counter_name(addr), k, value);
+    end
+
+    // ring_rst_n in each ring_clk cycle of a clear: the clear takes effect
+    // in its usual cycle or not at all, and it does once its request has
+    // reached the clk side
+    taken = 0;
+    for (int offset = 0; offset < 24; offset++) begin
+      logic [31:0] previous;
+      int unsigned first;
+      ring_read(REG_CYCLES, previous);
+      @(negedge ring_clk);
+      fork
+        ring_try(1, REG_CYCLES, 32'h0000_0001 << offset, received, rdata, status, 40, 1);
+        begin
+          repeat (offset) @(posedge ring_clk);
+          ring_reset(8);
+        end
+      join
+      first = ring_job_first_edge;
+      repeat (20) @(posedge ring_clk);
+      ring_rx.delete();
+      ring_on_edge(0, 0, REG_CYCLES, 0, value, status);
+      k = ring_job_first_edge + 1 - (first + 5);
+      if (value == 8 * k - 1) begin
+        taken++;
+      end else begin
+        if (value <= previous)
+          fail($sformatf("ring_rst_n at cycle %0d of a clear: CYCLES %0d, neither cleared (%0d) nor above %0d", offset, value, 8 * k - 1, previous));
+        if (taken != 0) fail($sformatf("ring_rst_n at cycle %0d of a clear: not taken, though it was at an earlier cycle", offset));
+      end
+    end
+    $display("ring_rst_n in each of 24 ring_clk cycles of a clear: %0d clears took effect", taken);
+    if (taken == 0 || taken == 24) fail($sformatf("ring_rst_n in each cycle of a clear: %0d of 24 took effect, expected some but not all", taken));
+    unspin();
+
+    // A clear during rst_n is answered RESET, and one as the first access
+    // after rst_n is answered OK
+    spin(16'hffff);
+    fork
+      clk_reset(400);
+      begin
+        repeat (10) @(posedge ring_clk);
+        ring_raw(1, REG_CYCLES, 32'hffff_ffff, rdata, status);
+        if (status != RING_RESET) fail($sformatf("clear during rst_n: status %0d, expected RESET", status));
+      end
+    join
+    clear_counters();
+    ring_expect(REG_RUN);
+    ring_expect(REG_RETIRED);
+    ring_expect(REG_DMA_WORDS);
+    ring_read(REG_CYCLES, value);
+    if (value != 0) fail($sformatf("CYCLES %0d after rst_n and a clear", value));
+    ring_read(REG_REPLAYS, value);
+    if (value != 0) fail($sformatf("REPLAYS %0d after rst_n and a clear", value));
+    spin(16'hffff);
+    check_dense(REG_CYCLES, 0, 32'h0000_0000, "after rst_n");
+    check_dense(REG_RETIRED, 0, 32'h0000_0000, "after rst_n");
+
+    // rst_n in every few clk cycles of a clear, threads spinning: OK or
+    // RESET, and the counters cleared by the reset
+    answered_ok = 0;
+    answered_reset = 0;
+    for (int offset = 0; offset < 160; offset += 5) begin
+      @(negedge ring_clk);
+      fork
+        begin
+          ring_try(1, REG_CYCLES, 32'h0, received, rdata, status, 300, 1);
+          if (!received) fail($sformatf("rst_n at cycle %0d of a clear: no answer", offset));
+          else if (status == RING_OK) answered_ok++;
+          else if (status == RING_RESET) answered_reset++;
+          else fail($sformatf("rst_n at cycle %0d of a clear: status %0d", offset, status));
+        end
+        begin
+          repeat (offset) @(posedge clk);
+          clk_reset(64);
+        end
+      join
+      repeat (4) @(posedge ring_clk);
+      ring_read(REG_CYCLES, value);
+      if (value != 0) fail($sformatf("rst_n at cycle %0d of a clear: CYCLES %0d after it", offset, value));
+      ring_expect(REG_RETIRED);
+      ring_write(REG_START, 32'h0000_ffff);
+    end
+    $display("rst_n across a clear: %0d answered OK, %0d RESET", answered_ok, answered_reset);
+    if (answered_ok == 0 || answered_reset == 0) fail("rst_n across a clear: expected both OK and RESET answers");
+    check_dense(REG_CYCLES, 0, 32'h0000_0000, "after the rst_n sweep");
+
+    // Both resets together, then a clear first
+    fork
+      clk_reset(64);
+      ring_reset(8);
+    join
+    repeat (4) @(posedge ring_clk);
+    clear_counters();
+    ring_expect(REG_RETIRED);
+    spin(16'hffff);
+    check_dense(REG_RETIRED, 0, 32'h0000_0000, "after both resets");
+    unspin();
+    ring_expect(REG_DMA_WORDS);
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Run selection
 
   initial begin
@@ -2626,7 +3211,19 @@
 
   initial begin
     wait (test_started);
-    if (!(test_name inside {"isa", "random", "host", "dma", "ring", "bist", "reset", "workload", "ipc", "dma_store"})) begin
+    if (test_name == "clear") test_clear();
+    test_finished |= (test_name == "clear");
+  end
+
+  initial begin
+    wait (test_started);
+    if (test_name == "clear_reset") test_clear_reset();
+    test_finished |= (test_name == "clear_reset");
+  end
+
+  initial begin
+    wait (test_started);
+    if (!(test_name inside {"isa", "random", "host", "dma", "ring", "bist", "reset", "workload", "ipc", "dma_store", "clear", "clear_reset"})) begin
       fail($sformatf("unknown test %s", test_name));
       test_finished = 1;
     end
