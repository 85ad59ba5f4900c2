`timescale 1ns/1ps
// Self-checking testbench of the cluster top, one run per +test=NAME

module dpu_cluster_tb;

  import dpu_pkg::*;
  import dpu_ref_pkg::*;
  import dpu_cluster_tb_programs_pkg::*;

  localparam logic [31:0] IDCODE = 32'h1d8c_0001;
  localparam logic [31:0] ALL_THREADS = 32'((64'd1 << THREADS) - 1);

  // Edges after a reset's asynchronous assertion in which ports may still
  // show traffic, because the partitions see the reset one stage later
  localparam int GRACE_EDGES = 4;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_START = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  localparam int TRAFFIC_DPUS [4] = '{0, 3, 5, 6};
  localparam int GATED_DPUS [2] = '{2, 7};

  string test_name;
  real clk_period;
  real ring_half = 5.003;
  real tck_half = 20.011;
  int errors;
  longint cycle;
  logic [31:0] random_state;
  bit checks_on;

  // ---------------------------------------------------------------------
  // Ports

  logic clk;
  logic rst_n;
  logic ring_clk;
  logic ring_rst_n;
  logic tck;
  logic trst_n;
  logic tms;
  logic tdi;
  logic tdo;

  logic host_req_valid;
  logic host_req_ready;
  logic [7:0] host_req_dpu;
  logic host_req_op;
  logic [11:0] host_req_addr;
  logic [127:0] host_req_data;
  logic host_rsp_valid;
  logic host_rsp_ready;
  logic [127:0] host_rsp_data;
  logic [2:0] host_rsp_dpu;
  logic host_rsp_error;

  logic ring_req_valid;
  logic ring_req_ready;
  logic ring_req_write;
  logic [2:0] ring_req_dpu;
  logic [7:0] ring_req_addr;
  logic [31:0] ring_req_data;
  logic ring_rsp_valid;
  logic ring_rsp_ready;
  logic [31:0] ring_rsp_data;
  logic [1:0] ring_rsp_status;

  logic scan_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  logic dram_cmd_valid [8];
  logic dram_cmd_ready [8];
  logic dram_cmd_write [8];
  logic [28:0] dram_cmd_addr [8];
  logic [7:0] dram_cmd_len [8];
  logic dram_wr_valid [8];
  logic dram_wr_ready [8];
  logic [63:0] dram_wr_data [8];
  logic dram_wr_last [8];
  logic dram_rd_valid [8];
  logic dram_rd_ready [8];
  logic [63:0] dram_rd_data [8];
  logic dram_rd_last [8];

  logic dram_cmd_hold [8];
  logic dram_wr_hold [8];
  logic dram_rd_hold [8];
  int dram_stall [8];
  int dram_errors [8];
  int dram_read_beats [8];
  int dram_write_beats [8];
  int dram_read_commands [8];
  int dram_write_commands [8];
  int dram_dropped_beats [8];

  // ---------------------------------------------------------------------
  // Clocks

  initial begin
    clk_period = 1.25;
    void'($value$plusargs("period_ns=%f", clk_period));
    clk = 0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // ring_clk and tck run a little off 10 ns and 40 ns so that their phase
  // against clk drifts through every position during a run
  initial begin
    ring_clk = 0;
    #3.3;
    forever #(ring_half) ring_clk = ~ring_clk;
  end

  initial begin
    tck = 0;
    #7.9;
    forever #(tck_half) tck = ~tck;
  end

  // ---------------------------------------------------------------------
  // Design and DRAM banks

`define DRAM_PORT(n) \
    .dram``n``_cmd_valid(dram_cmd_valid[n]), \
    .dram``n``_cmd_ready(dram_cmd_ready[n]), \
    .dram``n``_cmd_write(dram_cmd_write[n]), \
    .dram``n``_cmd_addr(dram_cmd_addr[n]), \
    .dram``n``_cmd_len(dram_cmd_len[n]), \
    .dram``n``_wr_valid(dram_wr_valid[n]), \
    .dram``n``_wr_ready(dram_wr_ready[n]), \
    .dram``n``_wr_data(dram_wr_data[n]), \
    .dram``n``_wr_last(dram_wr_last[n]), \
    .dram``n``_rd_valid(dram_rd_valid[n]), \
    .dram``n``_rd_ready(dram_rd_ready[n]), \
    .dram``n``_rd_data(dram_rd_data[n]), \
    .dram``n``_rd_last(dram_rd_last[n]),

  dpu_cluster dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .host_req_valid(host_req_valid),
    .host_req_ready(host_req_ready),
    .host_req_dpu(host_req_dpu),
    .host_req_op(host_req_op),
    .host_req_addr(host_req_addr),
    .host_req_data(host_req_data),
    .host_rsp_valid(host_rsp_valid),
    .host_rsp_ready(host_rsp_ready),
    .host_rsp_data(host_rsp_data),
    .host_rsp_dpu(host_rsp_dpu),
    .host_rsp_error(host_rsp_error),
    .ring_req_valid(ring_req_valid),
    .ring_req_ready(ring_req_ready),
    .ring_req_write(ring_req_write),
    .ring_req_dpu(ring_req_dpu),
    .ring_req_addr(ring_req_addr),
    .ring_req_data(ring_req_data),
    .ring_rsp_valid(ring_rsp_valid),
    .ring_rsp_ready(ring_rsp_ready),
    .ring_rsp_data(ring_rsp_data),
    .ring_rsp_status(ring_rsp_status),
    `DRAM_PORT(0)
    `DRAM_PORT(1)
    `DRAM_PORT(2)
    `DRAM_PORT(3)
    `DRAM_PORT(4)
    `DRAM_PORT(5)
    `DRAM_PORT(6)
    `DRAM_PORT(7)
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

