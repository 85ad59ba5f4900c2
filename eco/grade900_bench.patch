--- a/tb/dpu_tb.sv
+++ b/tb/dpu_tb.sv
@@ -2547,15 +2547,70 @@
   // ---------------------------------------------------------------------------
   // clear and clear_reset: a ring write to CYCLES clears the four counters
 
-  // While clk and ring_clk keep one phase an access reaches the clk side a
-  // fixed number of cycles after its last flit. A read whose last flit goes
-  // in k ring_clk cycles after the clear's therefore returns the events of
-  // the 8k - 1 clk cycles between the clearing cycle and its own.
+  // The stop raises an access's request at the ring_clk edge after the one
+  // that takes its last flit, and the clk side takes it a fixed number of clk
+  // edges later. A read whose request comes N clk edges after the clear's
+  // therefore returns the events of the N - 1 clk cycles between the clearing
+  // cycle and its own. N is counted here, because clk and ring_clk need not
+  // keep one phase: at 1.25 ns it is 8k for k ring_clk cycles, at 1.111 ns
+  // mostly 9k.
   int unsigned clear_last_edge = 0;
   longint unsigned clear_cycle = 0;
   int last_k = 0;
   longint unsigned ring_sent_cycle = 0;
 
+  // clk edges before each ring_clk edge. A clk edge at the same instant as a
+  // ring_clk edge is marked, since whether it takes a request raised at that
+  // ring_clk edge is not determined.
+  longint unsigned clk_edges = 0;
+  realtime clk_edge_time = -1.0;
+  realtime clk_period_seen = 0.0;
+  realtime ring_edge_time = -1.0;
+  int unsigned ring_edge_count = 0;
+  longint unsigned clk_before_edge[int unsigned];
+  bit clk_on_edge[int unsigned];
+
+  always @(posedge clk) begin
+    clk_edges++;
+    if (clk_edge_time >= 0.0) clk_period_seen = $realtime - clk_edge_time;
+    clk_edge_time = $realtime;
+    if (ring_edge_count != 0 && ring_edge_time == $realtime) clk_on_edge[ring_edge_count - 1] = 1;
+  end
+
+  always @(posedge ring_clk) begin
+    if (clk_edge_time == $realtime) begin
+      clk_before_edge[ring_edge_count] = clk_edges - 1;
+      clk_on_edge[ring_edge_count] = 1;
+    end else begin
+      clk_before_edge[ring_edge_count] = clk_edges;
+      clk_on_edge[ring_edge_count] = 0;
+    end
+    ring_edge_time = $realtime;
+    ring_edge_count++;
+  end
+
+  // The clk edges from the request of an access whose last flit went in at
+  // ring_clk edge `first` to that of one whose last flit went in at `last`.
+  // A clk edge on either request's ring_clk edge may or may not take it, so
+  // the span then lies between low and high, else low equals high.
+  function automatic void request_span(int unsigned first, int unsigned last, output longint low, output longint high);
+    longint from;
+    longint to;
+    from = clk_before_edge[first + 1] + clk_on_edge[first + 1];
+    to = clk_before_edge[last + 1] + clk_on_edge[last + 1];
+    low = to - from - clk_on_edge[last + 1];
+    high = to - from + clk_on_edge[first + 1];
+    if (low != high)
+      $display("a clk edge meets the ring_clk edge of a request (edges %0d and %0d): %0d to %0d clk edges between the requests",
+               first + 1, last + 1, low, high);
+  endfunction
+
+  function automatic string expected_text(longint low, longint high);
+    if (low == high) return $sformatf("%0d", low);
+    if (high == low + 1) return $sformatf("%0d or %0d (a clk edge on a request's ring_clk edge)", low, high);
+    return $sformatf("%0d to %0d (clk edges on both requests' ring_clk edges)", low, high);
+  endfunction
+
   function automatic string counter_name(logic [7:0] addr);
     case (addr)
       REG_CYCLES: return "CYCLES";
@@ -2615,51 +2670,166 @@
   endtask
 
   // Every clk cycle holds an event of the counter, so the read is exactly
