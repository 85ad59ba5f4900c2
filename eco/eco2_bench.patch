--- a/tb/dpu_cluster_tb.sv
+++ b/tb/dpu_cluster_tb.sv
@@ -1928,6 +1928,101 @@
       end
     end
     clk_reset_pulse();
+    status_reset_sweep();
+  endtask
+
+  // A cell of word 171 in DPU 5's working memory bank 3 stuck at 0, which
+  // sets fail bit 67
+  localparam string STUCK_MACRO = "g_dpu[5].u_dpu.u_wmem.g_pair[1].u_pair.g_bank[1].u_bank.u_macro";
+  localparam int STUCK_FAIL_BIT = 67;
+
+  // rst_n after a failed run, with the TAP capturing BIST_STATUS. The pin is
+  // asserted so that the sequencer's clear, about three clk cycles later,
+  // falls in steps of four clk cycles from eight cycles before the rising
+  // edge two ahead of Capture-DR to a quarter of a tck cycle after Capture-DR.
+  // The capture must give the run's status or the cleared one, never a pass
+  // and never a mix.
+  task automatic status_reset_sweep();
+    logic [99:0] failed;
+    logic [99:0] status;
+    logic [3:0] flags;
+    real start_time;
+    real capture_time;
+    real edge_time;
+    real offset;
+    longint ticket;
+    int kept;
+    int cleared;
+    bit first;
+
+    failed = '0;
+    failed[3:0] = 4'b1001;
+    failed[STUCK_FAIL_BIT] = 1'b1;
+    macro_fault_pkg::target = STUCK_MACRO;
+    macro_fault_pkg::address = 171;
+    macro_fault_pkg::bit_index = 40;
+    macro_fault_pkg::value = 1'b0;
+    -> macro_fault_pkg::moved;
+
+    step("rst_n at the capture of a failed run's BIST_STATUS");
+    kept = 0;
+    cleared = 0;
+    first = 1;
+    for (offset = -8.0 * clk_period; offset <= 4.5 * tck_half; offset += 4.0 * clk_period) begin
+      clk_cycles(100);
+      bist_start();
+      start_time = $realtime;
+      if (first) begin
+        first = 0;
+        bist_run_to_done(start_time, status);
+        if (status !== failed)
+          fail($sformatf("BIST_STATUS after a run with a stuck cell: flags %b, fail bits %h, expected %b and %h",
+                         status[3:0], status[99:4], failed[3:0], failed[99:4]));
+      end else begin
+        tap_load(IR_BIST_STATUS);
+        do bist_poll(flags, capture_time);
+        while (flags[0] !== 1'b1 && capture_time - start_time < 20000.0 * clk_period);
+        if (flags !== 4'b1001) fail($sformatf("BIST_STATUS %b at the end of a run with a stuck cell, expected 1001", flags));
+      end
+
+      // The scan starts at the next falling edge, so the rising edge two
+      // ahead of Capture-DR comes one tck cycle from here
+      repeat (4) @(posedge tck);
+      edge_time = $realtime + 2.0 * tck_half;
+      tap_requests.push_back('{kind: TAP_DR, tms: 1'b0, length: 104, data_in: 128'hb, check: TAP_STATUS});
+      tap_tickets++;
+      ticket = tap_tickets;
+      #(edge_time + offset - 3.0 * clk_period - $realtime);
+      rst_n = 0;
+      release_clk_go = 1;
+      while (tap_served < ticket) @(tap_served);
+      status = tap_data_out[99:0];
+      if (tap_capture_time < edge_time + 4.0 * tck_half - 0.1 || tap_capture_time > edge_time + 4.0 * tck_half + 0.1)
+        fail($sformatf("Capture-DR at %0.3f ns, expected %0.3f", tap_capture_time, edge_time + 4.0 * tck_half));
+      if (status === failed) begin
+        kept++;
+        $display("clear %0.1f ns after the edge two ahead of Capture-DR: the run's status", offset);
+      end else if (status === '0) begin
+        cleared++;
+        $display("clear %0.1f ns after the edge two ahead of Capture-DR: cleared", offset);
+      end else if (status[3:0] === 4'b0001 && status[99:4] === '0) begin
+        fail($sformatf("clear %0.1f ns after the edge two ahead of Capture-DR: BIST_STATUS reads as a pass", offset));
+      end else begin
+        fail($sformatf("clear %0.1f ns after the edge two ahead of Capture-DR: flags %b, fail bits %h, neither the run's nor all 0",
+                       offset, status[3:0], status[99:4]));
+      end
+      wait (rst_n === 1'b1);
+    end
+    $display("%0d captures gave the failed run's status, %0d the cleared one", kept, cleared);
+    if (kept == 0 || cleared == 0) fail("the clears did not fall on both sides of the capture");
+
+    step("BIST_STATUS after rst_n");
+    bist_read_all(status);
+    if (status !== '0) fail($sformatf("BIST_STATUS after rst_n: flags %b, fail bits %h, expected all 0", status[3:0], status[99:4]));
+    macro_fault_pkg::target = "";
+    -> macro_fault_pkg::moved;
+    shadow.delete();
+    clk_reset_pulse();
   endtask
 
   // ---------------------------------------------------------------------
@@ -2781,6 +2876,453 @@
   endtask
 
   // ---------------------------------------------------------------------
+  // Test: bist_ring_reset
+
+  // First ring_req_ready seen out of ring_rst_n while the watch is on
+  bit ready_watch = 0;
+  real ready_time = 0.0;
+
+  always @(posedge ring_clk) begin
+    if (ready_watch && ring_rst_n && ring_req_ready === 1'b1 && ready_time == 0.0) ready_time = $realtime;
+  end
+
+  // One accepted run with ring_rst_n at its minimum length from `offset` clk
+  // cycles after the start toggle. A read of DPU 0's ID is raised with the
+  // reset and held through it, or raised after the release, and must wait
+  // for done.
+  task automatic ring_reset_in_run(int offset, bit held);
+    logic [3:0] flags;
+    logic [99:0] status;
+    logic [1:0] ring_status;
+    logic [31:0] ring_data;
+    bit dropped;
+    real issued;
+    real toggle_time;
+    real capture_time;
+    real last_busy;
+    real lag;
+    longint ticket;
+    string label;
+
+    label = $sformatf("ring_rst_n %0d clk cycles after the start toggle, read %s", offset,
+                      held ? "held through it" : "raised after it");
+    clk_cycles(100);
+    bist_start();
+
+    // The start toggles on the falling tck edge in Update-DR, half a cycle
+    // before the scan ends
+    toggle_time = $realtime - tck_half;
+    if (toggle_time + offset * clk_period < $realtime) fail($sformatf("%s: the start scan ended after that", label));
+    else #(toggle_time + offset * clk_period - $realtime);
+    ring_rst_n = 0;
+    ready_time = 0.0;
+    ready_watch = 1;
+    if (held) ticket = ring_submit(0, 0, REG_ID, '0, 0, RING_EXPECT, id_value(0), '1);
+    #(8.0 * 2.0 * ring_half);
+    ring_rst_n = 1;
+    if (!held) ticket = ring_submit(0, 0, REG_ID, '0, 1, RING_EXPECT, id_value(0), '1);
+
+    tap_load(IR_BIST_STATUS);
+    last_busy = toggle_time;
+    forever begin
+      bist_poll(flags, capture_time);
+      if (flags[0]) break;
+      if (flags[2:1] !== 2'b01) begin
+        fail($sformatf("%s: BIST_STATUS %b, expected busy", label, flags));
+        break;
+      end
+      last_busy = capture_time;
+      if (capture_time - toggle_time > 20000.0 * clk_period) begin
+        fail($sformatf("%s: BIST not done within 20,000 clk cycles of the start", label));
+        break;
+      end
+    end
+    ready_watch = 0;
+    ring_collect(ticket, ring_status, ring_data, dropped, issued);
+
+    // Done reaches tck through two flip-flops, so a capture that saw busy
+    // places done no earlier than three tck cycles before it
+    lag = 3.0 * 2.0 * tck_half;
+    $display("%s: busy seen %0.0f and done %0.0f clk cycles after the toggle; ring_req_ready high from %0.0f, read taken at %0.0f",
+             label, (last_busy - toggle_time) / clk_period, (capture_time - toggle_time) / clk_period,
+             ready_time == 0.0 ? -1.0 : (ready_time - toggle_time) / clk_period, (issued - toggle_time) / clk_period);
+    if (ready_time != 0.0 && ready_time < last_busy - lag)
+      fail($sformatf("%s: ring_req_ready high %0.0f clk cycles after the toggle, while BIST was busy until at least %0.0f",
+                     label, (ready_time - toggle_time) / clk_period, (last_busy - lag - toggle_time) / clk_period));
+    if (!dropped && issued < last_busy - lag)
+      fail($sformatf("%s: the read was taken %0.0f clk cycles after the toggle, while BIST was busy until at least %0.0f",
+                     label, (issued - toggle_time) / clk_period, (last_busy - lag - toggle_time) / clk_period));
+    bist_read_all(status);
+    if (status[2:0] !== 3'b001 || status[99:3] !== '0)
+      fail($sformatf("%s: BIST_STATUS after the run: flags %b, fail bits %h", label, status[3:0], status[99:4]));
+    shadow.delete();
+  endtask
+
+  task automatic test_bist_ring_reset();
+    step("ring_rst_n during a run, with a ring read held through it");
+    ring_reset_in_run(200, 1);
+    ring_reset_in_run(1000, 1);
+
+    step("ring_rst_n during a run, with a ring read raised after it");
+    ring_reset_in_run(600, 0);
+
+    // The sequencer takes the start five cycles after the toggle and holds
+    // the host link and the ring off for 48 before it checks them
+    step("ring_rst_n in the hold-off of the start");
+    ring_reset_in_run(25, 1);
+    ring_reset_in_run(45, 0);
+
+    step("the ring and the host link after the runs");
+    clk_reset_pulse();
+    clk_cycles(10);
+    ring_expect(0, REG_ID, id_value(0));
+    host_write(8'h01, 12'h010, random128());
+    host_read(0, 12'h010);
+    host_drain();
+  endtask
+
+  // ---------------------------------------------------------------------
+  // Test: host_store_odd
+
+  // All but the last thread of one DPU store to word 0 at every pick, an odd
+  // count in either build, while the host reads and writes that DPU's other
+  // bank 0 words with four requests outstanding. The host must get the bank
+  // within a bound, and a read of another DPU must not wait on it for longer
+  // than the requests ahead of it allow.
+  localparam int STORE_DPU = 5;
+  localparam int OTHER_DPU = 0;
+  localparam int STORE_COUNT = THREADS - 1;
+  localparam logic [31:0] STORE_THREADS = 32'((64'd1 << STORE_COUNT) - 1);
+  localparam int STORE_OUTSTANDING = 4;
+
+  // The host's longest wait for a bank with no DMA is 3 + 2u cycles, where u
+  // counts the urgent core accesses there, at most one a running thread
+  localparam int HOST_BANK_WAIT = 3 + 2 * STORE_COUNT;
+
+  // Each request ahead in order adds its own wait and one transfer slot of
+  // the link, which carries a transfer every two cycles
+  localparam int HOST_REQUEST_STEP = HOST_BANK_WAIT + 2;
+
+  // A core access loses to the host and stores' writes at most four times and
+  // is refused at most once
+  localparam int STORE_REPLAYS = 5;
+
+  typedef struct {
+    longint order;
+    longint pushed;
+    bit write;
+    logic [11:0] addr;
+    bit late;
+  } store_request_t;
+
+  store_request_t store_pending[$];
+  bit store_traffic = 0;
+  bit store_watch = 0;
+  int store_row;
+  bit store_write_next;
+  bit store_word0_due;
+  logic [127:0] store_word0;
+  longint store_read_bound;
+  longint store_completed;
+  longint store_longest;
+  int store_late;
+  longint other_order = 0;
+  longint other_pushed;
+  longint other_bound;
+  int other_ahead;
+  longint other_wait;
+  bit other_late;
+
+  function automatic void store_late_request(string message);
+    store_late++;
+    if (store_late <= 5) fail(message);
+  endfunction
+
+  always @(posedge clk) begin
+    int answered;
+
+    // An answered read shows that it and every earlier request of its DPU
+    // have been served
+    answered = -1;
+    foreach (store_pending[i]) if (!store_pending[i].write && store_pending[i].order <= host_answered) answered = i;
+    for (int i = 0; i <= answered; i++) begin
+      store_request_t done;
+      done = store_pending.pop_front();
+      if (!done.write && cycle - done.pushed > store_longest) store_longest = cycle - done.pushed;
+      store_completed++;
+    end
+
+    if (store_watch) begin
+      foreach (store_pending[i]) begin
+        if (!store_pending[i].late && cycle - store_pending[i].pushed > store_read_bound) begin
+          if (!store_pending[i].write) begin
+            store_pending[i].late = 1;
+            store_late_request($sformatf("host read of DPU %0d word %h not answered %0d cycles after it was queued, bound %0d (%0d requests answered so far)",
+                                         STORE_DPU, store_pending[i].addr, cycle - store_pending[i].pushed,
+                                         store_read_bound, store_completed));
+          end else if (host_accepted_count < store_pending[i].order) begin
+            store_pending[i].late = 1;
+            store_late_request($sformatf("host write of DPU %0d word %h not accepted %0d cycles after it was queued, bound %0d (host_req_ready %b)",
+                                         STORE_DPU, store_pending[i].addr, cycle - store_pending[i].pushed,
+                                         store_read_bound, host_req_ready));
+          end
+        end
+      end
+      if (other_order != 0 && !other_late && host_answered < other_order && cycle - other_pushed > other_bound) begin
+        other_late = 1;
+        fail($sformatf("host read of DPU %0d not answered %0d cycles after it was queued behind %0d requests to DPU %0d, bound %0d",
+                       OTHER_DPU, cycle - other_pushed, other_ahead, STORE_DPU, other_bound));
+      end
+    end
+    if (other_order != 0 && other_wait < 0 && host_answered >= other_order) other_wait = cycle - other_pushed;
+
+    // Rows 1 to 255 of bank 0 in turn, each read and then written, with a
+    // read of word 0 after every 16 rows
+    if (store_traffic && store_pending.size() < STORE_OUTSTANDING) begin
+      store_request_t request;
+      request.late = 0;
+      request.pushed = cycle;
+      if (store_word0_due) begin
+        request.write = 0;
+        request.addr = 12'h000;
+        host_read_expect(STORE_DPU, request.addr, {store_word0[127:32], 32'h0});
+        store_word0_due = 0;
+      end else begin
+        request.write = store_write_next;
+        request.addr = 12'(8 * store_row);
+        if (store_write_next) begin
+          host_write(8'(1 << STORE_DPU), request.addr, random128());
+          store_row = store_row == 255 ? 1 : store_row + 1;
+          store_word0_due = store_row % 16 == 0;
+        end else begin
+          host_read(STORE_DPU, request.addr);
+        end
+        store_write_next = !store_write_next;
+      end
+      request.order = host_pushed;
+      store_pending.push_back(request);
+    end
+  end
+
+  task automatic test_host_store_odd();
+    longint start;
+    longint queued;
+    longint store_idle;
+    longint other_idle;
+    logic [31:0] retired;
+    logic [31:0] retired_before;
+    logic [31:0] replays;
+    logic [31:0] run;
+
+    step($sformatf("host traffic to DPU %0d while %0d threads store to its bank 0", STORE_DPU, STORE_COUNT));
+    ring_write(STORE_DPU, REG_STOP, ALL_THREADS);
+    ring_write(OTHER_DPU, REG_STOP, ALL_THREADS);
+    wait_stopped(STORE_DPU, ALL_THREADS);
+    wait_stopped(OTHER_DPU, ALL_THREADS);
+
+    // sw x0, 0(x0) in every lane, so that sequential flow wraps at 0x1ffc
+    for (int w = 0; w < IMEM_WORDS; w++) host_write(8'(1 << STORE_DPU), imem_host_addr(w), {4{enc_sw(0, 0, 0)}});
+    store_word0 = random128() | 128'h1;
+    host_write(8'(1 << STORE_DPU), 12'h000, store_word0);
+    for (int k = 1; k < 256; k++) host_write(8'(1 << STORE_DPU), 12'(8 * k), random128());
+    host_write(8'(1 << OTHER_DPU), 12'h018, random128());
+    host_drain();
+
+    // Latency of a single read on an empty link, with the DPU's clock gated
+    clk_cycles(40);
+    queued = cycle;
+    host_read(STORE_DPU, 12'h008);
+    host_drain();
+    store_idle = cycle - queued;
+    clk_cycles(40);
+    queued = cycle;
+    host_read(OTHER_DPU, 12'h018);
+    host_drain();
+    other_idle = cycle - queued;
+    store_read_bound = store_idle + STORE_OUTSTANDING * HOST_REQUEST_STEP;
+    $display("single reads take %0d cycles at DPU %0d and %0d at DPU %0d; host bank wait bound %0d cycles, read bound %0d",
+             store_idle, STORE_DPU, other_idle, OTHER_DPU, HOST_BANK_WAIT, store_read_bound);
+
+    for (int t = 0; t < STORE_COUNT; t++) ring_write(STORE_DPU, REG_PC + 8'(t), 32'h80 * t);
+    ring_write(STORE_DPU, REG_CYCLES, '0);
+    ring_write(STORE_DPU, REG_START, STORE_THREADS);
+    start = cycle;
+
+    clk_cycles(100);
+    store_pending.delete();
+    store_row = 1;
+    store_write_next = 0;
+    store_word0_due = 0;
+    store_completed = 0;
+    store_longest = 0;
+    store_late = 0;
+    other_order = 0;
+    other_late = 0;
+    other_wait = -1;
+    store_watch = 1;
+    store_traffic = 1;
+
+    // RETIRED must grow while the host is served
+    retired_before = '0;
+    for (int mark = 1000; mark <= 7000; mark += 1000) begin
+      if (mark == 6000) begin
+        wait (cycle >= start + 6000);
+        other_ahead = store_pending.size();
+        other_bound = other_idle + other_ahead * HOST_REQUEST_STEP;
+        host_read(OTHER_DPU, 12'h018);
+        other_order = host_pushed;
+        other_pushed = cycle;
+      end
+      if (mark == 7000) break;
+      ring_read(STORE_DPU, REG_RETIRED, retired);
+      if (retired == retired_before)
+        fail($sformatf("RETIRED of DPU %0d still %0d about %0d cycles after the start", STORE_DPU, retired, cycle - start));
+      retired_before = retired;
+      wait (cycle >= start + mark);
+    end
+    wait (cycle >= start + 7000);
+    $display("%0d host requests to DPU %0d served in the run, longest read %0d cycles", store_completed, STORE_DPU, store_longest);
+
+    step("stop the storing threads and drain the host link");
+    store_traffic = 0;
+    ring_write(STORE_DPU, REG_STOP, STORE_THREADS);
+    wait_stopped(STORE_DPU, STORE_THREADS);
+    store_watch = 0;
+    host_read_expect(STORE_DPU, 12'h000, {store_word0[127:32], 32'h0});
+    store_pending.push_back('{order: host_pushed, pushed: cycle, write: 0, addr: 12'h000, late: 0});
+    host_drain(2000);
+    @(posedge clk);
+    if (store_pending.size() != 0) fail($sformatf("%0d host requests to DPU %0d left after the drain", store_pending.size(), STORE_DPU));
+    if (other_order == 0) fail($sformatf("the read of DPU %0d was never queued", OTHER_DPU));
+    if (store_late > 5) fail($sformatf("%0d host requests to DPU %0d late in all", store_late, STORE_DPU));
+    shadow[shadow_key(STORE_DPU, 11'h000)] = {store_word0[127:32], 32'h0};
+
+    ring_read(STORE_DPU, REG_RETIRED, retired);
+    ring_read(STORE_DPU, REG_REPLAYS, replays);
+    ring_read(STORE_DPU, REG_RUN, run);
+    if (run != 0) fail($sformatf("RUN of DPU %0d is %h after the stop", STORE_DPU, run));
+    if (replays > STORE_REPLAYS * (retired + STORE_COUNT))
+      fail($sformatf("REPLAYS %0d, above %0d for each of RETIRED %0d and the %0d instructions in flight",
+                     replays, STORE_REPLAYS, retired, STORE_COUNT));
+    $display("%0d threads storing: RETIRED %0d, REPLAYS %0d, %0d host requests served in all, read of DPU %0d answered after %0d cycles (bound %0d)",
+             STORE_COUNT, retired, replays, store_completed, OTHER_DPU, other_wait, other_bound);
+  endtask
+
+  // ---------------------------------------------------------------------
+  // Test: bank_meet
+
+  // Two threads of a DPU store to word 0 of one bank at every pick, one
+  // cycle apart. Their accesses settle into two alternating rounds of 11
+  // cycles. In the first the earlier store wins and the later one loses to
+  // its write and is marked. In the second the earlier store, now unmarked,
+  // is refused for the later, marked one, which wins. So every round retires
+  // one store and replays one. After a reset, host writes go to the same
+  // bank. Whatever cycle one reaches the bank in, it can meet only a store's
+  // write or a marked store, and a host request after reset or after a win
+  // is not marked. The write and the marked store go first, so neither count
+  // may change.
+  //
+  // Every DPU runs its own pair at once, each on its own bank, and the banks
+  // move on by one a trial, so eight trials reach every bank of every DPU.
+  // Each DPU gets 22 host writes 23 cycles apart, one cycle later in the pair
+  // of rounds every time, so they meet every cycle of it whatever the DPU's
+  // offset on the link. The writes to the eight DPUs leave two cycles apart
+  // in the same order in every slot, so each DPU keeps its offset.
+  localparam int MEET_TRIALS = 8;
+  localparam int MEET_WRITES = 22;
+  localparam int MEET_STRIDE = 23;
+  localparam int MEET_LEAD = 60;
+  localparam int MEET_WORDS = 40;
+  localparam logic [31:0] MEET_THREADS = 32'h3;
+  localparam logic [11:0] MEET_HOST_ROW = 12'h008;
+
+  bit meet_sweep = 0;
+  longint meet_sweep_start;
+  int meet_bank[8];
+
+  always @(posedge clk) begin
+    longint offset;
+    if (meet_sweep) begin
+      for (int d = 0; d < 8; d++) begin
+        offset = cycle - meet_sweep_start - 2 * d;
+        if (offset >= 0 && offset % MEET_STRIDE == 0 && offset / MEET_STRIDE < MEET_WRITES)
+          host_write(8'(1 << d), MEET_HOST_ROW + 12'(meet_bank[d]), random128());
+      end
+    end
+  end
+
+  // The first write to a bank after reset is the only one that meets the
+  // host's reset state. The sweep starts three cycles later a trial to move
+  // that write across the pattern, but each pair of banks of a DPU gets only
+  // two such writes, so they do not reach every cycle of it.
+  task automatic meet_trial(int trial);
+    logic [31:0] pc_after[8][2];
+    logic [31:0] retired[8];
+    logic [31:0] replays[8];
+    int advanced[2];
+    int rounds;
+    string label;
+
+    for (int d = 0; d < 8; d++) meet_bank[d] = (d + trial) % 8;
+
+    // sw x0, 16*bank(x0) in every lane, from PC 0 on
+    for (int d = 0; d < 8; d++)
+      for (int w = 0; w < MEET_WORDS; w++) host_write(8'(1 << d), imem_host_addr(w), {4{enc_sw(0, 0, 32'(16 * meet_bank[d]))}});
+    host_drain();
+
+    clk_reset_pulse();
+    clk_cycles(100);
+    for (int d = 0; d < 8; d++) ring_write(d, REG_START, MEET_THREADS);
+    meet_sweep_start = cycle + MEET_LEAD + 3 * trial;
+    meet_sweep = 1;
+    wait (cycle >= meet_sweep_start + MEET_STRIDE * MEET_WRITES + 16);
+    meet_sweep = 0;
+    host_drain();
+    for (int d = 0; d < 8; d++) ring_write(d, REG_STOP, MEET_THREADS);
+    for (int d = 0; d < 8; d++) wait_stopped(d, MEET_THREADS);
+
+    for (int d = 0; d < 8; d++) begin
+      for (int t = 0; t < 2; t++) ring_read(d, REG_PC + 8'(t), pc_after[d][t]);
+      ring_read(d, REG_RETIRED, retired[d]);
+      ring_read(d, REG_REPLAYS, replays[d]);
+    end
+
+    for (int d = 0; d < 8; d++) begin
+      label = $sformatf("bank_meet trial %0d, DPU %0d on bank %0d", trial, d, meet_bank[d]);
+      for (int t = 0; t < 2; t++) advanced[t] = int'(pc_after[d][t] >> 2);
+      $display("%s: RETIRED %0d, REPLAYS %0d, threads advanced %0d and %0d", label, retired[d], replays[d],
+               advanced[0], advanced[1]);
+
+      // The stop can cut the last round after its first store, which then
+      // wins alone. The later thread retires in every other round, so it
+      // advances as far as the earlier one, give or take the first and last
+      // rounds.
+      rounds = int'(retired[d]) - int'(replays[d]);
+      if (rounds != 0 && rounds != 1)
+        fail($sformatf("%s: RETIRED %0d and REPLAYS %0d, expected one replay for each store retired, give or take the last",
+                       label, retired[d], replays[d]));
+      if (advanced[0] + advanced[1] != int'(retired[d]))
+        fail($sformatf("%s: the PCs advanced %0d instructions in all, RETIRED is %0d", label,
+                       advanced[0] + advanced[1], retired[d]));
+      if (advanced[0] - advanced[1] > 2 || advanced[1] - advanced[0] > 2 || advanced[0] < 20 || advanced[1] < 20)
+        fail($sformatf("%s: threads advanced %0d and %0d instructions, expected within two of each other and at least 20 each",
+                       label, advanced[0], advanced[1]));
+      if (advanced[0] >= 4 * MEET_WORDS || advanced[1] >= 4 * MEET_WORDS)
+        fail($sformatf("%s: threads advanced %0d and %0d instructions, past the %0d stores written", label,
+                       advanced[0], advanced[1], 4 * MEET_WORDS));
+    end
+  endtask
+
+  task automatic test_bank_meet();
+    step("host writes meeting two storing threads on every bank of every DPU after reset");
+    host_drain();
+    clk_reset_pulse();
+    clk_cycles(20);
+    for (int trial = 0; trial < MEET_TRIALS; trial++) meet_trial(trial);
+    for (int b = 0; b < 8; b++) host_forget(8'hff, 11'(b));
+  endtask
+
+  // ---------------------------------------------------------------------
   // Run
 
   // Each test runs in a process of its own once the resets are done. The
@@ -2788,9 +3330,10 @@
   // each generated function small. Concurrent steps run as processes started
   // by flags, because a fork in such a copy can break when the simulator
   // splits a long function.
-  localparam int TEST_COUNT = 11;
+  localparam int TEST_COUNT = 14;
   localparam string TEST_NAMES [TEST_COUNT] = '{"workload", "broadcast", "refused", "ring", "ring_wake",
-                                                "tap", "bist", "idle", "reset", "isa", "bist_reset"};
+                                                "tap", "bist", "idle", "reset", "isa", "bist_reset",
+                                                "bist_ring_reset", "host_store_odd", "bank_meet"};
   int test_index;
   bit test_started;
   bit test_finished;
@@ -2811,6 +3354,8 @@
   always begin
     wait (test_started && !test_finished && test_index == 2);
     test_refused();
+    test_host_store_odd();
+    test_bank_meet();
     test_finished = 1;
   end
 
@@ -2862,6 +3407,24 @@
     test_finished = 1;
   end
 
+  always begin
+    wait (test_started && !test_finished && test_index == 11);
+    test_bist_ring_reset();
+    test_finished = 1;
+  end
+
+  always begin
+    wait (test_started && !test_finished && test_index == 12);
+    test_host_store_odd();
+    test_finished = 1;
+  end
+
+  always begin
+    wait (test_started && !test_finished && test_index == 13);
+    test_bank_meet();
+    test_finished = 1;
+  end
+
   initial begin
     wait (limit_ns > 0.0);
     #(limit_ns);
@@ -2968,11 +3531,13 @@
     for (int i = 0; i < TEST_COUNT; i++) if (test_name == TEST_NAMES[i]) test_index = i;
     case (test_name)
       "workload": limit_ns = 150000.0;
-      "bist": limit_ns = 250000.0;
+      "bist": limit_ns = 500000.0;
       "reset": limit_ns = 200000.0;
       "ring_wake": limit_ns = 300000.0;
       "isa": limit_ns = 250000.0;
       "bist_reset": limit_ns = 200000.0;
+      "refused": limit_ns = 300000.0;
+      "bank_meet": limit_ns = 250000.0;
       default: limit_ns = 100000.0;
     endcase
 
--- a/tb/dpu_tb.sv
+++ b/tb/dpu_tb.sv
@@ -3127,6 +3127,202 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // store_run: every thread stores to working memory word 0 at every pick
+
+  // Each store reads bank 0 and writes it in the next cycle, the MA cycle of
+  // the thread picked after it, so every access meets a neighbour's write.
+  // Every thread must still retire. With no host or DMA traffic an access is
+  // replayed at most three times: twice for a store's write and once refused.
+  // The dma_store run runs it after its own steps, then replay_rewrite.
+  task automatic test_store_run();
+    logic [31:0] every;
+    logic [31:0] pc[THREADS];
+    logic [31:0] retired;
+    logic [31:0] replays;
+    longint unsigned advanced;
+    int unsigned fewest;
+    int unsigned most;
+    string stuck;
+    int stuck_count;
+    watchdog_us = int'($realtime / 1000.0) + 200;
+    every = 32'((64'd1 << THREADS) - 1);
+    ring_write(REG_STOP, every);
+    wait_idle(1000, "store run start");
+
+    // sw x0, 0(x0) in every lane, so that sequential flow wraps at 0x1ffc
+    for (int w = 0; w < IMEM_WORDS; w++) begin
+      host_write(imem_host_addr(w), {4{enc_sw(0, 0, 0)}});
+      imem_shadow[w] = model.imem[w];
+      imem_known[w] = 1;
+    end
+    host_write(12'h000, '0);
+    host_wait();
+
+    for (int t = 0; t < THREADS; t++) ring_write(REG_PC + 8'(t), 32'h80 * t);
+    ring_write(REG_CYCLES, 32'h0);
+    ring_write(REG_START, every);
+    repeat (20000) @(posedge clk);
+    ring_write(REG_STOP, every);
+    wait_idle(1000, "store run stopped");
+
+    for (int t = 0; t < THREADS; t++) ring_read(REG_PC + 8'(t), pc[t]);
+    ring_read(REG_RETIRED, retired);
+    ring_read(REG_REPLAYS, replays);
+
+    // Every instruction is a store that moves its thread's PC on by 4, and
+    // no thread can go round the 8 KB in 20,000 cycles
+    advanced = 0;
+    fewest = 32'hffff_ffff;
+    most = 0;
+    stuck = "";
+    stuck_count = 0;
+    for (int t = 0; t < THREADS; t++) begin
+      int unsigned moved;
+      moved = ((pc[t] - 32'h80 * t) & 32'h1fff) / 4;
+      advanced += moved;
+      if (moved < fewest) fewest = moved;
+      if (moved > most) most = moved;
+      if (moved == 0) begin
+        stuck = {stuck, $sformatf(" %0d", t)};
+        stuck_count++;
+      end
+    end
+    $display("store run: %0d threads, %0d retired, %0d replays in 20000 cycles, PCs advanced %0d instructions (%0d to %0d a thread), %0d threads at their start PC",
+             THREADS, retired, replays, advanced, fewest, most, stuck_count);
+    if (stuck_count != 0)
+      fail($sformatf("store run: threads%s still at their start PC after 20000 cycles (RETIRED %0d, REPLAYS %0d)", stuck, retired, replays));
+    if (advanced != retired)
+      fail($sformatf("store run: the PCs advanced %0d instructions in all, RETIRED is %0d", advanced, retired));
+    if (replays > 3 * (retired + THREADS))
+      fail($sformatf("store run: REPLAYS %0d, above three for each of RETIRED %0d and the %0d instructions in flight", replays, retired, THREADS));
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // replay_rewrite: the host rewrites the instruction of a replayed access
+
+  // Every thread loops in one instruction memory word of three loads of bank 0
+  // while the host writes other words of that bank, so that loads lose to
+  // marked host writes and wait for their replay as urgent. Right behind its
+  // writes the host turns the loads into jumps, which leave MA without a replay
+  // and so clear every mark and urgent bit. After a spin the loop becomes
+  // three stores of bank 0, and a probe read of the bank follows at one of 32
+  // delays. No host request reaches bank 0 between the spin and the probe, so
+  // the probe meets no urgent access and no DMA and must wait at most 3 cycles.
+  // Its wait is its latency less that of the same requests while the threads
+  // spin. It follows the store run in the dma_store run.
+  localparam int REWRITE_WORD = 256;
+  localparam int REWRITE_DELAYS = 32;
+  localparam int REWRITE_PASSES = 10 * REWRITE_DELAYS;
+  localparam int REWRITE_BOUND = 3;
+  localparam logic [11:0] PROBE_ADDR = 12'h008;
+
+  bit probe_on = 0;
+  longint unsigned probe_cycle = 0;
+  longint unsigned probe_accepted = 0;
+  longint unsigned probe_answered = 0;
+
+  always @(posedge clk) begin
+    probe_cycle++;
+    if (probe_on && host_req_valid && host_req_ready && !host_req_op) probe_accepted = probe_cycle;
+    if (probe_on && host_rsp_valid && host_rsp_ready) probe_answered = probe_cycle;
+  end
+
+  task automatic rewrite_loop(logic [127:0] word);
+    host_write(imem_host_addr(REWRITE_WORD), word);
+    imem_shadow[REWRITE_WORD] = word;
+    imem_known[REWRITE_WORD] = 1;
+  endtask
+
+  // Latency of the probe read queued `delay` cycles after a rewrite of the loop
+  task automatic rewrite_probe(logic [127:0] word, int delay, logic [127:0] expected, output int latency);
+    @(posedge clk);
+    rewrite_loop(word);
+    repeat (delay) @(posedge clk);
+    probe_accepted = 0;
+    probe_answered = 0;
+    probe_on = 1;
+    host_read_expect(PROBE_ADDR, expected);
+    host_wait(2000);
+    probe_on = 0;
+    latency = int'(probe_answered - probe_accepted);
+    if (probe_accepted == 0 || probe_answered <= probe_accepted)
+      fail($sformatf("replay_rewrite: probe read accepted at %0d and answered at %0d", probe_accepted, probe_answered));
+  endtask
+
+  task automatic test_replay_rewrite();
+    logic [127:0] loads;
+    logic [127:0] spin;
+    logic [127:0] stores;
+    logic [127:0] kept;
+    logic [31:0] every;
+    logic [31:0] replays_before;
+    logic [31:0] replays;
+    int idle_latency;
+    int latency;
+    int waited;
+    int longest;
+    int over;
+    string over_delays;
+    watchdog_us = int'($realtime / 1000.0) + 300;
+    every = 32'((64'd1 << THREADS) - 1);
+    host_rsp_ready_permille = 1000;
+
+    // Each lane of the spin jumps to lane 0, so every thread starts the
+    // stores at the first of them
+    loads = {enc_jal(0, -12), {3{enc_lw(1, 0, 0)}}};
+    spin = {enc_jal(0, -12), enc_jal(0, -8), enc_jal(0, -4), enc_jal(0, 0)};
+    stores = {enc_jal(0, -12), {3{enc_sw(0, 0, 0)}}};
+
+    ring_write(REG_STOP, every);
+    wait_idle(1000, "replay_rewrite start");
+    kept = random_word();
+    host_write(PROBE_ADDR, kept);
+    rewrite_loop(spin);
+    host_wait();
+    for (int t = 0; t < THREADS; t++) ring_write(REG_PC + 8'(t), 16 * REWRITE_WORD);
+    ring_read(REG_REPLAYS, replays_before);
+    ring_write(REG_START, every);
+
+    longest = 0;
+    over = 0;
+    over_delays = "";
+    for (int pass = 0; pass < REWRITE_PASSES; pass++) begin
+      int delay;
+      delay = pass % REWRITE_DELAYS;
+
+      // Loads against host writes, then the jumps
+      rewrite_loop(loads);
+      repeat (40) @(posedge clk);
+      for (int i = 0; i < 20 + pass % 7; i++) host_write(12'(8 * (2 + i)), random_word());
+      rewrite_loop(spin);
+      host_wait();
+      repeat (100) @(posedge clk);
+
+      rewrite_probe(spin, delay, kept, idle_latency);
+      repeat (20) @(posedge clk);
+      rewrite_probe(stores, delay, kept, latency);
+      waited = latency - idle_latency;
+      if (waited > longest) longest = waited;
+      if (waited > REWRITE_BOUND) begin
+        over++;
+        over_delays = {over_delays, $sformatf(" %0d", delay)};
+        if (over <= 5)
+          fail($sformatf("replay_rewrite pass %0d: probe read queued %0d cycles after the stores waited %0d cycles on bank 0 (latency %0d, %0d with the threads spinning), bound %0d",
+                         pass, delay, waited, latency, idle_latency, REWRITE_BOUND));
+      end
+      repeat (30) @(posedge clk);
+    end
+
+    ring_write(REG_STOP, every);
+    wait_idle(1000, "replay_rewrite stopped");
+    ring_read(REG_REPLAYS, replays);
+    $display("replay_rewrite: %0d passes, longest probe wait %0d cycles (bound %0d), %0d over it, %0d replays",
+             REWRITE_PASSES, longest, REWRITE_BOUND, over, replays - replays_before);
+    if (over > 5) fail($sformatf("replay_rewrite: %0d probe reads over the bound in all, at delays%s", over, over_delays));
+    if (replays == replays_before) fail("replay_rewrite: no access was replayed, so no load met the host");
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Run selection
 
   initial begin
@@ -3205,7 +3401,11 @@
 
   initial begin
     wait (test_started);
-    if (test_name == "dma_store") test_dma_store();
+    if (test_name == "dma_store") begin
+      test_dma_store();
+      test_store_run();
+      test_replay_rewrite();
+    end
     test_finished |= (test_name == "dma_store");
   end
 
@@ -3223,7 +3423,20 @@
 
   initial begin
     wait (test_started);
-    if (!(test_name inside {"isa", "random", "host", "dma", "ring", "bist", "reset", "workload", "ipc", "dma_store", "clear", "clear_reset"})) begin
+    if (test_name == "store_run") test_store_run();
+    test_finished |= (test_name == "store_run");
+  end
+
+  initial begin
+    wait (test_started);
+    if (test_name == "replay_rewrite") test_replay_rewrite();
+    test_finished |= (test_name == "replay_rewrite");
+  end
+
+  initial begin
+    wait (test_started);
+    if (!(test_name inside {"isa", "random", "host", "dma", "ring", "bist", "reset", "workload", "ipc", "dma_store", "clear", "clear_reset",
+                            "store_run", "replay_rewrite"})) begin
       fail($sformatf("unknown test %s", test_name));
       test_finished = 1;
     end
--- a/tb/models/fakeram_256x128.v
+++ b/tb/models/fakeram_256x128.v
@@ -1,4 +1,38 @@
 // Simulation model of the fakeram_256x128 macro: plain write, registered read.
+
+// Stuck-at cell that a testbench can plant in one macro. Both macro models
+// carry this package, so each defines it only if the other has not.
+`ifndef MACRO_FAULT_PKG
+`define MACRO_FAULT_PKG
+package macro_fault_pkg;
+
+  // Tail of the faulty macro's instance path, dots only; empty for none
+  string target = "";
+  int    address = 0;
+  int    bit_index = 0;
+  bit    value = 1'b0;
+
+  // Raised after every change above
+  event  moved;
+
+  // Netlist paths hold escaped names, so backslashes and spaces are dropped
+  function automatic bit selects(string path);
+    string plain;
+    plain = "";
+    for (int i = 0; i < path.len(); i++) begin
+      if (path[i] != "\\" && path[i] != " ") begin
+        plain = {plain, path.substr(i, i)};
+      end
+    end
+    if (target.len() == 0 || target.len() > plain.len()) begin
+      return 1'b0;
+    end
+    return plain.substr(plain.len() - target.len(), plain.len() - 1) == target;
+  endfunction
+
+endpackage
+`endif
+
 module fakeram_256x128 (
   input              clk,
   input              ce_in,
@@ -10,6 +44,16 @@
 
   reg [127:0] mem [0:255];
 
+  // A fault that the bench plants is looked up again whenever it moves
+  bit faulty = 1'b0;
+
+  initial begin
+    forever begin
+      faulty = macro_fault_pkg::selects($sformatf("%m"));
+      @(macro_fault_pkg::moved);
+    end
+  end
+
   // A write cycle also returns the old word; a disabled cycle holds rd_out
   always @(posedge clk) begin
     if (ce_in) begin
@@ -17,6 +61,9 @@
         mem[addr_in] <= wd_in;
       end
       rd_out <= mem[addr_in];
+      if (faulty && addr_in == macro_fault_pkg::address) begin
+        rd_out[macro_fault_pkg::bit_index] <= macro_fault_pkg::value;
+      end
     end
   end
 
--- a/tb/models/fakeregfile_128x64.v
+++ b/tb/models/fakeregfile_128x64.v
@@ -1,4 +1,38 @@
 // Simulation model of the fakeregfile_128x64 macro: masked write, registered read.
+
+// Stuck-at cell that a testbench can plant in one macro. Both macro models
+// carry this package, so each defines it only if the other has not.
+`ifndef MACRO_FAULT_PKG
+`define MACRO_FAULT_PKG
+package macro_fault_pkg;
+
+  // Tail of the faulty macro's instance path, dots only; empty for none
+  string target = "";
+  int    address = 0;
+  int    bit_index = 0;
+  bit    value = 1'b0;
+
+  // Raised after every change above
+  event  moved;
+
+  // Netlist paths hold escaped names, so backslashes and spaces are dropped
+  function automatic bit selects(string path);
+    string plain;
+    plain = "";
+    for (int i = 0; i < path.len(); i++) begin
+      if (path[i] != "\\" && path[i] != " ") begin
+        plain = {plain, path.substr(i, i)};
+      end
+    end
+    if (target.len() == 0 || target.len() > plain.len()) begin
+      return 1'b0;
+    end
+    return plain.substr(plain.len() - target.len(), plain.len() - 1) == target;
+  endfunction
+
+endpackage
+`endif
+
 module fakeregfile_128x64 (
   input             rclk,
   input             ren_in,
@@ -13,10 +47,23 @@
 
   reg [63:0] mem [0:127];
 
+  // A fault that the bench plants is looked up again whenever it moves
+  bit faulty = 1'b0;
+
+  initial begin
+    forever begin
+      faulty = macro_fault_pkg::selects($sformatf("%m"));
+      @(macro_fault_pkg::moved);
+    end
+  end
+
   // Read before write on the same address; a disabled cycle holds rdata_out
   always @(posedge rclk) begin
     if (ren_in) begin
       rdata_out <= mem[raddr_in];
+      if (faulty && raddr_in == macro_fault_pkg::address) begin
+        rdata_out[macro_fault_pkg::bit_index] <= macro_fault_pkg::value;
+      end
     end
   end
 