`undef DRAM_PORT

  for (genvar p = 0; p < 8; p++) begin : dram_port
    dpu_cluster_tb_dram bank (
      .clk(clk),
      .rst_n(rst_n),
      .port(3'(p)),
      .checks_on(checks_on),
      .cmd_hold(dram_cmd_hold[p]),
      .wr_hold(dram_wr_hold[p]),
      .rd_hold(dram_rd_hold[p]),
      .stall_permille(dram_stall[p]),
      .cmd_valid(dram_cmd_valid[p]),
      .cmd_ready(dram_cmd_ready[p]),
      .cmd_write(dram_cmd_write[p]),
      .cmd_addr(dram_cmd_addr[p]),
      .cmd_len(dram_cmd_len[p]),
      .wr_valid(dram_wr_valid[p]),
      .wr_ready(dram_wr_ready[p]),
      .wr_data(dram_wr_data[p]),
      .wr_last(dram_wr_last[p]),
      .rd_valid(dram_rd_valid[p]),
      .rd_ready(dram_rd_ready[p]),
      .rd_data(dram_rd_data[p]),
      .rd_last(dram_rd_last[p]),
      .errors(dram_errors[p]),
      .read_beats(dram_read_beats[p]),
      .write_beats(dram_write_beats[p]),
      .read_commands(dram_read_commands[p]),
      .write_commands(dram_write_commands[p]),
      .dropped_beats(dram_dropped_beats[p])
    );
  end

  // Beat activity, for the workload's window
  real dram_first_beat [8];
  real dram_last_beat [8];
  int dram_busy_cycles [8];

  always @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if ((dram_rd_valid[p] && dram_rd_ready[p]) || (dram_wr_valid[p] && dram_wr_ready[p])) begin
        if (dram_first_beat[p] == 0.0) dram_first_beat[p] = $realtime;
        dram_last_beat[p] = $realtime;
        dram_busy_cycles[p]++;
      end
    end
  end

  function automatic logic [63:0] dram_peek(int port, logic [28:0] beat);
    case (port)
      0: return dram_port[0].bank.peek(beat);
      1: return dram_port[1].bank.peek(beat);
      2: return dram_port[2].bank.peek(beat);
      3: return dram_port[3].bank.peek(beat);
      4: return dram_port[4].bank.peek(beat);
      5: return dram_port[5].bank.peek(beat);
      6: return dram_port[6].bank.peek(beat);
      default: return dram_port[7].bank.peek(beat);
    endcase
  endfunction

  // ---------------------------------------------------------------------
  // Utilities

  function automatic void fail(string message);
    errors++;
    $display("[%0t] ERROR: %s", $time, message);
  endfunction

  always @(errors) if (errors >= 50) finish_bench();

  function automatic void step(string name);
    $display("[%0t] %s", $time, name);
  endfunction

  function automatic int total_errors();
    int sum;
    sum = errors;
    foreach (dram_errors[p]) sum += dram_errors[p];
    return sum;
  endfunction

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic logic [127:0] random128();
    return {random32(), random32(), random32(), random32()};
  endfunction

  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  function automatic void finish_bench();
    int sum;
    sum = total_errors();
    $display("FIGURE cycles %0d", cycle);
    if (sum > 0) begin
      $display("BENCH FAIL: %0d errors in test %s", sum, test_name);
      $error("test %s failed", test_name);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endfunction

  // ---------------------------------------------------------------------
  // Host link driver and scoreboard

  typedef struct {
    logic [7:0] mask;
    logic write;
    logic [11:0] addr;
    logic [127:0] data;
    bit given;
    logic [127:0] expect_data;
    logic [127:0] expect_mask;
    longint order;
  } host_request_t;

  typedef struct {
    logic [7:0] request_mask;
    logic [11:0] addr;
    logic [2:0] dpu;
    logic error;
    logic [127:0] data;
    logic [127:0] mask;
    longint order;
  } host_expect_t;

  typedef struct {
    longint cycle;
    logic [7:0] mask;
    logic [10:0] addr;
  } host_write_log_t;

  host_request_t host_queue[$];
  host_expect_t host_expected[$];
  host_write_log_t host_write_log[$];
  logic [127:0] shadow [logic [13:0]];
  host_request_t host_current;
  bit host_presenting;
  int host_gap_permille;
  int host_rsp_ready_permille;
  bit host_rsp_hold;
  int clk_reset_edges;
  int clk_resets_seen;
  real clk_reset_last_low;
  int host_responses;
  int host_refusals;
  longint host_accepted_count;
  bit host_rsp_waiting;
  logic [131:0] host_rsp_seen;
  real host_first_accept_time;
  longint read_accept_cycles[$];
  longint host_pushed;
  longint host_last_read;
  longint host_answered;

  function automatic logic [13:0] shadow_key(int dpu, logic [10:0] addr);
    return {3'(dpu), addr};
  endfunction

  function automatic void host_forget(logic [7:0] mask, logic [10:0] addr);
    for (int d = 0; d < 8; d++) begin
      if (mask[d]) shadow.delete(shadow_key(d, addr));
    end
  endfunction

  function automatic void host_accept(host_request_t request);
    host_expect_t expected;
    host_accepted_count++;
    if ($realtime < host_first_accept_time) host_first_accept_time = $realtime;

    // A request taken in the edges after rst_n falls is dropped by the reset
    if (!rst_n) begin
      if (checks_on && clk_reset_edges > GRACE_EDGES)
        fail("host request accepted while rst_n is asserted");
      if (request.write && !request.addr[11]) host_forget(request.mask, request.addr[10:0]);
      return;
    end

    if (request.write) begin
      if (!request.addr[11]) begin
        for (int d = 0; d < 8; d++) begin
          if (request.mask[d]) shadow[shadow_key(d, request.addr[10:0])] = request.data;
        end
        host_write_log.push_back('{cycle: cycle, mask: request.mask, addr: request.addr[10:0]});
        while (host_write_log.size() > 0 && host_write_log[0].cycle < cycle - 3000) void'(host_write_log.pop_front());
      end
      return;
    end

    read_accept_cycles.push_back(cycle);
    if (read_accept_cycles.size() > 64) void'(read_accept_cycles.pop_front());
    expected.request_mask = request.mask;
    expected.addr = request.addr;
    expected.order = request.order;
    if (!$onehot(request.mask) || request.addr[11]) begin
      expected.dpu = 3'd0;
      expected.error = 1;
      expected.data = '0;
      expected.mask = '1;
    end else begin
      int d;
      d = 0;
      for (int i = 0; i < 8; i++) if (request.mask[i]) d = i;
      expected.dpu = 3'(d);
      expected.error = 0;
      if (request.given) begin
        expected.data = request.expect_data;
        expected.mask = request.expect_mask;
      end else if (shadow.exists(shadow_key(d, request.addr[10:0]))) begin
        expected.data = shadow[shadow_key(d, request.addr[10:0])];
        expected.mask = '1;
      end else begin
        expected.data = '0;
        expected.mask = '0;
      end
    end
    host_expected.push_back(expected);
  endfunction

  function automatic void host_response();
    host_expect_t expected;
    if (!rst_n) return;
    if (host_expected.size() == 0) begin
      fail($sformatf("host response with no read outstanding: dpu %0d error %b data %h",
                     host_rsp_dpu, host_rsp_error, host_rsp_data));
      return;
    end
    expected = host_expected.pop_front();
    host_answered = expected.order;
    host_responses++;
    if (host_rsp_error) host_refusals++;
    if (host_rsp_dpu !== expected.dpu || host_rsp_error !== expected.error ||
        ((host_rsp_data ^ expected.data) & expected.mask) !== '0)
      fail($sformatf("host read (mask %b addr %h): got dpu %0d error %b data %h, expected dpu %0d error %b data %h under %h",
                     expected.request_mask, expected.addr, host_rsp_dpu, host_rsp_error, host_rsp_data,
                     expected.dpu, expected.error, expected.data, expected.mask));
  endfunction

  // Writes accepted shortly before a reset may or may not have landed
  function automatic void host_reset_flush();
    foreach (host_expected[i]) host_answered = host_expected[i].order;
    host_expected.delete();
    foreach (host_write_log[i]) host_forget(host_write_log[i].mask, host_write_log[i].addr);
    host_write_log.delete();
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      clk_reset_edges++;
      clk_reset_last_low = $realtime;
    end else begin
      clk_reset_edges = 0;
    end
    if (clk_reset_edges == 1) begin
      clk_resets_seen++;
      host_reset_flush();
    end

    if (host_req_valid && host_req_ready) begin
      host_accept(host_current);
      host_presenting = 0;
    end
    if (host_rsp_valid && host_rsp_ready) host_response();

    if (checks_on) begin
      if (host_rsp_waiting && rst_n &&
          (!host_rsp_valid || {host_rsp_error, host_rsp_dpu, host_rsp_data} !== host_rsp_seen))
        fail("host response dropped or changed before host_rsp_ready");
      if (!rst_n && clk_reset_edges > GRACE_EDGES && (host_req_ready !== 1'b0 || host_rsp_valid !== 1'b0))
        fail($sformatf("host_req_ready %b host_rsp_valid %b while rst_n is asserted", host_req_ready, host_rsp_valid));
      if (rst_n && $isunknown({host_req_ready, host_rsp_valid}))
        fail("unknown host_req_ready or host_rsp_valid");
    end
    host_rsp_waiting = host_rsp_valid && !host_rsp_ready && rst_n;
    host_rsp_seen = {host_rsp_error, host_rsp_dpu, host_rsp_data};
    if (host_deadline != 0 && cycle > host_deadline) host_stuck();

    if (!host_presenting && host_queue.size() > 0 &&
        (host_gap_permille == 0 || random_below(1000) >= host_gap_permille)) begin
      host_current = host_queue.pop_front();
      host_presenting = 1;
    end
    host_req_valid <= host_presenting;
    if (host_presenting) begin
      host_req_dpu <= host_current.mask;
      host_req_op <= host_current.write;
      host_req_addr <= host_current.addr;
      host_req_data <= host_current.data;
    end
    host_rsp_ready <= !host_rsp_hold && (host_rsp_ready_permille >= 1000 || random_below(1000) < host_rsp_ready_permille);
  end

  function automatic void host_push(logic [7:0] mask, logic write, logic [11:0] addr, logic [127:0] data = '0,
                                    bit given = 0, logic [127:0] expect_data = '0, logic [127:0] expect_mask = '0);
    host_pushed++;
    if (!write) host_last_read = host_pushed;
    host_queue.push_back('{mask: mask, write: write, addr: addr, data: data, given: given, expect_data: expect_data,
                           expect_mask: expect_mask, order: host_pushed});
  endfunction

  function automatic void host_write(logic [7:0] mask, logic [11:0] addr, logic [127:0] data);
    host_push(mask, 1, addr, data);
  endfunction

  function automatic void host_read(int dpu, logic [11:0] addr);
    host_push(8'(1 << dpu), 0, addr);
  endfunction

  function automatic void host_read_expect(int dpu, logic [11:0] addr, logic [127:0] data, logic [127:0] mask = '1);
    host_push(8'(1 << dpu), 0, addr, '0, 1, data, mask);
  endfunction

  // A drain or settle that is not done by host_deadline ends the run; the
  // host process checks it at every clk edge
  longint host_deadline;
  longint host_settle_target;

  function automatic void host_stuck();
    if (host_settle_target < 0)
      fail($sformatf("host link stuck: %0d queued, %0d reads unanswered", host_queue.size(), host_expected.size()));
    else
      fail($sformatf("host read %0d not answered, last answered %0d", host_settle_target, host_answered));
    foreach (host_expected[i])
      $display("  waiting for a read of mask %b address %h", host_expected[i].request_mask, host_expected[i].addr);
    finish_bench();
  endfunction

  task automatic host_drain(int limit = 40000);
    host_deadline = cycle + limit;
    host_settle_target = -1;
    while (host_queue.size() > 0 || host_presenting || host_expected.size() > 0) @(posedge clk);
    host_deadline = 0;
  endtask

  // Waits for the reads pushed so far while other traffic goes on; a read
  // dropped by rst_n counts as answered
  task automatic host_settle(int limit = 40000);
    host_deadline = cycle + limit;
    host_settle_target = host_last_read;
    while (host_answered < host_settle_target) @(posedge clk);
    host_deadline = 0;
  endtask

  // Host writes reach a DPU in order with its reads, so an answered read
  // shows that every earlier write to that DPU has landed
  task automatic host_fence(logic [7:0] mask);
    for (int d = 0; d < 8; d++) begin
      if (mask[d]) host_read(d, {1'b0, WORD_DMA_SOURCE});
    end
    host_drain();
  endtask

  // ---------------------------------------------------------------------
  // Register ring driver

  // Every access runs in the ring server below, one at a time in the order
  // asked. The server also checks the answer, so a caller only queues its
  // request and waits for its ticket.
  typedef enum {RING_ANY, RING_WRITTEN, RING_READ, RING_EXPECT} ring_check_t;

  typedef struct {
    bit write;
    int dpu;
    logic [7:0] addr;
    logic [31:0] wdata;
    int lead_edges;
    ring_check_t check;
    logic [31:0] expected;
    logic [31:0] mask;
  } ring_request_t;

  typedef struct {
    logic [1:0] status;
    logic [31:0] rdata;
    bit dropped;
    real issue_time;
  } ring_result_t;

  // Answers are kept by ticket for the last RING_KEPT accesses
  localparam int RING_KEPT = 256;

  ring_request_t ring_requests[$];
  ring_result_t ring_results [RING_KEPT];
  longint ring_tickets;
  longint ring_served;
  bit ring_outstanding;
  bit ring_got;
  logic [1:0] ring_got_status;
  logic [31:0] ring_got_data;
  int ring_reset_edges;
  int ring_resets_seen;
  int ring_rsp_ready_permille;
  bit ring_rsp_waiting;
  logic [33:0] ring_rsp_seen;
  real ring_issue_time;
  longint ring_accesses;

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_reset_edges++;
      if (ring_reset_edges == 1) ring_resets_seen++;
    end else begin
      ring_reset_edges = 0;
    end

    if (ring_rsp_valid && ring_rsp_ready && ring_rst_n) begin
      if (!ring_outstanding || ring_got) begin
        fail($sformatf("ring answer with no access outstanding: status %0d data %h", ring_rsp_status, ring_rsp_data));
      end else begin
        ring_got = 1;
        ring_got_status = ring_rsp_status;
        ring_got_data = ring_rsp_data;
      end
    end

    if (checks_on) begin
      if (ring_rsp_waiting && ring_rst_n && (!ring_rsp_valid || {ring_rsp_status, ring_rsp_data} !== ring_rsp_seen))
        fail("ring answer dropped or changed before ring_rsp_ready");
      if (!ring_rst_n && ring_reset_edges > GRACE_EDGES && (ring_req_ready !== 1'b0 || ring_rsp_valid !== 1'b0))
        fail($sformatf("ring_req_ready %b ring_rsp_valid %b while ring_rst_n is asserted", ring_req_ready, ring_rsp_valid));
      if (ring_rst_n && $isunknown({ring_req_ready, ring_rsp_valid}))
        fail("unknown ring_req_ready or ring_rsp_valid");
    end
    ring_rsp_waiting = ring_rsp_valid && !ring_rsp_ready && ring_rst_n;
    ring_rsp_seen = {ring_rsp_status, ring_rsp_data};
    ring_rsp_ready <= ring_rsp_ready_permille >= 1000 || random_below(1000) < ring_rsp_ready_permille;
  end

  // One access; lead_edges ring_clk edges pass before the request is
  // raised, and 0 raises it at once. dropped is set when ring_rst_n cut it.
  task automatic ring_serve(input ring_request_t request, output ring_result_t result);
    int waited;
    int resets_before;
    result.dropped = 0;
    result.status = 2'd3;
    result.rdata = '0;
    result.issue_time = 0.0;
    repeat (request.lead_edges) @(posedge ring_clk);
    ring_req_valid <= 1;
    ring_req_write <= request.write;
    ring_req_dpu <= 3'(request.dpu);
    ring_req_addr <= request.addr;
    ring_req_data <= request.wdata;

    waited = 0;
    do begin
      @(posedge ring_clk);
      waited++;
      if (waited > 4000) begin
        fail($sformatf("ring request to DPU %0d register %h never accepted", request.dpu, request.addr));
        ring_req_valid <= 0;
        result.dropped = 1;
        return;
      end
    end while (!(ring_req_valid && ring_req_ready && ring_rst_n));
    ring_req_valid <= 0;
    ring_issue_time = $realtime;
    result.issue_time = $realtime;
    ring_accesses++;

    ring_got = 0;
    ring_outstanding = 1;
    resets_before = ring_resets_seen;
    waited = 0;
    while (!ring_got) begin
      @(posedge ring_clk);
      if (ring_resets_seen != resets_before) begin
        result.dropped = 1;
        break;
      end
      waited++;
      if (waited > 4000) begin
        fail($sformatf("ring access to DPU %0d register %h never answered", request.dpu, request.addr));
        result.dropped = 1;
        break;
      end
    end
    ring_outstanding = 0;
    if (!result.dropped) begin
      result.status = ring_got_status;
      result.rdata = ring_got_data;
    end
    ring_got = 0;
  endtask

  always begin : ring_server
    ring_request_t request;
    ring_result_t result;
    wait (ring_served < ring_tickets);
    request = ring_requests.pop_front();
    ring_serve(request, result);
    if (request.check == RING_WRITTEN && (result.dropped || result.status !== RING_OK || result.rdata !== '0))
      fail($sformatf("ring write DPU %0d register %h: status %0d data %h dropped %b",
                     request.dpu, request.addr, result.status, result.rdata, result.dropped));
    if ((request.check == RING_READ || request.check == RING_EXPECT) && (result.dropped || result.status !== RING_OK))
      fail($sformatf("ring read DPU %0d register %h: status %0d dropped %b",
                     request.dpu, request.addr, result.status, result.dropped));
    if (request.check == RING_EXPECT && ((result.rdata ^ request.expected) & request.mask) !== '0)
      fail($sformatf("ring read DPU %0d register %h: %h, expected %h under %h",
                     request.dpu, request.addr, result.rdata, request.expected, request.mask));
    ring_results[(ring_served + 1) % RING_KEPT] = result;
    ring_served++;
  end

  function automatic longint ring_submit(bit write, int dpu, logic [7:0] addr, logic [31:0] wdata, int lead_edges = 1,
                                         ring_check_t check = RING_ANY, logic [31:0] expected = '0,
                                         logic [31:0] mask = '0);
    ring_requests.push_back('{write: write, dpu: dpu, addr: addr, wdata: wdata, lead_edges: lead_edges,
                              check: check, expected: expected, mask: mask});
    return ++ring_tickets;
  endfunction

  task automatic ring_wait(longint ticket);
    while (ring_served < ticket) @(ring_served);
  endtask

  task automatic ring_collect(longint ticket, output logic [1:0] status, output logic [31:0] rdata, output bit dropped,
                              output real issue_time);
    ring_wait(ticket);
    status = ring_results[ticket % RING_KEPT].status;
    rdata = ring_results[ticket % RING_KEPT].rdata;
    dropped = ring_results[ticket % RING_KEPT].dropped;
    issue_time = ring_results[ticket % RING_KEPT].issue_time;
  endtask

  task automatic ring_access(input bit write, input int dpu, input logic [7:0] addr, input logic [31:0] wdata,
                             output logic [1:0] status, output logic [31:0] rdata, output bit dropped,
                             input int lead_edges = 1);
    real issue_time;
    ring_collect(ring_submit(write, dpu, addr, wdata, lead_edges), status, rdata, dropped, issue_time);
  endtask

  task automatic ring_write(int dpu, logic [7:0] addr, logic [31:0] data);
    ring_wait(ring_submit(1, dpu, addr, data, 1, RING_WRITTEN));
  endtask

  task automatic ring_read(int dpu, logic [7:0] addr, output logic [31:0] data);
    longint ticket;
    ticket = ring_submit(0, dpu, addr, '0, 1, RING_READ);
    ring_wait(ticket);
    data = ring_results[ticket % RING_KEPT].rdata;
  endtask

  task automatic ring_expect(int dpu, logic [7:0] addr, logic [31:0] expected, logic [31:0] mask = '1);
    ring_wait(ring_submit(0, dpu, addr, '0, 1, RING_EXPECT, expected, mask));
  endtask

  function automatic logic [31:0] id_value(int dpu);
    return {16'h5d50, 8'(THREADS), 5'd0, 3'(dpu)};
  endfunction

  // ---------------------------------------------------------------------
  // TAP driver

  int trst_count;

  always @(negedge trst_n) trst_count++;

  // tdo may change only on a falling edge of tck
  always @(tdo) begin
    if (checks_on && trst_n === 1'b1 && tck === 1'b1)
      fail("tdo changed while tck was high");
  end

  // Steps and whole scans run in the TAP server below, in the order asked,
  // and the server checks what they shift out. A scan goes from
  // Run-Test/Idle back to Run-Test/Idle.
  typedef enum {TAP_STEP, TAP_IR, TAP_DR} tap_kind_t;
  typedef enum {TAP_ANY, TAP_CAPTURE_IR, TAP_IDCODE, TAP_STATUS, TAP_START} tap_check_t;

  typedef struct {
    tap_kind_t kind;
    logic tms;
    int length;
    logic [127:0] data_in;
    tap_check_t check;
  } tap_request_t;

  tap_request_t tap_requests[$];
  longint tap_tickets;
  longint tap_served;
  logic [127:0] tap_data_out;
  real tap_capture_time;

  task automatic tap_bit(logic tms_value, logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  // The result is published only when the scan ends, so a caller woken by
  // its own ticket reads it before the next request can overwrite it
  task automatic tap_scan(input tap_request_t request);
    logic [127:0] data_out;
    real capture_time;
    logic [3:0] moves_in;
    int moves_in_count;
    logic bit_out;
    data_out = '0;
    capture_time = 0.0;
    if (request.kind == TAP_STEP) begin
      tap_bit(request.tms, request.data_in[0], bit_out);
      data_out[0] = bit_out;
    end else begin
      // Select-DR-Scan, Select-IR-Scan for an instruction, then Capture and Shift
      moves_in = request.kind == TAP_IR ? 4'b0011 : 4'b0001;
      moves_in_count = request.kind == TAP_IR ? 4 : 3;
      for (int i = 0; i < moves_in_count; i++) tap_bit(moves_in[i], 1'b0, bit_out);
      capture_time = $realtime;
      for (int i = 0; i < request.length; i++) begin
        tap_bit(i == request.length - 1, request.data_in[i], bit_out);
        data_out[i] = bit_out;
      end
      tap_bit(1'b1, 1'b0, bit_out);
      tap_bit(1'b0, 1'b0, bit_out);
    end
    tap_data_out = data_out;
    tap_capture_time = capture_time;
  endtask

  always begin : tap_server
    tap_request_t request;
    wait (tap_served < tap_tickets);
    request = tap_requests.pop_front();
    tap_scan(request);
    case (request.check)
      TAP_CAPTURE_IR:
        if (tap_data_out[3:0] !== 4'b0001) fail($sformatf("Capture-IR gave %b, expected 0001", tap_data_out[3:0]));
      TAP_IDCODE:
        if (tap_data_out[39:0] !== {8'h5a, IDCODE})
          fail($sformatf("IDCODE scan gave %h, expected %h and the 8 bits shifted in", tap_data_out[39:0], {8'h5a, IDCODE}));
      TAP_STATUS: begin
        if (tap_data_out[103:100] !== 4'hb)
          fail($sformatf("BIST_STATUS is not 100 bits long: bits 103:100 gave %b", tap_data_out[103:100]));
        if (tap_data_out[3] !== |tap_data_out[99:4])
          fail($sformatf("BIST_STATUS fail bit %b disagrees with the fail bits", tap_data_out[3]));
      end
      TAP_START:
        if (tap_data_out[0] !== 1'b0) fail("BIST_START captured 1");
      default: ;
    endcase
    tap_served++;
  end

  task automatic tap_request(tap_kind_t kind, logic tms_value, int length, logic [127:0] data_in,
                             tap_check_t check = TAP_ANY);
    tap_requests.push_back('{kind: kind, tms: tms_value, length: length, data_in: data_in, check: check});
    tap_tickets++;
    while (tap_served < tap_tickets) @(tap_served);
  endtask

  task automatic tap_step(logic tms_value, logic tdi_value, output logic tdo_value);
    tap_request(TAP_STEP, tms_value, 1, 128'(tdi_value));
    tdo_value = tap_data_out[0];
  endtask

  task automatic tap_move(logic tms_value);
    tap_request(TAP_STEP, tms_value, 1, '0);
  endtask

  // Five TMS ones reach Test-Logic-Reset from any state
  task automatic tap_reset_by_tms();
    repeat (5) tap_move(1);
    tap_move(0);
  endtask

  // trst_n is released through two tck flip-flops, so the TAP ignores the
  // first two rising edges after the pin rises; TMS is held at 1 until then
  task automatic tap_trst_pulse();
    tms = 1;
    trst_n = 0;
    #(2.0 * 2.0 * tck_half);
    trst_n = 1;
  endtask

  task automatic tap_after_trst();
    tap_move(1);
    tap_move(1);
    tap_move(0);
  endtask

  task automatic tap_ir(logic [3:0] code, output logic [3:0] captured);
    tap_request(TAP_IR, 1'b0, 4, 128'(code));
    captured = tap_data_out[3:0];
  endtask

  task automatic tap_dr(int length, logic [127:0] data_in, output logic [127:0] data_out, output real capture_time);
    tap_request(TAP_DR, 1'b0, length, data_in);
    data_out = tap_data_out;
    capture_time = tap_capture_time;
  endtask

  task automatic tap_load(logic [3:0] code);
    tap_request(TAP_IR, 1'b0, 4, 128'(code), TAP_CAPTURE_IR);
  endtask

  task automatic tap_expect_idcode();
    tap_request(TAP_DR, 1'b0, 40, 128'h5a, TAP_IDCODE);
  endtask

  // Four bits of BIST_STATUS are enough to poll; Update-DR changes nothing
  task automatic bist_poll(output logic [3:0] flags, output real capture_time);
    tap_request(TAP_DR, 1'b0, 4, '0);
    flags = tap_data_out[3:0];
    capture_time = tap_capture_time;
  endtask

  task automatic bist_read_all(output logic [99:0] status);
    tap_request(TAP_DR, 1'b0, 104, 128'hb, TAP_STATUS);
    status = tap_data_out[99:0];
  endtask

  task automatic bist_start();
    tap_load(IR_BIST_START);
    tap_request(TAP_DR, 1'b0, 1, 128'h1, TAP_START);
  endtask

  // ---------------------------------------------------------------------
  // Programs

  dpu_prog library_image;

  // Instruction memory is written in whole 16-byte words
  task automatic load_library(logic [7:0] mask);
    library_image = dpu_cluster_tb_library::build();
    for (int w = 0; w < library_image.code.size() / 4; w++) begin
      host_write(mask, imem_host_addr(w),
                 {library_image.code[4 * w + 3], library_image.code[4 * w + 2], library_image.code[4 * w + 1], library_image.code[4 * w]});
    end
    host_fence(mask);
  endtask

  task automatic thread_start(int dpu, logic [31:0] threads, int pc);
    for (int t = 0; t < THREADS; t++) begin
      if (threads[t]) ring_write(dpu, REG_PC + 8'(t), 32'(pc));
    end
    ring_write(dpu, REG_START, threads);
  endtask

  task automatic wait_stopped(int dpu, logic [31:0] threads, real limit_ns = 20000.0);
    logic [31:0] run;
    real start;
    start = $realtime;
    forever begin
      ring_read(dpu, REG_RUN, run);
      if ((run & threads) == 0) break;
      if ($realtime - start > limit_ns) begin
        fail($sformatf("DPU %0d threads %h still running after %0.0f ns (RUN %h)", dpu, threads, limit_ns, run));
        break;
      end
    end
  endtask

  // ---------------------------------------------------------------------
  // Resets

  // Exactly the minimum length, away from the clock edge
  task automatic clk_reset_pulse();
    @(posedge clk);
    #(0.3 * clk_period);
    rst_n = 0;
    #(64.0 * clk_period);
    rst_n = 1;
  endtask

  // Each reset is released by a process of its own, on its own clock
  bit release_clk_go;
  bit release_ring_go;
  bit release_tap_go;

  always begin
    wait (release_clk_go);
    release_clk_go = 0;
    clk_cycles(100);
    #(0.3 * clk_period);
    rst_n = 1;
  end

  always begin
    wait (release_ring_go);
    release_ring_go = 0;
    ring_cycles(12);
    #1.7;
    ring_rst_n = 1;
  end

  always begin
    wait (release_tap_go);
    release_tap_go = 0;
    repeat (3) @(posedge tck);
    #3.1;
    trst_n = 1;
  end

  task automatic reset_all();
    checks_on = 0;
    rst_n = 0;
    ring_rst_n = 0;
    trst_n = 0;
    release_clk_go = 1;
    release_ring_go = 1;
    release_tap_go = 1;
    wait (rst_n === 1'b1 && ring_rst_n === 1'b1 && trst_n === 1'b1);
    clk_cycles(20);
    checks_on = 1;
    tap_after_trst();
  endtask

  // ---------------------------------------------------------------------
  // Test: tap

  task automatic test_tap();
    logic [3:0] other_codes [5] = '{4'b0000, 4'b0010, 4'b0111, 4'b1010, 4'b1110};
    logic [127:0] data_out;
    logic [3:0] captured;
    logic [3:0] flags;
    logic [15:0] pattern;
    logic [7:0] marker = 8'h5a;
    logic bit_out;
    real capture_time;

    step("IDCODE after trst_n");
    tap_expect_idcode();

    step("Capture-IR and BYPASS");
    tap_ir(IR_BYPASS, captured);
    if (captured !== 4'b0001) fail($sformatf("Capture-IR gave %b", captured));
    pattern = 16'b1011_0011_1000_1101;
    tap_dr(16, 128'(pattern), data_out, capture_time);
    if (data_out[15:0] !== {pattern[14:0], 1'b0})
      fail($sformatf("BYPASS gave %b for %b", data_out[15:0], pattern));

    // codes without a register of their own select BYPASS
    foreach (other_codes[i]) begin
      logic [3:0] code;
      code = other_codes[i];
      tap_ir(code, captured);
      if (captured !== 4'b0001) fail($sformatf("Capture-IR gave %b", captured));
      tap_dr(9, 128'h1cb, data_out, capture_time);
      if (data_out[8:0] !== {8'hcb, 1'b0}) fail($sformatf("instruction %b: bypass gave %b", code, data_out[8:0]));
    end

    step("IDCODE instruction");
    tap_load(IR_IDCODE);
    tap_expect_idcode();

    // Pause and Exit2 neither shift nor update: an instruction shifted in
    // two halves around Pause-IR, and the IDCODE register around Pause-DR
    step("Pause-IR and Pause-DR in the middle of a scan");
    tap_move(1);
    tap_move(1);
    tap_move(0);
    tap_move(0);
    tap_step(0, IR_BYPASS[0], bit_out);
    captured[0] = bit_out;
    tap_step(1, IR_BYPASS[1], bit_out);
    captured[1] = bit_out;
    tap_move(0);
    tap_move(0);
    tap_move(1);
    tap_move(0);
    tap_step(0, IR_BYPASS[2], bit_out);
    captured[2] = bit_out;
    tap_step(1, IR_BYPASS[3], bit_out);
    captured[3] = bit_out;
    tap_move(0);
    tap_move(1);
    tap_move(1);
    tap_move(0);
    if (captured !== 4'b0001) fail($sformatf("Capture-IR gave %b around Pause-IR", captured));
    tap_dr(9, 128'h1cb, data_out, capture_time);
    if (data_out[8:0] !== {8'hcb, 1'b0}) fail($sformatf("BYPASS loaded around Pause-IR gave %b", data_out[8:0]));

    // Capture-IR straight to Exit1-IR updates the captured 0001, IDCODE,
    // and a DR scan without a shift then changes nothing
    tap_move(1);
    tap_move(1);
    tap_move(0);
    tap_move(1);
    tap_move(1);
    tap_move(0);
    tap_move(1);
    tap_move(0);
    tap_move(1);
    tap_move(1);
    tap_move(0);
    tap_expect_idcode();

    tap_move(1);
    tap_move(0);
    tap_move(0);
    data_out = '0;
    for (int i = 0; i < 16; i++) begin
      tap_step(i == 15, i < 8 ? marker[i] : 1'b0, bit_out);
      data_out[i] = bit_out;
    end
    tap_move(0);
    tap_move(0);
    tap_move(0);
    tap_move(1);
    tap_move(0);
    for (int i = 16; i < 40; i++) begin
      tap_step(i == 39, 1'b0, bit_out);
      data_out[i] = bit_out;
    end
    tap_move(0);
    tap_move(1);
    tap_move(1);
    tap_move(0);
    if (data_out[39:0] !== {marker, IDCODE})
      fail($sformatf("IDCODE scan around Pause-DR gave %h", data_out[39:0]));

    step("Test-Logic-Reset by TMS from Shift-DR");
    tap_load(IR_BYPASS);
    tap_move(1);
    tap_move(0);
    tap_move(0);
    tap_step(0, 1, bit_out);
    tap_step(0, 0, bit_out);
    tap_reset_by_tms();
    tap_expect_idcode();

    step("Test-Logic-Reset by TMS from Run-Test/Idle");
    tap_load(IR_BIST_STATUS);
    tap_reset_by_tms();
    tap_expect_idcode();

    step("BIST_STATUS after rst_n");
    tap_load(IR_BIST_STATUS);
    begin
      logic [99:0] status;
      bist_read_all(status);
      if (status[2:0] !== 3'b000) fail($sformatf("BIST_STATUS done, busy, refused are %b after rst_n", status[2:0]));
    end

    // BIST_START is one bit long; a 0 left in it at Update-DR starts nothing
    step("BIST_START length");
    tap_load(IR_BIST_START);
    tap_dr(4, 128'b0110, data_out, capture_time);
    if (data_out[3:0] !== 4'b1100) fail($sformatf("BIST_START scan gave %b for 0110", data_out[3:0]));
    tap_load(IR_BIST_STATUS);
    bist_poll(flags, capture_time);
    if (flags[2:0] !== 3'b000) fail($sformatf("BIST_STATUS %b after a BIST_START update with 0", flags));

    step("trst_n during Shift-IR");
    tap_move(1);
    tap_move(1);
    tap_move(0);
    tap_move(0);
    tap_step(0, 1, bit_out);
    tap_step(0, 0, bit_out);
    @(posedge tck);
    #3;
    tap_trst_pulse();
    tap_after_trst();
    tap_expect_idcode();

    step("trst_n during Shift-DR of BYPASS");
    tap_load(IR_BYPASS);
    tap_move(1);
    tap_move(0);
    tap_move(0);
    tap_step(0, 1, bit_out);
    @(negedge tck);
    #5;
    tap_trst_pulse();
    tap_after_trst();
    tap_expect_idcode();
    tap_ir(IR_BYPASS, captured);
    if (captured !== 4'b0001) fail($sformatf("Capture-IR gave %b after trst_n", captured));
  endtask

  // ---------------------------------------------------------------------
  // Test: ring

  task automatic test_ring();
    logic [7:0] unmapped [7] = '{8'h07, 8'h0c, 8'h0f, 8'h30, 8'h40, 8'h80, 8'hff};
    logic [1:0] status;
    logic [31:0] data;
    bit dropped;
    logic [31:0] pc_value [8];

    step("ID of every DPU");
    for (int d = 0; d < 8; d++) ring_expect(d, REG_ID, id_value(d));

    step("registers after reset");
    for (int d = 0; d < 8; d += 3) begin
      ring_expect(d, REG_RUN, '0);
      ring_expect(d, REG_START, '0);
      ring_expect(d, REG_STOP, '0);
      ring_expect(d, REG_DMA_WAIT, '0);
      ring_expect(d, REG_ERROR, '0);
      ring_expect(d, REG_STATUS, '0, 32'h6);
      ring_expect(d, REG_CYCLES, '0);
      ring_expect(d, REG_RETIRED, '0);
      ring_expect(d, REG_REPLAYS, '0);
      ring_expect(d, REG_DMA_WORDS, '0);
      ring_expect(d, REG_CAUSE + 8'(THREADS - 1), '0);
    end

    step("PC write and read back");
    for (int d = 0; d < 8; d++) begin
      pc_value[d] = random32();
      ring_write(d, REG_PC + 8'((3 * d + 1) % THREADS), pc_value[d]);
    end
    for (int d = 0; d < 8; d++)
      ring_expect(d, REG_PC + 8'((3 * d + 1) % THREADS), pc_value[d] & 32'h1ffc);
    ring_write(5, REG_PC + 8'(THREADS - 1), '1);
    ring_expect(5, REG_PC + 8'(THREADS - 1), 32'h1ffc);
    ring_write(5, REG_PC + 8'(THREADS - 1), '0);
    ring_expect(5, REG_PC + 8'(THREADS - 1), '0);

    step("UNMAPPED");
    foreach (unmapped[i]) begin
      logic [7:0] addr;
      addr = unmapped[i];
      for (int write = 0; write < 2; write++) begin
        ring_access(write[0], (i * 3) % 8, addr, 32'hffff_ffff, status, data, dropped);
        if (dropped || status !== RING_UNMAPPED || data !== '0)
          fail($sformatf("register %h %s: status %0d data %h, expected UNMAPPED and 0",
                         addr, write ? "write" : "read", status, data));
      end
    end

    step("write to a read-only register");
    ring_write(6, REG_ID, 32'h0123_4567);
    ring_expect(6, REG_ID, id_value(6));
    ring_write(6, REG_RUN, '1);
    ring_expect(6, REG_RUN, '0);

    step("threads started, halted and faulted through the ring");
    load_library(8'b0100_0000);
    ring_write(6, REG_PC + 2, PC_COUNT);
    ring_write(6, REG_PC + 3, PC_ILLEGAL);
    ring_write(6, REG_START, 32'b1100);
    wait_stopped(6, 32'b1100);
    ring_expect(6, REG_CAUSE + 2, CAUSE_NONE);
    ring_expect(6, REG_CAUSE + 3, CAUSE_ILLEGAL);
    ring_expect(6, REG_PC + 3, PC_ILLEGAL);
    ring_expect(6, REG_ERROR, 32'b1000);
    ring_read(6, REG_RETIRED, data);
    if (data < 41) fail($sformatf("RETIRED %0d after a 41-instruction count", data));
    ring_read(6, REG_CYCLES, data);
    if (data < 42 * 11 / 2) fail($sformatf("CYCLES %0d after a 42-instruction count", data));

    // START clears the cause
    ring_write(6, REG_PC + 3, PC_HALT);
    ring_write(6, REG_START, 32'b1000);
    wait_stopped(6, 32'b1000);
    ring_expect(6, REG_CAUSE + 3, CAUSE_NONE);
    ring_expect(6, REG_ERROR, '0);

    step("STOP, and a PC write to a running thread");
    ring_write(6, REG_PC + 4, PC_SPIN);
    ring_write(6, REG_START, 32'b1_0000);
    ring_expect(6, REG_RUN, 32'b1_0000);
    ring_write(6, REG_PC + 4, PC_HALT);
    ring_expect(6, REG_PC + 4, PC_SPIN);
    ring_expect(6, REG_RUN, 32'b1_0000);
    ring_write(6, REG_STOP, 32'b1_0000);
    ring_expect(6, REG_RUN, '0);
    ring_expect(6, REG_CAUSE + 4, CAUSE_NONE);
    ring_expect(6, REG_ERROR, '0);

    step("ring_rsp_ready back-pressure");
    ring_rsp_ready_permille = 300;
    for (int d = 7; d >= 0; d--) ring_expect(d, REG_ID, id_value(d));
    ring_write(1, REG_PC + 1, 32'h0000_0abc);
    ring_expect(1, REG_PC + 1, 32'h0000_0abc);
    ring_rsp_ready_permille = 1000;
  endtask

  // ---------------------------------------------------------------------
  // Test: broadcast

  task automatic test_broadcast();
    int order [16] = '{3, 0, 7, 4, 2, 5, 1, 6, 3, 3, 0, 0, 7, 4, 4, 7};
    logic [11:0] word_a;
    logic [11:0] word_b;
    logic [11:0] word_c;
    longint start;
    longint ready_low;
    int adjacent;
    logic [31:0] replays_before [8];
    word_a = 12'h010 + 12'h1;
    word_b = 12'h123;
    word_c = 12'h7f0;

    step("distinct words in every DPU, then a read of every DPU");
    for (int d = 0; d < 8; d++) begin
      host_write(8'(1 << d), word_a, random128());
      host_write(8'(1 << d), word_b, random128());
      host_write(8'(1 << d), word_c, random128());
    end
    for (int d = 0; d < 8; d++) host_read(d, word_a);
    for (int d = 7; d >= 0; d--) host_read(d, word_b);
    host_drain();

    // DPUs 1 and 6 keep running a store loop, the others stop their clocks
    load_library(8'hff);
    thread_start(1, 32'b11, PC_STORE_LOOP);
    thread_start(6, 32'b11, PC_STORE_LOOP);
    clk_cycles(100);

    step("a read of DPU 3, then one of DPU 0 in the next cycle");
    adjacent = 0;
    for (int round = 0; round < 4; round++) begin
      read_accept_cycles.delete();
      host_read(3, word_a);
      host_read(0, word_a);
      host_drain();
      if (read_accept_cycles.size() == 2 && read_accept_cycles[1] == read_accept_cycles[0] + 1) adjacent++;
      clk_cycles(60);
    end
    $display("the read of DPU 0 was accepted in the cycle after the read of DPU 3 in %0d of 4 rounds", adjacent);
    host_read(7, word_a);
    host_read(3, word_b);
    host_read(4, word_a);
    host_read(0, word_b);
    host_read(6, word_a);
    host_read(2, word_b);
    host_drain();

    step("broadcast while DPU 2 is not ready");
    host_rsp_hold = 1;
    for (int i = 0; i < 40; i++) host_read(2, word_b);
    host_write(8'b1010_0110, word_b, random128());
    host_read(2, word_b);
    host_read(1, word_b);
    host_read(5, word_b);
    host_read(7, word_b);
    host_read(0, word_b);
    host_read(3, word_b);
    start = cycle;
    ready_low = 0;
    while (cycle - start < 300) begin
      @(posedge clk);
      if (host_req_valid && !host_req_ready) ready_low++;
    end
    if (ready_low == 0) fail("host_req_ready never fell while responses were held back");
    host_rsp_hold = 0;
    host_drain();

    step("broadcast to all, and a write with no target");
    host_write(8'hff, word_c, random128());
    host_write(8'h00, word_c, random128());
    for (int d = 0; d < 8; d++) host_read(d, word_c);
    host_write(8'b0101_0101, word_a, random128());
    host_write(8'b1000_0001, word_a, random128());
    for (int d = 0; d < 8; d++) host_read(d, word_a);
    host_drain();

    // Responses from DPUs at every column and in both rows meet in the
    // channel; every stage must keep request order
    step("gather order under back-pressure");
    host_rsp_ready_permille = 600;
    host_gap_permille = 150;
    for (int i = 0; i < 300; i++) begin
      int d;
      logic [11:0] addr;
      d = random_below(8);
      addr = random_below(2) ? word_a : word_b;
      case (random_below(10))
        0: host_write(8'(random32()) | 8'h01, addr, random128());
        1, 2: host_write(8'(1 << d), addr, random128());
        default: host_read(d, addr);
      endcase
      if (random_below(40) == 0) begin
        host_drain();
        clk_cycles(40);
      end
    end
    host_drain();
    foreach (order[i]) host_read(order[i], word_c);
    host_drain();
    host_rsp_ready_permille = 1000;
    host_gap_permille = 0;

    step("host_rsp_ready held low for a long burst");
    host_rsp_hold = 1;
    for (int i = 0; i < 40; i++) host_read(i % 8, i % 3 == 0 ? word_a : word_c);
    clk_cycles(400);
    host_rsp_hold = 0;
    host_drain();

    ring_write(1, REG_STOP, 32'b11);
    ring_write(6, REG_STOP, 32'b11);
    wait_stopped(1, 32'b11);
    wait_stopped(6, 32'b11);
    ring_expect(1, REG_ERROR, '0);
    ring_expect(6, REG_ERROR, '0);

    // Four threads keep loading one word, so its bank sees a core access in
    // about a third of the cycles. The host wins every meeting with an
    // unmarked access, which is then replayed and counted.
    step("host reads against core loads on one bank");
    for (int d = 0; d < 8; d++) host_write(8'(1 << d), {1'b0, WORD_LOADED}, random128());
    host_drain();
    for (int d = 0; d < 8; d++) begin
      ring_read(d, REG_REPLAYS, replays_before[d]);
      thread_start(d, 32'hf, PC_LOAD_LOOP);
    end
    for (int i = 0; i < 32; i++) begin
      for (int d = 0; d < 8; d++) host_read(d, {1'b0, WORD_LOADED});
    end
    host_drain();
    for (int d = 0; d < 8; d++) ring_write(d, REG_STOP, 32'hf);
    for (int d = 0; d < 8; d++) begin
      logic [31:0] replays;
      wait_stopped(d, 32'hf);
      ring_expect(d, REG_ERROR, '0);
      ring_read(d, REG_REPLAYS, replays);
      $display("DPU %0d: %0d core loads replayed while the host read their bank", d, replays - replays_before[d]);
      if (replays == replays_before[d]) fail($sformatf("DPU %0d: no core load was replayed for the host", d));
    end
    $display("%0d host responses checked", host_responses);
  endtask

  // ---------------------------------------------------------------------
  // Test: refused

  task automatic test_refused();
    logic [11:0] word;
    int refusals;
    word = 12'h2a5;

    for (int d = 0; d < 8; d++) host_write(8'(1 << d), word, random128());
    host_drain();

    // Let every gate close so that DPU answers come late
    clk_cycles(80);

    step("refused reads between ordinary ones");
    host_read(5, word);
    host_push(8'h00, 0, word);
    host_read(1, word);
    host_push(8'b0000_0110, 0, word);
    host_read(2, word);
    host_read(1, word);
    host_push(8'b0000_1000, 0, 12'h800);
    host_read(3, word);
    host_push(8'hff, 0, word);
    host_push(8'h00, 0, 12'hfff);
    host_push(8'b0100_0000, 0, 12'ha00 | word);
    host_read(6, word);
    host_push(8'b1000_0001, 0, 12'h7ff);
    host_read(7, word);
    host_read(0, word);
    host_drain();
    if (host_refusals != 7) fail($sformatf("%0d refusals, expected 7", host_refusals));

    step("refused reads straight after slow reads");
    clk_cycles(80);
    host_read(7, word);
    host_push(8'h00, 0, word);
    host_read(4, word);
    host_push(8'b0011_0000, 0, word);
    host_push(8'b0001_0000, 0, 12'hc00);
    host_read(4, word);
    host_drain();

    step("random mix with back-pressure");
    refusals = host_refusals;
    host_rsp_ready_permille = 500;
    host_gap_permille = 100;
    for (int i = 0; i < 300; i++) begin
      logic [7:0] mask;
      logic [11:0] addr;
      int d;
      d = random_below(8);
      addr = random_below(4) == 0 ? 12'h800 | 12'(random32()) : word + 12'(random_below(3));
      case (random_below(8))
        0: mask = '0;
        1: mask = 8'(random32()) | 8'(1 << d) | 8'(1 << ((d + 3) % 8));
        default: mask = 8'(1 << d);
      endcase
      if (random_below(4) == 0) host_write(mask, addr, random128());
      else host_push(mask, 0, addr);
    end
    host_drain();
    host_rsp_ready_permille = 1000;
    host_gap_permille = 0;
    if (host_refusals == refusals) fail("no refusal in the random mix");

    step("ordinary reads of every DPU afterwards");
    for (int d = 0; d < 8; d++) host_read(d, word);
    for (int d = 0; d < 8; d++) host_read(d, word + 1);
    host_drain();

    // Bits 10 and 9 of an instruction memory address are ignored: the jump
    // reaches the halt only if the word landed at 0x1f0
    step("instruction memory write through an address with bits 10 and 9 set");
    host_write(8'b0000_1000, 12'hff0, {enc_halt(), enc_halt(), enc_ecall(), enc_jal(0, 8)});
    host_fence(8'b0000_1000);
    thread_start(3, 32'b1, 32'h1f00);
    wait_stopped(3, 32'b1);
    ring_expect(3, REG_CAUSE, CAUSE_NONE);
    ring_expect(3, REG_ERROR, '0);
    $display("%0d host responses checked, %0d refusals", host_responses, host_refusals);
  endtask

  // ---------------------------------------------------------------------
  // Stop-window sweeps
  //
  // A DPU runs the program at PC_DMA_WRITE: one word out to DRAM, then halt. The
  // DRAM bank holds wr_ready low, and the testbench lets the two beats go at
  // a chosen clk edge, which fixes the cycle of the halt. The access under
  // test is then issued at a chosen offset from the last beat.

  task automatic prepare_stop_sweep(int dpu, output logic [127:0] source);
    source = random128();
    host_write(8'(1 << dpu), {1'b0, WORD_DMA_SOURCE}, source);
    host_fence(8'(1 << dpu));
    dram_wr_hold[dpu] <= 1;
  endtask

  task automatic launch_dma_write(int dpu);
    longint start;
    ring_write(dpu, REG_PC, PC_DMA_WRITE);
    ring_write(dpu, REG_START, 32'b1);
    start = cycle;
    while (!dram_wr_valid[dpu]) begin
      @(posedge clk);
      if (cycle - start > 4000) begin
        fail($sformatf("DPU %0d never offered its DMA write beat", dpu));
        return;
      end
    end
  endtask

  task automatic watch_last_beat(int dpu, output real last_beat_time);
    longint start;
    start = cycle;
    last_beat_time = 0;
    forever begin
      @(posedge clk);
      if (dram_wr_valid[dpu] && dram_wr_ready[dpu] && dram_wr_last[dpu]) begin
        last_beat_time = $realtime;
        break;
      end
      if (cycle - start > 2000) begin
        fail($sformatf("DPU %0d DMA write beats never completed", dpu));
        break;
      end
    end
    dram_wr_hold[dpu] <= 1;
  endtask

  task automatic check_dma_write(int dpu, logic [127:0] source);
    if (dram_peek(dpu, BEAT_DMA_WRITE) !== source[63:0] || dram_peek(dpu, BEAT_DMA_WRITE + 1) !== source[127:64])
      fail($sformatf("DPU %0d DMA write put %h %h in DRAM, expected %h", dpu,
                     dram_peek(dpu, BEAT_DMA_WRITE + 1), dram_peek(dpu, BEAT_DMA_WRITE), source));
  endtask

  // ---------------------------------------------------------------------
  // Test: ring_wake

  // The gate of a DPU closes about 40 clk cycles after the last beat (the
  // DMA completes, the halt drains, then 16 idle cycles), so the sweep runs
  // to 75 cycles to reach well past 20 cycles after the closing
  localparam int SWEEP_LAST = 75;

  task automatic ring_wake_sweep(int dpu);
    logic [127:0] source;
    int hits [int];
    int offsets;

    step($sformatf("ring accesses swept across the stop of DPU %0d", dpu));
    prepare_stop_sweep(dpu, source);
    for (int k = -2; k <= SWEEP_LAST + 1; k++) begin
      real last_beat_time;
      real issue_time;
      real target_time;
      logic [1:0] status;
      logic [31:0] data;
      bit dropped;
      bit write;
      int offset;
      longint ticket;
      write = (k % 2) != 0;

      launch_dma_write(dpu);

      // Plan the ring edge ten ring cycles ahead, release the beats k + 2
      // clk cycles before it, and raise the request one ring edge before it
      @(posedge ring_clk);
      target_time = $realtime + 10.0 * 2.0 * ring_half;
      ticket = ring_submit(write, dpu, write ? REG_PC + 1 : REG_ID, 32'(4 * (k + 2)), 9);
      while ($realtime + (k + 2.5) * clk_period < target_time) @(posedge clk);
      dram_wr_hold[dpu] <= 0;
      watch_last_beat(dpu, last_beat_time);
      ring_collect(ticket, status, data, dropped, issue_time);
      offset = $rtoi((issue_time - last_beat_time) / clk_period + 0.5 + 1000.0) - 1000;
      if (!hits.exists(offset)) hits[offset] = 0;
      hits[offset]++;

      if (dropped || status !== RING_OK || data !== (write ? 32'd0 : id_value(dpu)))
        fail($sformatf("ring %s at offset %0d after the last beat: status %0d data %h dropped %b",
                       write ? "write" : "read", offset, status, data, dropped));
      if (write) ring_expect(dpu, REG_PC + 1, 32'(4 * (k + 2)));
      check_dma_write(dpu, source);
      clk_cycles(60);
    end

    offsets = 0;
    for (int offset = 0; offset <= SWEEP_LAST; offset++) begin
      if (!hits.exists(offset)) fail($sformatf("ring access offset %0d after the last beat was never issued", offset));
      else offsets++;
    end
    $display("DPU %0d: ring accesses issued at %0d distinct offsets from 0 to %0d clk cycles after the last DMA beat",
             dpu, offsets, SWEEP_LAST);

    clk_cycles(200);
    ring_expect(dpu, REG_ID, id_value(dpu));
    ring_expect(dpu, REG_RUN, '0);
    ring_expect(dpu, REG_ERROR, '0);
  endtask

  task automatic test_ring_wake();
    load_library(8'b0001_1000);
    ring_wake_sweep(3);
    ring_wake_sweep(4);
  endtask

  // ---------------------------------------------------------------------
  // Test: idle

  task automatic test_idle();
    int dpu;
    logic [127:0] source;
    logic [31:0] cycles_before;
    logic [31:0] retired_before;
    int hits [int];
    dpu = 5;

    load_library(8'hff);
    prepare_stop_sweep(dpu, source);

    $display("host write and read swept across the stop of DPU %0d", dpu);
    for (int k = -2; k <= SWEEP_LAST; k++) begin
      real last_beat_time;
      real issue_time;
      int offset;
      logic [11:0] addr;
      addr = 12'h200 + 12'(k + 2);

      launch_dma_write(dpu);
      clk_cycles(3);
      dram_wr_hold[dpu] <= 0;
      watch_last_beat(dpu, last_beat_time);
      if (k > 0) clk_cycles(k);
      issue_time = $realtime;
      host_write(8'(1 << dpu), addr, random128());
      host_read(dpu, addr);
      host_drain();
      offset = $rtoi((issue_time - last_beat_time) / clk_period + 0.5 + 1000.0) - 1000;
      hits[offset] = 1;
      check_dma_write(dpu, source);
      clk_cycles(40);
    end
    for (int offset = 0; offset <= SWEEP_LAST; offset++) begin
      if (!hits.exists(offset)) fail($sformatf("host access offset %0d after the last beat was never issued", offset));
    end

    step("ring access and counters while stopped");
    clk_cycles(100);
    ring_read(dpu, REG_CYCLES, cycles_before);
    ring_read(dpu, REG_RETIRED, retired_before);
    if (cycles_before == 0 || retired_before == 0) fail("CYCLES or RETIRED is 0 after the sweep");
    clk_cycles(300);
    ring_expect(dpu, REG_CYCLES, cycles_before);
    ring_expect(dpu, REG_RETIRED, retired_before);
    ring_expect(dpu, REG_ID, id_value(dpu));
    ring_write(dpu, REG_PC + 2, 32'h0000_1234);
    clk_cycles(100);
    ring_expect(dpu, REG_PC + 2, 32'h0000_1234);

    step("a single host read wakes a stopped DPU");
    for (int d = 0; d < 8; d++) begin
      host_write(8'(1 << d), 12'h333, random128());
      host_drain();
      clk_cycles(50);
      host_read(d, 12'h333);
      host_drain();
    end

    step("broadcast to stopped DPUs");
    clk_cycles(50);
    host_write(8'hff, 12'h334, random128());
    host_drain();
    clk_cycles(50);
    for (int d = 0; d < 8; d++) host_read(d, 12'h334);
    host_drain();

    // A thread asleep on its DMA keeps the DPU busy, so the clock must stay
    // on while the DRAM holds back the read data
    step("DMA read held back by the DRAM");
    dram_rd_hold[2] <= 1;
    thread_start(2, 32'b10, PC_DMA_READ);
    clk_cycles(300);
    ring_expect(2, REG_DMA_WAIT, 32'b10);
    ring_expect(2, REG_RUN, 32'b10);
    ring_expect(2, REG_STATUS, 32'b010, 32'b011);
    dram_rd_hold[2] <= 0;
    wait_stopped(2, 32'b10);
    for (int w = 0; w < 8; w++) begin
      host_read_expect(2, {1'b0, WORD_DMA_TARGET + 11'(w)},
                       {dram_pattern(BEAT_DMA_READ + 29'(2 * w + 1), 2), dram_pattern(BEAT_DMA_READ + 29'(2 * w), 2)});
    end
    host_drain();
    ring_expect(2, REG_DMA_WORDS, 8);
    ring_expect(2, REG_DMA_WAIT, '0);
    ring_expect(2, REG_ERROR, '0);
  endtask

  // ---------------------------------------------------------------------
  // Test: bist

  task automatic bist_run_to_done(real start_time, output logic [99:0] status, input bit hold_traffic = 0,
                                  input bit refused = 0, input bit expect_busy = 1);
    logic [3:0] flags;
    real capture_time;
    real last_not_done;
    bit seen_busy;
    bit traffic_raised;
    longint host_before;
    longint ring_before;
    longint ring_ticket;

    tap_load(IR_BIST_STATUS);
    seen_busy = 0;
    traffic_raised = 0;
    last_not_done = start_time;
    forever begin
      bist_poll(flags, capture_time);
      if (flags[0]) break;
      last_not_done = capture_time;
      if (!flags[1]) fail($sformatf("BIST_STATUS %b: neither done nor busy after an accepted start", flags));
      if (flags[2] !== refused) fail($sformatf("BIST_STATUS %b: refused flag wrong during the run", flags));
      seen_busy = 1;

      // Hold a host write and a ring read ready while the run is busy; the
      // cluster must not take them before it finishes
      if (hold_traffic && !traffic_raised) begin
        traffic_raised = 1;
        host_before = host_accepted_count;
        host_first_accept_time = 1.0e12;
        ring_before = ring_accesses;
        host_write(8'b0001_0000, 12'h345, random128());
        ring_ticket = ring_submit(0, 2, REG_ID, '0);
      end
      if (capture_time - start_time > 20000.0 * clk_period) begin
        fail("BIST not done within 20,000 clk cycles of the start");
        break;
      end
    end
    if (expect_busy && !seen_busy) fail("BIST_STATUS never showed busy");

    // The capture that first saw done is within a few tck of the real end;
    // the last one that saw busy bounds the run from below
    if (hold_traffic) begin
      if (host_accepted_count != host_before && host_first_accept_time < last_not_done - 3.0 * 2.0 * tck_half)
        fail("host request accepted during BIST");
      if (ring_accesses != ring_before && ring_issue_time < last_not_done - 3.0 * 2.0 * tck_half)
        fail("ring request accepted during BIST");
      host_drain();
      if (traffic_raised) begin
        logic [1:0] ring_status;
        logic [31:0] ring_data;
        bit ring_dropped;
        real ring_issued;
        ring_collect(ring_ticket, ring_status, ring_data, ring_dropped, ring_issued);
        if (ring_dropped || ring_status !== RING_OK)
          fail($sformatf("ring read during BIST: status %0d dropped %b", ring_status, ring_dropped));
        if (ring_data !== id_value(2)) fail("ring read during BIST returned the wrong ID");
      end
    end

    $display("BIST done %0.0f clk cycles after the start", (capture_time - start_time) / clk_period);
    bist_read_all(status);
  endtask

  task automatic test_bist();
    int rows [6] = '{0, 1, 77, 128, 254, 255};
    real delays [9] = '{1.0, 19.0, 25.0, 45.0, 85.0, 100.0, 125.0, 165.0, 405.0};
    int imem_words [5] = '{200, 255, 256, 300, 511};
    logic [99:0] status;
    logic [3:0] flags;
    real capture_time;
    real start_time;
    logic [11:0] sample_words [$];

    // Known non-zero contents in every kind of macro, so that the March
    // test's final zeros show that it reached them
    step("fill samples of every macro with ones");
    load_library(8'hff);
    for (int bank = 0; bank < 8; bank++) begin
      foreach (rows[i]) sample_words.push_back(12'(rows[i] * 8 + bank));
    end
    foreach (sample_words[i]) host_write(8'hff, sample_words[i], '1);
    foreach (imem_words[i]) host_write(8'hff, imem_host_addr(imem_words[i]), {4{enc_halt()}});
    host_fence(8'hff);
    for (int d = 0; d < 8; d++) thread_start(d, 32'b1, PC_FILL);
    for (int d = 0; d < 8; d++) wait_stopped(d, 32'b1);

    // Every DPU now idle long enough for its root gate to close
    clk_cycles(200);

    step("BIST with every root clock gate closed");
    bist_start();
    start_time = $realtime;
    bist_run_to_done(start_time, status, 1);
    if (status[2:0] !== 3'b001 || status[99:3] !== '0)
      fail($sformatf("BIST_STATUS after the run: flags %b, fail bits %h", status[3:0], status[99:4]));
    shadow.delete();

    // Memory contents are lost, so reset before functional use
    clk_reset_pulse();
    clk_cycles(10);

    step("March C- left zeros in every sampled word");
    foreach (sample_words[i]) begin
      for (int d = 0; d < 8; d++) host_read_expect(d, sample_words[i], '0);
    end
    host_drain();

    step("instruction memory and register file macros ran too");
    load_library(8'hff);
    for (int d = 0; d < 8; d++) begin
      ring_write(d, REG_PC, PC_DUMP);
      ring_write(d, REG_PC + 1, 200 * 16);
      ring_write(d, REG_PC + 2, 300 * 16);
      ring_write(d, REG_START, 32'b111);
    end
    for (int d = 0; d < 8; d++) begin
      wait_stopped(d, 32'b111);
      ring_expect(d, REG_CAUSE + 1, CAUSE_ILLEGAL);
      ring_expect(d, REG_CAUSE + 2, CAUSE_ILLEGAL);
      ring_expect(d, REG_CAUSE, CAUSE_NONE);
      for (int w = 0; w < 4; w++) host_read_expect(d, {1'b0, WORD_DUMP + 11'(w)}, '0, w == 3 ? 128'h0000_0000_ffff_ffff_ffff_ffff_ffff_ffff : '1);
    end
    host_drain();

    step("BIST start while a DPU is busy is refused");
    thread_start(5, 32'b1, PC_SPIN);
    bist_start();
    tap_load(IR_BIST_STATUS);
    repeat (2) begin
      bist_poll(flags, capture_time);
      if (flags[2:0] !== 3'b100) fail($sformatf("BIST_STATUS %b after a start with DPU 5 busy, expected refused", flags));
    end
    ring_expect(5, REG_RUN, 32'b1);
    host_write(8'b0010_0000, 12'h456, random128());
    host_read(5, 12'h456);
    host_drain();

    step("a start during a run is refused, and trst_n does not stop the run");
    ring_write(5, REG_STOP, 32'b1);
    wait_stopped(5, 32'b1);
    clk_cycles(100);
    bist_start();
    start_time = $realtime;
    tap_load(IR_BIST_STATUS);
    bist_poll(flags, capture_time);
    if (flags[2:0] !== 3'b010) fail($sformatf("BIST_STATUS %b after an accepted start, expected busy", flags));
    bist_start();
    tap_load(IR_BIST_STATUS);
    bist_poll(flags, capture_time);
    if (flags[2:0] !== 3'b110) fail($sformatf("BIST_STATUS %b after a start during a run, expected busy and refused", flags));
    @(negedge tck);
    #7;
    tap_trst_pulse();
    tap_after_trst();
    tap_expect_idcode();
    bist_run_to_done(start_time, status, 0, 1, 0);
    shadow.delete();
    if (status[2:0] !== 3'b101 || status[99:3] !== '0)
      fail($sformatf("BIST_STATUS after the second run: flags %b, fail bits %h", status[3:0], status[99:4]));

    clk_reset_pulse();
    clk_cycles(10);
    tap_load(IR_BIST_STATUS);
    bist_poll(flags, capture_time);
    if (flags[2:0] !== 3'b000) fail($sformatf("BIST_STATUS %b after rst_n", flags));
    ring_expect(0, REG_ID, id_value(0));
    host_write(8'h01, 12'h010, random128());
    host_read(0, 12'h010);
    host_drain();

    // trst_n around the Update-DR that asks for a start. The start register
    // updates on the falling tck edge in Update-DR, so a trst_n before that
    // edge cancels the start and one after it must not; either way the start
    // crosses into clk once
    step("trst_n at points of the start's crossing into clk");
    foreach (delays[i]) begin
      logic bit_out;
      clk_reset_pulse();
      clk_cycles(100);
      tap_load(IR_BIST_START);
      tap_move(1);
      tap_move(0);
      tap_move(0);
      tap_step(1, 1, bit_out);
      tap_move(1);
      start_time = $realtime;
      #(delays[i]);
      tap_trst_pulse();
      tap_after_trst();
      tap_load(IR_BIST_STATUS);
      bist_poll(flags, capture_time);
      if (flags[2] !== 1'b0) fail($sformatf("BIST_STATUS %b: refused after a single start cut by trst_n", flags));
      if ((flags[1:0] != 2'b00) != (delays[i] > tck_half))
        fail($sformatf("trst_n %0.0f ns after entering Update-DR: BIST_STATUS %b, expected %s", delays[i], flags,
                       delays[i] > tck_half ? "a run, because the falling edge in Update-DR had passed" : "no run"));
      if (flags[1:0] == 2'b00) begin
        $display("trst_n %0.0f ns after entering Update-DR: no run", delays[i]);
      end else begin
        $display("trst_n %0.0f ns after entering Update-DR: one run", delays[i]);
        bist_run_to_done(start_time, status, 0, 0, 0);
        if (status[2:0] !== 3'b001 || status[99:3] !== '0)
          fail($sformatf("BIST_STATUS after a start cut by trst_n: flags %b, fail bits %h", status[3:0], status[99:4]));
      end
    end
    clk_reset_pulse();
  endtask

  // ---------------------------------------------------------------------
  // Background traffic for the reset and workload runs

  bit background_stop;
  bit ring_background_pause;
  bit tap_background_pause;
  bit ring_background_idle;
  bit tap_background_idle;
  logic [7:0] host_background_mask;
  logic [31:0] ring_pc_known [8];
  bit ring_pc_valid [8];
  logic [31:0] ring_pc_other [8];
  bit ring_pc_either [8];

  task automatic host_background();
    while (!background_stop) begin
      if (host_queue.size() < 3 && host_background_mask != 0) begin
        int d;
        logic [11:0] addr;
        do d = random_below(8); while (!host_background_mask[d]);
        addr = {1'b0, WORD_HOST} + 12'(random_below(32));
        case (random_below(6))
          0: host_write(host_background_mask & 8'(random32()), addr, random128());
          1, 2: host_write(8'(1 << d), addr, random128());
          default: host_read(d, addr);
        endcase
      end
      @(posedge clk);
    end
  endtask

  // An answer of RESET is right only near an rst_n
  function automatic bit reset_near(real issue_time);
    return !rst_n || clk_reset_last_low > issue_time - 200.0;
  endfunction

  task automatic ring_background();
    int t;
    int resets_known;
    t = THREADS - 1;
    resets_known = clk_resets_seen;
    while (!background_stop) begin
      int d;
      int resets_before;
      logic [1:0] status;
      logic [31:0] data;
      logic [31:0] value;
      real issue_time;
      bit dropped;
      bit ok;
      if (ring_background_pause) begin
        ring_background_idle = 1;
        @(posedge ring_clk);
        continue;
      end
      ring_background_idle = 0;
      do d = random_below(8); while (!host_background_mask[d]);
      value = random32() & 32'h1ffc;

      // rst_n may or may not reset the PC registers, so forget them
      if (clk_resets_seen != resets_known) begin
        foreach (ring_pc_valid[i]) ring_pc_valid[i] = 0;
        resets_known = clk_resets_seen;
      end
      resets_before = clk_resets_seen;
      case (random_below(3))
        0: begin
          ring_collect(ring_submit(0, d, REG_ID, '0), status, data, dropped, issue_time);
          if (!dropped && !(status === RING_OK && data === id_value(d)) &&
              !(status === RING_RESET && data === '0 && reset_near(issue_time)))
            fail($sformatf("ring ID read of DPU %0d: status %0d data %h", d, status, data));
        end
        1: begin
          ring_collect(ring_submit(1, d, REG_PC + 8'(t), value), status, data, dropped, issue_time);
          ok = !dropped && status === RING_OK && data === '0;
          if (!dropped && !ok && !(status === RING_RESET && data === '0 && reset_near(issue_time)))
            fail($sformatf("ring PC write of DPU %0d: status %0d data %h", d, status, data));
          if (ok) begin
            ring_pc_known[d] = value;
            ring_pc_valid[d] = 1;
            ring_pc_either[d] = 0;
          end else begin
            ring_pc_other[d] = value;
            ring_pc_either[d] = 1;
          end
        end
        default: begin
          ring_collect(ring_submit(0, d, REG_PC + 8'(t), '0), status, data, dropped, issue_time);
          ok = !dropped && status === RING_OK;
          if (!dropped && !ok && !(status === RING_RESET && data === '0 && reset_near(issue_time)))
            fail($sformatf("ring PC read of DPU %0d: status %0d", d, status));
          if (ok && clk_resets_seen == resets_before) begin
            if (ring_pc_valid[d] && data !== ring_pc_known[d] && !(ring_pc_either[d] && data === ring_pc_other[d]))
              fail($sformatf("ring PC read of DPU %0d: %h, expected %h", d, data, ring_pc_known[d]));
            ring_pc_known[d] = data;
            ring_pc_valid[d] = 1;
            ring_pc_either[d] = 0;
          end
        end
      endcase
    end
    ring_background_idle = 1;
  endtask

  task automatic tap_background();
    int trst_before;
    while (!background_stop) begin
      logic [127:0] data_out;
      real capture_time;
      if (tap_background_pause) begin
        tap_background_idle = 1;
        @(posedge tck);
        continue;
      end
      tap_background_idle = 0;
      trst_before = trst_count;
      tap_dr(40, 128'h5a, data_out, capture_time);
      if (trst_count != trst_before) begin
        tap_reset_by_tms();
      end else if (data_out[39:0] !== {8'h5a, IDCODE}) begin
        fail($sformatf("IDCODE scan during traffic gave %h", data_out[39:0]));
      end
    end
    tap_background_idle = 1;
  endtask

  // Each kind of background traffic runs in a process of its own until
  // background_stop is set
  bit host_background_go;
  bit ring_background_go;
  bit tap_background_go;

  always begin
    wait (host_background_go);
    host_background_go = 0;
    host_background();
  end

  always begin
    wait (ring_background_go);
    ring_background_go = 0;
    ring_background();
  end

  always begin
    wait (tap_background_go);
    tap_background_go = 0;
    tap_background();
  end

  // ---------------------------------------------------------------------
  // Test: reset

  // The three resets together, each with its first access after release
  bit together_clk_go;
  bit together_ring_go;
  bit together_tap_go;
  int together_done;

  always begin
    wait (together_clk_go);
    together_clk_go = 0;
    rst_n = 0;
    #(64.0 * clk_period);
    rst_n = 1;
    host_write(8'b1000_0000, 12'h7a1, random128());
    host_read(7, 12'h7a1);
    together_done++;
  end

  always begin
    wait (together_ring_go);
    together_ring_go = 0;
    ring_rst_n = 0;
    #(8.0 * 2.0 * ring_half);
    ring_rst_n = 1;
    ring_first_access(6);
    together_done++;
  end

  always begin
    wait (together_tap_go);
    together_tap_go = 0;
    tap_trst_pulse();
    tap_after_trst();
    tap_expect_idcode();
    together_done++;
  end

  task automatic check_after_clk_reset(int dpu, bit counters);
    ring_expect(dpu, REG_RUN, '0);
    ring_expect(dpu, REG_ERROR, '0);
    ring_expect(dpu, REG_DMA_WAIT, '0);
    if (counters) begin
      ring_expect(dpu, REG_CYCLES, '0);
      ring_expect(dpu, REG_RETIRED, '0);
      ring_expect(dpu, REG_REPLAYS, '0);
      ring_expect(dpu, REG_DMA_WORDS, '0);
      for (int t = 0; t < 3; t++) ring_expect(dpu, REG_CAUSE + 8'(t), '0);
    end
  endtask

  task automatic start_traffic_threads();
    foreach (TRAFFIC_DPUS[i]) begin
      ring_write(TRAFFIC_DPUS[i], REG_PC, PC_DMA_LOOP);
      ring_write(TRAFFIC_DPUS[i], REG_PC + 1, PC_STORE_LOOP);
      ring_write(TRAFFIC_DPUS[i], REG_START, 32'b11);
    end
  endtask

  // The first ring access after a clk reset may still find the DPU in reset
  task automatic ring_first_access(int dpu);
    logic [1:0] status;
    logic [31:0] data;
    bit dropped;
    ring_access(0, dpu, REG_ID, '0, status, data, dropped, 0);
    if (dropped || !((status === RING_OK && data === id_value(dpu)) || (status === RING_RESET && data === '0)))
      fail($sformatf("first ring access after reset: status %0d data %h dropped %b", status, data, dropped));
    ring_expect(dpu, REG_ID, id_value(dpu));
  endtask

  task automatic dma_read_after_reset(int dpu);
    thread_start(dpu, 32'b100, PC_DMA_READ);
    wait_stopped(dpu, 32'b100);
    for (int w = 0; w < 8; w++) begin
      host_read_expect(dpu, {1'b0, WORD_DMA_TARGET + 11'(w)},
                       {dram_pattern(BEAT_DMA_READ + 29'(2 * w + 1), dpu), dram_pattern(BEAT_DMA_READ + 29'(2 * w), dpu)});
    end
    host_settle();
    ring_expect(dpu, REG_DMA_WORDS, 8);
  endtask

  task automatic pause_background();
    ring_background_pause = 1;
    tap_background_pause = 1;
    wait (ring_background_idle && tap_background_idle);
  endtask

  task automatic test_reset();
    logic [31:0] data;
    int answered_reset;
    int cut;
    int cut_landed;
    int dropped_before [8];

    load_library(8'hff);
    for (int p = 0; p < 8; p++) dram_stall[p] = 100;

    // DPUs 2 and 7 run, fault and stop, so that they are clock-gated with
    // non-zero counters and causes when rst_n comes
    foreach (GATED_DPUS[i]) begin
      int d;
      d = GATED_DPUS[i];
      ring_write(d, REG_PC, PC_DMA_READ);
      ring_write(d, REG_PC + 1, PC_COUNT);
      ring_write(d, REG_PC + 2, PC_ILLEGAL);
      ring_write(d, REG_START, 32'b111);
    end
    foreach (GATED_DPUS[i]) begin
      int d;
      d = GATED_DPUS[i];
      wait_stopped(d, 32'b111);
      ring_expect(d, REG_ERROR, 32'b100);
      ring_expect(d, REG_CAUSE + 2, CAUSE_ILLEGAL);
      ring_expect(d, REG_DMA_WORDS, 8);
      ring_read(d, REG_RETIRED, data);
      if (data == 0) fail("RETIRED is 0 after a run");
    end

    // DPUs 2 and 7 see no traffic until the first rst_n
    start_traffic_threads();
    host_background_mask = 8'b0111_1011;
    background_stop = 0;
    ring_background_pause = 0;
    tap_background_pause = 0;
    host_background_go = 1;
    ring_background_go = 1;
    tap_background_go = 1;
    clk_cycles(1500);

    step("rst_n alone for 64 cycles during traffic");
    ring_background_pause = 1;
    wait (ring_background_idle);
    foreach (dropped_before[p]) dropped_before[p] = dram_dropped_beats[p];
    @(posedge clk);
    #(0.37 * clk_period);
    rst_n = 0;
    #(64.0 * clk_period);
    rst_n = 1;
    begin
      int cut_ports;
      cut_ports = 0;
      foreach (TRAFFIC_DPUS[i]) begin
        if (dram_dropped_beats[TRAFFIC_DPUS[i]] != dropped_before[TRAFFIC_DPUS[i]]) cut_ports++;
      end
      $display("rst_n cut DRAM transfers on %0d of the 4 busy ports", cut_ports);
      if (cut_ports == 0) fail("rst_n cut no DRAM transfer");
    end
    host_write(8'b0001_0000, 12'h7a0, random128());
    host_read(4, 12'h7a0);
    ring_first_access(1);
    host_settle();
    step("clk logic of every DPU reset, the gated ones too");
    check_after_clk_reset(2, 1);
    check_after_clk_reset(7, 1);
    foreach (TRAFFIC_DPUS[i]) check_after_clk_reset(TRAFFIC_DPUS[i], 0);
    step("DMA straight after rst_n");
    dma_read_after_reset(0);
    dma_read_after_reset(5);
    dma_read_after_reset(2);
    host_background_mask = 8'hff;
    ring_background_pause = 0;
    start_traffic_threads();
    clk_cycles(1500);

    step("ring_rst_n alone for 8 ring cycles during traffic");
    ring_background_pause = 1;
    @(posedge ring_clk);
    #2.1;
    ring_rst_n = 0;
    #(8.0 * 2.0 * ring_half);
    ring_rst_n = 1;
    ring_write(4, REG_PC + 8'(THREADS - 2), 32'h0000_0568);
    ring_expect(4, REG_PC + 8'(THREADS - 2), 32'h0000_0568);
    foreach (TRAFFIC_DPUS[i]) ring_expect(TRAFFIC_DPUS[i], REG_RUN, 32'b11, 32'b11);
    ring_background_pause = 0;
    clk_cycles(1500);

    step("trst_n alone for 2 tck cycles during traffic");
    tap_background_pause = 1;
    wait (tap_background_idle);
    begin
      logic bit_out;
      tap_load(IR_IDCODE);
      tap_move(1);
      tap_move(0);
      tap_move(0);
      repeat (5) tap_step(0, 1, bit_out);
    end
    @(posedge tck);
    #4.4;
    tap_trst_pulse();
    tap_after_trst();
    tap_expect_idcode();
    tap_background_pause = 0;
    clk_cycles(1500);
    foreach (TRAFFIC_DPUS[i]) ring_expect(TRAFFIC_DPUS[i], REG_RUN, 32'b11, 32'b11);

    step("all three resets together at their minimum lengths");
    pause_background();
    @(posedge clk);
    #(0.4 * clk_period);
    together_done = 0;
    together_clk_go = 1;
    together_ring_go = 1;
    together_tap_go = 1;
    wait (together_done == 3);
    host_settle();
    check_after_clk_reset(2, 1);
    check_after_clk_reset(3, 0);
    dma_read_after_reset(6);

    // rst_n at many points of a ring access's trip into clk
    // A ring access takes about 27 ring cycles (216 clk cycles) from issue
    // to answer; rst_n falls at every third clk cycle of that span
    step("rst_n swept across ring accesses");
    answered_reset = 0;
    for (int j = 0; j < 74; j++) begin
      logic [1:0] status;
      bit dropped;
      real issue_time;
      longint ticket;
      ticket = ring_submit(0, j % 8, REG_ID, '0);
      @(posedge ring_clk);
      @(posedge ring_clk);
      clk_cycles(3 * j);
      #(0.21 * clk_period);
      rst_n = 0;
      #(64.0 * clk_period);
      rst_n = 1;
      ring_collect(ticket, status, data, dropped, issue_time);
      if (dropped || !((status === RING_OK && data === id_value(j % 8)) || (status === RING_RESET && data === '0)))
        fail($sformatf("ring read cut by rst_n at step %0d: status %0d data %h dropped %b", j, status, data, dropped));
      if (status === RING_RESET) answered_reset++;
      ring_expect(j % 8, REG_ID, id_value(j % 8));
    end
    $display("%0d of 74 ring reads answered RESET", answered_reset);
    if (answered_reset == 0) fail("no ring read was cut by rst_n");

    // ring_rst_n falls in each ring cycle of a write's trip
    step("ring_rst_n swept across ring writes");
    cut = 0;
    cut_landed = 0;
    for (int j = 0; j < 30; j++) begin
      logic [1:0] status;
      bit dropped;
      logic [31:0] value;
      logic [31:0] previous;
      real issue_time;
      longint ticket;
      int d;
      d = (j * 3) % 8;
      ring_read(d, REG_PC + 8'(THREADS - 3), previous);
      value = (random32() & 32'h1ffc) | 32'h4;
      ticket = ring_submit(1, d, REG_PC + 8'(THREADS - 3), value);
      ring_cycles(2 + j);
      #1.3;
      ring_rst_n = 0;
      #(8.0 * 2.0 * ring_half);
      ring_rst_n = 1;
      ring_collect(ticket, status, data, dropped, issue_time);
      if (!dropped && (status !== RING_OK || data !== '0))
        fail($sformatf("ring write before ring_rst_n at step %0d: status %0d data %h", j, status, data));
      ring_read(d, REG_PC + 8'(THREADS - 3), data);
      if (data !== value && !(dropped && data === previous))
        fail($sformatf("PC after a write cut by ring_rst_n: %h, expected %h or %h", data, value, previous));
      if (dropped) cut++;
      if (dropped && data === value) cut_landed++;
    end
    $display("%0d of 30 ring writes cut by ring_rst_n, %0d of them landed", cut, cut_landed);
    if (cut == 0 || cut_landed == cut) fail("the ring_rst_n sweep missed the writes' trip");

    background_stop = 1;
    ring_background_pause = 0;
    tap_background_pause = 0;
    wait (ring_background_idle && tap_background_idle);
    host_drain();
    for (int p = 0; p < 8; p++) dram_stall[p] = 0;
    host_read(0, 12'h7a0);
    host_drain();
  endtask

  // ---------------------------------------------------------------------
  // Test: isa

  // Every instruction kind and every fault cause in every DPU, against the
  // reference model
  task automatic test_isa();
    dpu_ref model [8];

    load_library(8'hff);
    for (int d = 0; d < 8; d++) begin
      model[d] = new(3'(d), d);
      model[d].load_program(library_image);
      for (int w = 0; w < 256; w++) begin
        logic [127:0] data;
        data = random128();
        model[d].wmem[WORD_ISA + 11'(w)] = data;
        host_write(8'(1 << d), {1'b0, WORD_ISA + 11'(w)}, data);
      end
    end
    host_fence(8'hff);

    for (int d = 0; d < 8; d++) thread_start(d, ALL_THREADS, PC_ISA);
    for (int d = 0; d < 8; d++) wait_stopped(d, ALL_THREADS);

    for (int d = 0; d < 8; d++) begin
      int halted;
      logic [31:0] data;
      for (int t = 0; t < THREADS; t++) begin
        model[d].pc[t] = 13'(PC_ISA);
        model[d].running[t] = 1;
      end
      void'(model[d].run(100000));

      step($sformatf("DPU %0d causes, PCs and counters", d));
      ring_expect(d, REG_ERROR, model[d].error_mask());
      halted = 0;
      for (int t = 0; t < THREADS; t++) begin
        ring_expect(d, REG_CAUSE + 8'(t), 32'(model[d].cause[t]));
        if (model[d].cause[t] != CAUSE_NONE) ring_expect(d, REG_PC + 8'(t), {19'd0, model[d].pc[t][12:2], 2'b00});
        else halted++;
      end
      ring_expect(d, REG_DMA_WORDS, model[d].dma_words);

      // The model counts halt as retired; the count may leave it out
      ring_read(d, REG_RETIRED, data);
      if (data != model[d].retired && data != model[d].retired - 32'(halted))
        fail($sformatf("DPU %0d RETIRED %0d, the model retired %0d with %0d halts", d, data, model[d].retired, halted));

      step($sformatf("DPU %0d working memory and DRAM", d));
      for (int w = 0; w < 256; w++)
        host_read_expect(d, {1'b0, WORD_ISA + 11'(w)}, model[d].wmem[WORD_ISA + 11'(w)]);
      for (int w = 0; w < 2 * THREADS; w++) begin
        host_read_expect(d, {1'b0, WORD_EACH + 11'(w)},
                         {dram_pattern(BEAT_EACH_IN + 29'(2 * w + 1), d), dram_pattern(BEAT_EACH_IN + 29'(2 * w), d)});
      end
      host_drain();
      for (int b = 0; b < 8; b++) begin
        logic [28:0] beat;
        beat = 29'(32'h0009_0000 >> 3) + 29'(b);
        if (dram_peek(d, beat) !== model[d].dram_read(beat))
          fail($sformatf("DPU %0d DRAM beat %h: %h, the model wrote %h", d, beat, dram_peek(d, beat), model[d].dram_read(beat)));
      end
      for (int b = 0; b < 4 * THREADS; b++) begin
        if (dram_peek(d, BEAT_EACH_OUT + 29'(b)) !== dram_pattern(BEAT_EACH_IN + 29'(b), d))
          fail($sformatf("DPU %0d DRAM beat %h: %h, expected the copy of beat %h", d, BEAT_EACH_OUT + 29'(b),
                         dram_peek(d, BEAT_EACH_OUT + 29'(b)), BEAT_EACH_IN + 29'(b)));
      end
    end

    // Nothing but the last thread keeps the DPU busy here
    step("the last thread alone on every DPU");
    for (int d = 0; d < 8; d++) thread_start(d, 32'(1) << (THREADS - 1), PC_COUNT);
    for (int d = 0; d < 8; d++) begin
      wait_stopped(d, 32'(1) << (THREADS - 1));
      ring_expect(d, REG_CAUSE + 8'(THREADS - 1), CAUSE_NONE);
      ring_expect(d, REG_ERROR, model[d].error_mask() & ~(32'(1) << (THREADS - 1)));
    end
  endtask

  // ---------------------------------------------------------------------
  // Test: workload

  task automatic test_workload();
    int samples [8] = '{0, 1, 2, 31, 64, 100, 126, 127};
    dpu_ref model [8];
    real full_start;
    real full_end;
    int read_before [8];
    int write_before [8];
    int read_commands_before [8];
    int write_commands_before [8];
    logic [31:0] data;

    load_library(8'hff);
    host_write(8'hff, {1'b0, WORD_GO}, '0);
    host_fence(8'hff);

    // Threads spin on the go word until every DPU is started
    for (int d = 0; d < 8; d++) thread_start(d, ALL_THREADS, PC_WORKLOAD);
    for (int d = 0; d < 8; d++) ring_expect(d, REG_RUN, ALL_THREADS);

    host_background_mask = 8'hff;
    background_stop = 0;
    host_gap_permille = 0;
    foreach (read_before[p]) begin
      read_before[p] = dram_read_beats[p];
      write_before[p] = dram_write_beats[p];
      read_commands_before[p] = dram_read_commands[p];
      write_commands_before[p] = dram_write_commands[p];
      dram_first_beat[p] = 0.0;
      dram_busy_cycles[p] = 0;
    end
    host_write(8'hff, {1'b0, WORD_GO}, 128'h1);
    full_start = $realtime;
    host_background_go = 1;
    for (int d = 0; d < 8; d++) wait_stopped(d, ALL_THREADS, 40000.0);
    background_stop = 1;
    host_drain();

    // The window ends with the last DRAM beat of any port
    full_end = full_start;
    foreach (dram_last_beat[p]) if (dram_last_beat[p] > full_end) full_end = dram_last_beat[p];
    $display("FIGURE full_load_start_ns %0.0f", full_start);
    $display("FIGURE full_load_end_ns %0.0f", full_end);
    $display("FIGURE full_load_cycles %0.0f", (full_end - full_start) / clk_period);
    foreach (dram_busy_cycles[p]) begin
      $display("DRAM port %0d: beats in %0d of the %0.0f cycles from its first beat to its last", p, dram_busy_cycles[p],
               (dram_last_beat[p] - dram_first_beat[p]) / clk_period + 1.0);
    end

    // Every port streams both directions of every transfer, one 256-beat
    // command for each 2 KB
    for (int p = 0; p < 8; p++) begin
      int expected;
      expected = DMA_THREADS * DMA_ROUNDS * 256;
      if (dram_read_beats[p] - read_before[p] != expected || dram_write_beats[p] - write_before[p] != expected)
        fail($sformatf("DRAM port %0d moved %0d read and %0d write beats, expected %0d each", p,
                       dram_read_beats[p] - read_before[p], dram_write_beats[p] - write_before[p], expected));
      if (dram_read_commands[p] - read_commands_before[p] != DMA_THREADS * DMA_ROUNDS ||
          dram_write_commands[p] - write_commands_before[p] != DMA_THREADS * DMA_ROUNDS)
        fail($sformatf("DRAM port %0d took %0d read and %0d write commands, expected %0d each", p,
                       dram_read_commands[p] - read_commands_before[p], dram_write_commands[p] - write_commands_before[p],
                       DMA_THREADS * DMA_ROUNDS));
    end

    step("results against the reference model");
    for (int d = 0; d < 8; d++) begin
      model[d] = new(3'(d), d);
      model[d].load_program(library_image);
      model[d].wmem[WORD_GO] = 128'h1;
      for (int t = 0; t < THREADS; t++) begin
        model[d].pc[t] = 13'(PC_WORKLOAD);
        model[d].running[t] = 1;
      end
      void'(model[d].run(1000000));
      if (model[d].any_running()) fail($sformatf("reference model of DPU %0d did not finish", d));

      ring_expect(d, REG_ERROR, '0);
      ring_expect(d, REG_DMA_WORDS, model[d].dma_words);
      ring_read(d, REG_RETIRED, data);
      if (data + THREADS < model[d].retired)
        fail($sformatf("DPU %0d RETIRED %0d, the model retired %0d", d, data, model[d].retired));

      // Compute threads' lanes, and a sample of each DMA region
      for (int t = DMA_THREADS; t < THREADS; t++) begin
        for (int w = 0; w < (COMPUTE_STEPS + 4) / 4; w++) begin
          logic [127:0] mask;
          int word;
          word = ('h4000 + 256 * t) / 16 + w;
          mask = '0;
          for (int lane = 0; lane < 4; lane++) if (4 * w + lane <= COMPUTE_STEPS) mask[32 * lane +: 32] = '1;
          if (d == 0 || d == 7 || w == COMPUTE_STEPS / 4) host_read_expect(d, 12'(word), model[d].wmem[word], mask);
        end
      end
      for (int t = 0; t < DMA_THREADS; t++) begin
        foreach (samples[i]) begin
          int word;
          word = 'h100 + 'h80 * t + samples[i];
          host_read_expect(d, 12'(word), model[d].wmem[word]);
        end
      end
      host_drain();

      for (int t = 0; t < DMA_THREADS; t++) begin
        for (int round = 0; round < DMA_ROUNDS; round++) begin
          int bad;
          logic [28:0] first;
          bad = 0;
          first = 29'((32'h0020_0000 + 32'h4000 * t + 32'h800 * round) >> 3);
          for (int b = 0; b < 256; b++) begin
            if (dram_peek(d, first + 29'(b)) !== model[d].dram_read(first + 29'(b))) bad++;
          end
          if (bad != 0) fail($sformatf("DPU %0d thread %0d round %0d: %0d DRAM beats differ from the model", d, t, round, bad));
        end
      end
    end
    $display("%0d host responses checked", host_responses);
  endtask

  // ---------------------------------------------------------------------
  // Test: bist_reset

  // Nothing but the TAP runs for the first QUIET_IDLE_CYCLES after each
  // reset, so that a start caused by the reset would be accepted and run
  // rather than refused. Host and ring traffic follow, and a run holds both
  // off for about 2,700 cycles, far past the limits below.
  localparam int QUIET_CYCLES = 4000;
  localparam int QUIET_IDLE_CYCLES = 2000;
  localparam int QUIET_HOST_CYCLES = 400;
  localparam real QUIET_RING_NS = 1500.0;
  localparam int QUIET_HOST_DPU = 3;
  localparam int QUIET_RING_DPU = 6;

  bit quiet_stop = 0;
  bit quiet_host_go = 0;
  bit quiet_ring_go = 0;
  bit quiet_host_idle = 1;
  bit quiet_ring_idle = 1;
  int quiet_host_rounds;
  int quiet_ring_rounds;
  longint quiet_host_longest;
  real quiet_ring_longest;

  always begin : quiet_host_watch
    longint start;
    logic [11:0] addr;
    wait (quiet_host_go);
    quiet_host_go = 0;
    quiet_host_idle = 0;
    while (!quiet_stop) begin
      addr = {1'b0, WORD_HOST} + 12'(quiet_host_rounds % 32);
      start = cycle;
      host_write(8'(1 << QUIET_HOST_DPU), addr, random128());
      host_read(QUIET_HOST_DPU, addr);
      host_drain();
      if (cycle - start > quiet_host_longest) quiet_host_longest = cycle - start;
      if (cycle - start > QUIET_HOST_CYCLES)
        fail($sformatf("host write and read of DPU %0d took %0d cycles, as if BIST held the link off",
                       QUIET_HOST_DPU, cycle - start));
      quiet_host_rounds++;
      clk_cycles(40);
    end
    quiet_host_idle = 1;
  end

  always begin : quiet_ring_watch
    real start;
    wait (quiet_ring_go);
    quiet_ring_go = 0;
    quiet_ring_idle = 0;
    while (!quiet_stop) begin
      start = $realtime;
      ring_expect(QUIET_RING_DPU, REG_ID, id_value(QUIET_RING_DPU));
      if ($realtime - start > quiet_ring_longest) quiet_ring_longest = $realtime - start;
      if ($realtime - start > QUIET_RING_NS)
        fail($sformatf("ring ID read of DPU %0d took %0.0f ns, as if BIST held the ring off",
                       QUIET_RING_DPU, $realtime - start));
      quiet_ring_rounds++;
      ring_cycles(4);
    end
    quiet_ring_idle = 1;
  end

  // BIST_STATUS must read expected at every poll up to QUIET_CYCLES after
  // the release
  task automatic quiet_window(string reset_name, longint release_cycle, logic [2:0] expected, bit host_on);
    logic [3:0] flags;
    real capture_time;
    longint first_poll;
    int polls;
    bit traffic;

    quiet_host_rounds = 0;
    quiet_ring_rounds = 0;
    quiet_host_longest = 0;
    quiet_ring_longest = 0.0;
    traffic = 0;
    polls = 0;
    first_poll = 0;
    while (cycle < release_cycle + QUIET_CYCLES) begin
      if (!traffic && cycle >= release_cycle + QUIET_IDLE_CYCLES) begin
        traffic = 1;
        quiet_host_go = host_on;
        quiet_ring_go = 1;
      end
      bist_poll(flags, capture_time);
      if (polls == 0) first_poll = cycle - release_cycle;
      polls++;
      if (flags[2:0] !== expected)
        fail($sformatf("BIST_STATUS %b %0d cycles after the release of %s, expected %b", flags,
                       cycle - release_cycle, reset_name, expected));
    end
    $display("%0d BIST_STATUS polls from %0d to %0d cycles after the release of %s", polls, first_poll,
             cycle - release_cycle, reset_name);

    quiet_stop = 1;
    wait (quiet_host_idle && quiet_ring_idle);
    quiet_stop = 0;
    $display("%0d host round trips (longest %0d cycles), %0d ring reads (longest %0.0f ns)",
             quiet_host_rounds, quiet_host_longest, quiet_ring_rounds, quiet_ring_longest);
    if (quiet_ring_rounds == 0 || (host_on && quiet_host_rounds == 0))
      fail($sformatf("no host or ring round trip after the release of %s", reset_name));
  endtask

  // Rows 0 and 255 of every bank; March C- leaves zeros in them
  function automatic logic [11:0] mark_address(int i);
    return i < 8 ? 12'(i) : 12'h7f8 + 12'(i - 8);
  endfunction

  task automatic mark_memory(output logic [127:0] marks [8][16]);
    for (int d = 0; d < 8; d++) begin
      for (int i = 0; i < 16; i++) begin
        marks[d][i] = random128() | 128'h1;
        host_write(8'(1 << d), mark_address(i), marks[d][i]);
      end
    end
    host_fence(8'hff);
  endtask

  task automatic check_marks(logic [127:0] marks [8][16], bit erased);
    for (int d = 0; d < 8; d++) begin
      for (int i = 0; i < 16; i++) host_read_expect(d, mark_address(i), erased ? '0 : marks[d][i]);
    end
    host_drain();
  endtask

  task automatic bist_expect_pass(string name);
    logic [99:0] status;
    real start_time;
    bist_start();
    start_time = $realtime;
    bist_run_to_done(start_time, status);
    if (status[2:0] !== 3'b001 || status[99:3] !== '0)
      fail($sformatf("BIST_STATUS after %s: flags %b, fail bits %h", name, status[3:0], status[99:4]));
    shadow.delete();
  endtask

  task automatic test_bist_reset();
    logic [127:0] marks [8][16];
    logic [99:0] status;
    longint release_cycle;
    logic bit_out;

    step("BIST to done from the TAP");
    bist_expect_pass("the first run");

    // The TAP's start toggle is 1 here, and the clk side refills from it
    step("rst_n alone after the run");
    tap_load(IR_BIST_STATUS);
    clk_reset_pulse();
    quiet_window("rst_n", cycle, 3'b000, 1);
    mark_memory(marks);

    // trst_n flips the toggle back to 0, here with the TAP in Shift-DR
    step("trst_n alone");
    tap_move(1);
    tap_move(0);
    tap_move(0);
    repeat (3) tap_step(0, 1, bit_out);
    @(negedge tck);
    #6.2;
    tap_trst_pulse();
    release_cycle = cycle;
    tap_after_trst();
    tap_expect_idcode();
    tap_load(IR_BIST_STATUS);
    quiet_window("trst_n", release_cycle, 3'b000, 1);
    check_marks(marks, 0);

    step("ring_rst_n alone");
    @(posedge ring_clk);
    #2.1;
    ring_rst_n = 0;
    #(8.0 * 2.0 * ring_half);
    ring_rst_n = 1;
    quiet_window("ring_rst_n", cycle, 3'b000, 1);
    check_marks(marks, 0);

    step("a start after the three resets runs and passes");
    clk_cycles(100);
    bist_expect_pass("the start after the resets");

    // The toggle is 1 again. A run started by this trst_n would end with the
    // same status as the one before, so the IDCODE scan is left out to poll
    // while it would still be busy. Only the ring is used until the next
    // rst_n, because the run has cleared the memories.
    step("trst_n alone with the second run's done set");
    clk_cycles(200);
    @(posedge tck);
    #11.3;
    tap_trst_pulse();
    release_cycle = cycle;
    tap_after_trst();
    tap_load(IR_BIST_STATUS);
    quiet_window("trst_n", release_cycle, 3'b001, 0);
    bist_read_all(status);
    if (status[2:0] !== 3'b001 || status[99:3] !== '0)
      fail($sformatf("BIST_STATUS after trst_n: flags %b, fail bits %h, expected the second run's", status[3:0],
                     status[99:4]));

    step("the second run cleared the marked words");
    clk_reset_pulse();
    clk_cycles(10);
    check_marks(marks, 1);
    mark_memory(marks);

    step("a last start after trst_n runs and passes");
    clk_cycles(100);
    bist_expect_pass("the last start");
    clk_reset_pulse();
    clk_cycles(10);
    check_marks(marks, 1);
    host_write(8'b0010_0000, 12'h456, random128());
    host_read(5, 12'h456);
    host_drain();
    ring_expect(5, REG_ID, id_value(5));
  endtask

  // ---------------------------------------------------------------------
  // Run

  // Each test runs in a process of its own once the resets are done. The
  // simulator copies every task into its caller, so a process per test keeps
  // each generated function small. Concurrent steps run as processes started
  // by flags, because a fork in such a copy can break when the simulator
  // splits a long function.
  localparam int TEST_COUNT = 11;
  localparam string TEST_NAMES [TEST_COUNT] = '{"workload", "broadcast", "refused", "ring", "ring_wake",
                                                "tap", "bist", "idle", "reset", "isa", "bist_reset"};
  int test_index;
  bit test_started;
  bit test_finished;
  real limit_ns;

  always begin
    wait (test_started && !test_finished && test_index == 0);
    test_workload();
    test_finished = 1;
  end

  always begin
    wait (test_started && !test_finished && test_index == 1);
    test_broadcast();
    test_finished = 1;
  end

  always begin
    wait (test_started && !test_finished && test_index == 2);
    test_refused();
    test_finished = 1;
  end

  always begin
    wait (test_started && !test_finished && test_index == 3);
    test_ring();
    test_finished = 1;
  end

  always begin
    wait (test_started && !test_finished && test_index == 4);
    test_ring_wake();
    test_finished = 1;
  end

  always begin
    wait (test_started && !test_finished && test_index == 5);
    test_tap();
    test_finished = 1;
  end

  always begin
    wait (test_started && !test_finished && test_index == 6);
    test_bist();
    test_finished = 1;
  end

  always begin
    wait (test_started && !test_finished && test_index == 7);
    test_idle();
    test_finished = 1;
  end

  always begin
    wait (test_started && !test_finished && test_index == 8);
    test_reset();
    test_finished = 1;
  end

  always begin
    wait (test_started && !test_finished && test_index == 9);
    test_isa();
    test_finished = 1;
  end

  always begin
    wait (test_started && !test_finished && test_index == 10);
    test_bist_reset();
    test_finished = 1;
  end

  initial begin
    wait (limit_ns > 0.0);
    #(limit_ns);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, limit_ns));
    finish_bench();
  end

  initial begin
    errors = 0;
    cycle = 0;
    checks_on = 0;
    rst_n = 0;
    ring_rst_n = 0;
    trst_n = 0;
    tms = 1;
    tdi = 0;
    host_req_valid = 0;
    host_req_dpu = '0;
    host_req_op = 0;
    host_req_addr = '0;
    host_req_data = '0;
    host_rsp_ready = 0;
    ring_req_valid = 0;
    ring_req_write = 0;
    ring_req_dpu = '0;
    ring_req_addr = '0;
    ring_req_data = '0;
    ring_rsp_ready = 0;
    scan_mode = 0;
    scan_en = 0;
    scan_in = '0;
    host_presenting = 0;
    host_gap_permille = 0;
    host_rsp_ready_permille = 1000;
    host_rsp_hold = 0;
    clk_reset_edges = 0;
    clk_resets_seen = 0;
    clk_reset_last_low = 0;
    host_responses = 0;
    host_refusals = 0;
    host_accepted_count = 0;
    host_pushed = 0;
    host_last_read = 0;
    host_answered = 0;
    host_deadline = 0;
    host_settle_target = -1;
    host_first_accept_time = 0;
    host_rsp_waiting = 0;
    host_rsp_seen = '0;
    ring_tickets = 0;
    ring_served = 0;
    ring_outstanding = 0;
    ring_got = 0;
    ring_reset_edges = 0;
    ring_resets_seen = 0;
    ring_rsp_ready_permille = 1000;
    ring_rsp_waiting = 0;
    ring_rsp_seen = '0;
    ring_issue_time = 0;
    ring_accesses = 0;
    tap_tickets = 0;
    tap_served = 0;
    trst_count = 0;
    release_clk_go = 0;
    release_ring_go = 0;
    release_tap_go = 0;
    background_stop = 1;
    host_background_go = 0;
    ring_background_go = 0;
    tap_background_go = 0;
    ring_background_pause = 0;
    tap_background_pause = 0;
    ring_background_idle = 1;
    tap_background_idle = 1;
    host_background_mask = '0;
    together_clk_go = 0;
    together_ring_go = 0;
    together_tap_go = 0;
    together_done = 0;
    test_started = 0;
    test_finished = 0;
    foreach (ring_pc_valid[d]) begin
      ring_pc_valid[d] = 0;
      ring_pc_either[d] = 0;
      ring_pc_known[d] = '0;
      ring_pc_other[d] = '0;
    end
    for (int p = 0; p < 8; p++) begin
      dram_first_beat[p] = 0.0;
      dram_last_beat[p] = 0.0;
      dram_busy_cycles[p] = 0;
      dram_cmd_hold[p] = 0;
      dram_wr_hold[p] = 0;
      dram_rd_hold[p] = 0;
      dram_stall[p] = 0;
    end

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    random_state = 32'h9e37_79b9;
    foreach (test_name[i]) random_state = (random_state ^ 32'(test_name[i])) * 32'h0100_0193;
    if (random_state == 0) random_state = 1;

    test_index = -1;
    for (int i = 0; i < TEST_COUNT; i++) if (test_name == TEST_NAMES[i]) test_index = i;
    case (test_name)
      "workload": limit_ns = 150000.0;
      "bist": limit_ns = 250000.0;
      "reset": limit_ns = 200000.0;
      "ring_wake": limit_ns = 300000.0;
      "isa": limit_ns = 250000.0;
      "bist_reset": limit_ns = 200000.0;
      default: limit_ns = 100000.0;
    endcase

    reset_all();
    $display("test %s, THREADS %0d, clk %0.3f ns", test_name, THREADS, clk_period);
    if (test_index < 0) begin
      fail($sformatf("unknown test %s", test_name));
    end else begin
      test_started = 1;
      wait (test_finished);
    end
    clk_cycles(20);
    host_drain();
    if (host_expected.size() != 0) fail("host reads left unanswered");
    finish_bench();
  end

endmodule