-  // 8k - 1 and the event of the clearing cycle is lost. With writes set the
+  // N - 1 and the event of the clearing cycle is lost. With writes set the
   // writes to RETIRED, REPLAYS and DMA_WORDS go between the clear and the read.
   task automatic check_dense(logic [7:0] addr, int k, logic [31:0] data, string what, bit writes = 0);
     logic [31:0] value;
+    longint low;
+    longint high;
     clear_counters(0, data);
     if (writes) ignored_writes(~data);
     read_after_clear(addr, k, value);
-    if (value != 8 * k - 1)
-      fail($sformatf("%s: %s read %0d ring_clk cycles after a clear is %0d, expected %0d with an event every cycle",
-                     what, counter_name(addr), k, value, 8 * k - 1));
+    request_span(clear_last_edge, clear_last_edge + k, low, high);
+    if (value < low - 1 || value > high - 1)
+      fail($sformatf("%s: %s read %0d ring_clk cycles after a clear is %0d, expected %s with an event every cycle",
+                     what, counter_name(addr), k, value, expected_text(low - 1, high - 1)));
     else $display("%s: %s %0d ring_clk cycles after a clear: %0d", what, counter_name(addr), k, value);
   endtask
 
-  // Events every `period` clk cycles, a divisor of 8, measured once at
-  // each phase. At exactly one phase an event falls in the clearing cycle
-  // and one in the read's, and neither is counted, so that phase reads
-  // 8k / period - 1 and the others 8k / period.
-  function automatic void check_phases(string what, logic [7:0] addr, int period, int k[], logic [31:0] value[]);
-    int full;
-    int low;
-    int high;
+  // Events every `period` clk cycles, measured at each phase of the events
+  // against the clear's request. A run whose requests are N clk edges apart
+  // counts the events strictly between the clearing cycle and the read's, so
+  // where N is a multiple of the period exactly one phase, the one with an
+  // event in the clearing cycle and one in the read's, reads N / period - 1
+  // and the others N / period. The clearing cycle lies a fixed number of
+  // cycles, the offset, after the request edge, and one offset must hold for
+  // every run.
+  typedef struct {
+    int k;
+    int shift;
+    logic [31:0] value;
+    int unsigned first;
+    int unsigned last;
+    longint event_cycle;
+  } phase_run_t;
+
+  function automatic longint modulo(longint number, int period);
+    return ((number % period) + period) % period;
+  endfunction
+
+  function automatic longint request_cycle(int unsigned last_flit);
+    return clk_before_edge[last_flit + 1] + clk_on_edge[last_flit + 1];
+  endfunction
+
+  function automatic int phase_of(phase_run_t run, int period);
+    return modulo(run.event_cycle - request_cycle(run.first), period);
+  endfunction
+
+  // A run pins its phase only with no clk edge on either request's ring_clk
+  // edge, and every phase must be seen at one span, as the locked check sees
+  // them all at 8k. The phase returned is one that the best covered span
+  // lacks, and of two spans that cover as many phases the one with more runs
+  // counts as better, since it is the one that a new run most likely gets.
+  function automatic bit run_clean(phase_run_t run);
+    return !clk_on_edge[run.first + 1] && !clk_on_edge[run.last + 1];
+  endfunction
+
+  function automatic longint span_of(phase_run_t run);
+    return request_cycle(run.last) - request_cycle(run.first);
+  endfunction
+
+  function automatic int missing_phase(phase_run_t runs[$], int period);
+    int best_missing;
+    int best_count;
+    best_missing = 0;
+    best_count = -1;
+    foreach (runs[i]) begin
+      bit seen[int];
+      int count;
+      int missing;
+      if (!run_clean(runs[i])) continue;
+      count = 0;
+      foreach (runs[j]) begin
+        if (run_clean(runs[j]) && span_of(runs[j]) == span_of(runs[i])) begin
+          seen[phase_of(runs[j], period)] = 1;
+          count++;
+        end
+      end
+      missing = -1;
+      for (int phase = 0; phase < period; phase++) begin
+        if (seen.exists(phase)) count += 1000;
+        else if (missing < 0) missing = phase;
+      end
+      if (missing < 0) return -1;
+      if (count > best_count) begin
+        best_count = count;
+        best_missing = missing;
+      end
+    end
+    return best_missing;
+  endfunction
+
+  // Events strictly between cycles from + offset and to + offset
+  function automatic longint events_between(longint from, longint to, longint event_cycle, int period, int offset);
+    longint gap;
+    gap = modulo(event_cycle - from - offset, period);
+    if (gap == 0) gap = period;
+    if (gap >= to - from) return 0;
+    return (to - from - 1 - gap) / period + 1;
+  endfunction
+
+  // A clk edge on a request's ring_clk edge can take the request one edge
+  // early, so both are tried there
+  function automatic bit run_fits(phase_run_t run, int period, int offset, output bit lost);
+    longint from;
+    longint to;
+    lost = 0;
+    for (int early_from = 0; early_from <= clk_on_edge[run.first + 1]; early_from++) begin
+      for (int early_to = 0; early_to <= clk_on_edge[run.last + 1]; early_to++) begin
+        from = request_cycle(run.first) - early_from;
+        to = request_cycle(run.last) - early_to;
+        if (run.value == events_between(from, to, run.event_cycle, period, offset)) begin
+          lost = (modulo(run.event_cycle - from - offset, period) == 0);
+          return 1;
+        end
+      end
+    end
+    return 0;
+  endfunction
+
+  function automatic void check_phases(string what, logic [7:0] addr, int period, phase_run_t runs[$]);
+    int fitting;
     int lost;
+    bit run_lost;
+    bit all_fit;
     string values;
-    full = 8 * k[0] / period;
-    low = 0;
-    high = 0;
-    lost = 0;
+    string phases;
     values = "";
-    foreach (value[i]) begin
-      values = {values, $sformatf(" %0d", value[i])};
-      if (value[i] == full) high++;
-      if (value[i] == full - 1) begin
-        low++;
-        lost = i;
+    phases = "";
+    foreach (runs[i]) begin
+      longint low;
+      longint high;
+      request_span(runs[i].first, runs[i].last, low, high);
+      values = {values, $sformatf(" %0d", runs[i].value)};
+      phases = {phases, $sformatf(" %0d of %s", phase_of(runs[i], period), expected_text(low, high))};
+      if (runs[i].k != runs[0].k) fail($sformatf("%s: reads at %0d and %0d ring_clk cycles after the clear", what, runs[0].k, runs[i].k));
+    end
+    if (missing_phase(runs, period) >= 0)
+      fail($sformatf("%s: phase %0d not reached at one span in %0d runs, phases and spans%s", what, missing_phase(runs, period), runs.size(), phases));
+    fitting = 0;
+    lost = -1;
+    for (int offset = 0; offset < period; offset++) begin
+      int offset_lost;
+      offset_lost = -1;
+      all_fit = 1;
+      foreach (runs[i]) begin
+        if (!run_fits(runs[i], period, offset, run_lost)) all_fit = 0;
+        else if (run_lost) offset_lost = i;
+      end
+      if (all_fit) begin
+        if (fitting == 0) lost = offset_lost;
+        fitting++;
       end
     end
-    foreach (k[i]) begin
-      if (k[i] != k[0]) fail($sformatf("%s: reads at %0d and %0d ring_clk cycles after the clear", what, k[0], k[i]));
-    end
-    if (low != 1 || high != period - 1)
-      fail($sformatf("%s: %s read %0d ring_clk cycles after a clear is%s at phases 0 to %0d, expected %0d at one phase and %0d at the others",
-                     what, counter_name(addr), k[0], values, period - 1, full - 1, full));
-    else
+    if (fitting == 0)
+      fail($sformatf("%s: %s read %0d ring_clk cycles after a clear is%s at phases 0 to %0d, which no clearing cycle explains (phases and spans%s)",
+                     what, counter_name(addr), runs[0].k, values, runs.size() - 1, phases));
+    else if (fitting == 1 && lost >= 0)
       $display("%s: %s %0d ring_clk cycles after a clear:%s, so at phase %0d an event fell in the clearing cycle and was lost",
-               what, counter_name(addr), k[0], values, lost);
+               what, counter_name(addr), runs[0].k, values, runs[lost].shift);
+    else
+      $display("%s: %s %0d ring_clk cycles after a clear:%s, as expected with the event of the clearing cycle lost (phases and spans%s)",
+               what, counter_name(addr), runs[0].k, values, phases);
   endfunction
 
   // Every thread spins on a jump to itself at address 0, so that each pick
@@ -2694,6 +2864,7 @@
   // Host writes of an instruction memory word with its own contents, one
   // every `period` cycles at a phase `shift` cycles from a ring_clk edge
   bit stream_on = 0;
+  bit stream_running = 0;
   longint unsigned stream_fires[$];
 
   always @(posedge clk) begin
@@ -2703,16 +2874,21 @@
   task automatic imem_stream(int word, int period, int shift);
     stream_fires.delete();
     stream_on = 1;
+    stream_running = 1;
     @(posedge ring_clk);
     repeat (shift + 1) @(posedge clk);
     while (stream_on) begin
       host_write(imem_host_addr(word), model.imem[word]);
       repeat (period) @(posedge clk);
     end
+    stream_running = 0;
   endtask
 
+  // The writer can still be waiting out its period, and at a clock ratio
+  // other than 8 it would then carry on into the next stream
   task automatic stream_stop(int period, string what);
     stream_on = 0;
+    wait (!stream_running);
     host_wait();
     for (int i = 1; i < stream_fires.size(); i++) begin
       if (stream_fires[i] - stream_fires[i - 1] != period) begin
@@ -2723,22 +2899,32 @@
   endtask
 
   // Fetch replays every other cycle from host writes of the spinning
-  // threads' word; the other picks retire
+  // threads' word; the other picks retire. A shift moves the writes by one
+  // cycle, and shifts are added until every phase against the clear's request
+  // has been seen.
   task automatic stream_phases(logic [7:0] addr, bit writes, string what);
-    int k[] = new[2];
-    logic [31:0] value[] = new[2];
-    foreach (k[shift]) begin
+    phase_run_t runs[$];
+    phase_run_t run;
+    for (int attempt = 0; attempt < 10; attempt++) begin
+      if (attempt < 2) run.shift = attempt;
+      else if (missing_phase(runs, 2) < 0) break;
+      else run.shift = modulo(runs[$].shift + missing_phase(runs, 2) - phase_of(runs[$], 2), 2);
       fork
-        imem_stream(0, 2, shift);
+        imem_stream(0, 2, run.shift);
       join_none
       repeat (64) @(posedge clk);
-      clear_counters(0, 32'h5d50_0000 + shift);
+      clear_counters(0, 32'h5d50_0000 + run.shift);
       if (writes) ignored_writes(32'hffff_ffff);
-      k[shift] = k[0];
-      read_after_clear(addr, k[shift], value[shift]);
+      run.k = (attempt == 0) ? 0 : runs[0].k;
+      read_after_clear(addr, run.k, run.value);
       stream_stop(2, what);
+      run.first = clear_last_edge;
+      run.last = clear_last_edge + run.k;
+      run.event_cycle = (stream_fires.size() != 0) ? stream_fires[0] : 0;
+      if (stream_fires.size() == 0) fail($sformatf("%s: no host write went in", what));
+      runs.push_back(run);
     end
-    check_phases(what, addr, 2, k, value);
+    check_phases(what, addr, 2, runs);
   endtask
 
   // A 128-word DMA with a word every four cycles, moved on by one clk
@@ -2756,27 +2942,34 @@
   task automatic dma_phases(bit to_dram);
     dpu_prog code;
     string what;
-    int k[] = new[4];
-    logic [31:0] value[] = new[4];
-    longint unsigned lead[4];
+    phase_run_t runs[$];
+    phase_run_t run;
+    longint lead[$];
+    bit lead_on_edge[$];
     if (to_dram) what = "DMA to DRAM, a word every 4 cycles";
     else what = "DMA from DRAM, a word every 4 cycles";
     programs.next = 32'h0400;
     code = programs.dma_program(32'h0600_0000 + (32'(to_dram) << 16), 512, 128, to_dram, 1);
     place(code);
     sync_imem();
-    foreach (k[delay]) begin
+    for (int attempt = 0; attempt < 16; attempt++) begin
       longint unsigned answered;
-      dram.beat_delay = 8 + delay;
+      int unsigned start_last;
+      int answer_cycles;
+      if (attempt < 4) run.shift = attempt;
+      else if (missing_phase(runs, 4) < 0) break;
+      else run.shift = modulo(runs[$].shift + missing_phase(runs, 4) - phase_of(runs[$], 4), 4);
+      dram.beat_delay = 8 + run.shift;
       dram.beat_gap = 2;
       beat_cycles.delete();
       beat_log = 1;
       thread_pc[1] = code.base;
       start_threads(16'h0002);
+      start_last = ring_job_first_edge + 5;
       void'(model.run());
       clear_counters();
-      k[delay] = k[0];
-      read_after_clear(REG_DMA_WORDS, k[delay], value[delay]);
+      run.k = (attempt == 0) ? 0 : runs[0].k;
+      read_after_clear(REG_DMA_WORDS, run.k, run.value);
       answered = cycle;
       wait_idle(2000, what);
       beat_log = 0;
@@ -2786,8 +2979,12 @@
       // The second beats, which complete the words, must keep their pace
       // from before the clear until after the read reached the clk side.
       // Its answer's five flits leave at consecutive ring_clk edges after
-      // that, so the read arrived more than 32 cycles before the answer ended.
-      lead[delay] = 0;
+      // that, so the read arrived more than four ring_clk periods of clk
+      // cycles (32 at 1.25 ns) before the answer ended.
+      answer_cycles = $rtoi(40.0 / clk_period_seen);
+      run.first = clear_last_edge;
+      run.last = clear_last_edge + run.k;
+      run.event_cycle = 0;
       if (beat_cycles.size() != 256) begin
         fail($sformatf("%s: %0d beats, expected 256", what, beat_cycles.size()));
       end else begin
@@ -2797,19 +2994,30 @@
             break;
           end
         end
-        if (beat_cycles[1] >= clear_cycle || beat_cycles[255] + 32 <= answered)
+        if (beat_cycles[1] >= clear_cycle || beat_cycles[255] + answer_cycles <= answered)
           fail($sformatf("%s: words from cycle %0d to %0d do not cover the clear sent at %0d and the read answered at %0d",
                          what, beat_cycles[1], beat_cycles[255], clear_cycle, answered));
-        lead[delay] = clear_cycle - beat_cycles[1];
+        run.event_cycle = beat_cycles[1];
       end
+      runs.push_back(run);
+
+      // The delay moves the first word by one cycle a step, counted from the
+      // START write's request, whose ring_clk edge need not keep one phase
+      // with the clear's
+      lead.push_back(run.event_cycle - request_cycle(start_last));
+      lead_on_edge.push_back(clk_on_edge[start_last + 1]);
       clear_counters();
       ring_expect(REG_DMA_WORDS);
     end
-    foreach (lead[delay]) begin
-      if (lead[delay] != lead[0] - delay)
-        fail($sformatf("%s: first word %0d cycles before the clear with a delay of %0d, expected %0d", what, lead[delay], delay, lead[0] - delay));
+    // A clk edge on a START request's ring_clk edge can only start that run
+    // one cycle early
+    foreach (lead[i]) begin
+      longint expected;
+      expected = lead[0] + runs[i].shift - runs[0].shift;
+      if (lead[i] < expected - lead_on_edge[i] || lead[i] > expected + lead_on_edge[0])
+        fail($sformatf("%s: first word %0d cycles after the START request with a delay of %0d, expected %0d", what, lead[i], runs[i].shift, expected));
     end
-    check_phases(what, REG_DMA_WORDS, 4, k, value);
+    check_phases(what, REG_DMA_WORDS, 4, runs);
     check_threads(16'h0002);
     if (to_dram) check_dram();
     else check_wmem(512, 128);
@@ -2867,6 +3075,8 @@
       logic [7:0] addresses[4];
       logic [31:0] value[4];
       int k[4];
+      longint low[4];
+      longint high[4];
       addresses = '{REG_CYCLES, REG_RETIRED, REG_REPLAYS, REG_DMA_WORDS};
       clear_counters(0, $urandom());
       if (round % 2 == 1) clear_counters(0, $urandom());
@@ -2876,14 +3086,15 @@
       end
       $display("workload round %0d: CYCLES %0d, RETIRED %0d, REPLAYS %0d, DMA_WORDS %0d at %0d, %0d, %0d, %0d ring_clk cycles after %0d clears",
                round, value[0], value[1], value[2], value[3], k[0], k[1], k[2], k[3], 1 + round % 2);
-      if (value[0] != 8 * k[0] - 1)
-        fail($sformatf("workload round %0d: CYCLES %0d ring_clk cycles after a clear is %0d, expected %0d", round, k[0], value[0], 8 * k[0] - 1));
-      if (value[1] == 0 || value[1] > 8 * k[1] - 1)
-        fail($sformatf("workload round %0d: RETIRED %0d ring_clk cycles after a clear is %0d, expected 1 to %0d", round, k[1], value[1], 8 * k[1] - 1));
-      if (value[2] == 0 || value[2] > 8 * k[2] - 1)
-        fail($sformatf("workload round %0d: REPLAYS %0d ring_clk cycles after a clear is %0d, expected 1 to %0d", round, k[2], value[2], 8 * k[2] - 1));
-      if (value[3] == 0 || value[3] > 4 * k[3])
-        fail($sformatf("workload round %0d: DMA_WORDS %0d ring_clk cycles after a clear is %0d, expected 1 to %0d", round, k[3], value[3], 4 * k[3]));
+      foreach (k[i]) request_span(clear_last_edge, clear_last_edge + k[i], low[i], high[i]);
+      if (value[0] < low[0] - 1 || value[0] > high[0] - 1)
+        fail($sformatf("workload round %0d: CYCLES %0d ring_clk cycles after a clear is %0d, expected %s", round, k[0], value[0], expected_text(low[0] - 1, high[0] - 1)));
+      if (value[1] == 0 || value[1] > high[1] - 1)
+        fail($sformatf("workload round %0d: RETIRED %0d ring_clk cycles after a clear is %0d, expected 1 to %0d", round, k[1], value[1], high[1] - 1));
+      if (value[2] == 0 || value[2] > high[2] - 1)
+        fail($sformatf("workload round %0d: REPLAYS %0d ring_clk cycles after a clear is %0d, expected 1 to %0d", round, k[2], value[2], high[2] - 1));
+      if (value[3] == 0 || value[3] > high[3] / 2)
+        fail($sformatf("workload round %0d: DMA_WORDS %0d ring_clk cycles after a clear is %0d, expected 1 to %0d", round, k[3], value[3], high[3] / 2));
     end
     host_wait();
     wait_idle(30000, "workload under clears");
@@ -3010,6 +3221,8 @@
     int taken;
     int answered_ok;
     int answered_reset;
+    longint low;
+    longint high;
     watchdog_us = 900;
     load_spin();
 
@@ -3022,8 +3235,9 @@
       clear_counters(0, 32'hffff_ffff, 1);
       k = 0;
       read_after_clear(addr, k, value);
-      if (value != 8 * k - 1)
-        fail($sformatf("clear first after ring_rst_n: %s %0d ring_clk cycles later is %0d, expected %0d", counter_name(addr), k, value, 8 * k - 1));
+      request_span(clear_last_edge, clear_last_edge + k, low, high);
+      if (value < low - 1 || value > high - 1)
+        fail($sformatf("clear first after ring_rst_n: %s %0d ring_clk cycles later is %0d, expected %s", counter_name(addr), k, value, expected_text(low - 1, high - 1)));
       else $display("clear first after ring_rst_n: %s %0d ring_clk cycles later: %0d", counter_name(addr), k, value);
     end
 
@@ -3048,11 +3262,12 @@
       ring_rx.delete();
       ring_on_edge(0, 0, REG_CYCLES, 0, value, status);
       k = ring_job_first_edge + 1 - (first + 5);
-      if (value == 8 * k - 1) begin
+      request_span(first + 5, ring_job_first_edge + 1, low, high);
+      if (value >= low - 1 && value <= high - 1) begin
         taken++;
       end else begin
         if (value <= previous)
-          fail($sformatf("ring_rst_n at cycle %0d of a clear: CYCLES %0d, neither cleared (%0d) nor above %0d", offset, value, 8 * k - 1, previous));
+          fail($sformatf("ring_rst_n at cycle %0d of a clear: CYCLES %0d, neither cleared (%s) nor above %0d", offset, value, expected_text(low - 1, high - 1), previous));
         if (taken != 0) fail($sformatf("ring_rst_n at cycle %0d of a clear: not taken, though it was at an earlier cycle", offset));
       end
     end
