// Self-checking testbench of the DPU partition

`timescale 1ns / 1ps

module dpu_tb;

  import dpu_pkg::*;
  import dpu_ref_pkg::*;
  import dpu_tb_programs_pkg::*;

  localparam logic [2:0] DPU_ID = 3'd5;
  localparam logic [2:0] OTHER_ID = 3'd2;

  // Run selection
  string test_name;
  int unsigned seed = 0;
  real period_ns = 1.25;

  // Clocks and resets
  logic clk;
  logic ring_clk;
  logic rst_n = 0;
  logic ring_rst_n = 0;
  longint unsigned cycle = 0;
  longint unsigned ring_cycle = 0;
  bit powered = 0;

  initial begin
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ring_clk runs at 10 ns with its own phase
  initial begin
    ring_clk = 0;
    #3.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  always @(posedge clk) cycle++;
  always @(posedge ring_clk) ring_cycle++;

  // DUT ports
  logic host_req_valid = 0;
  wire host_req_ready;
  logic host_req_op = 0;
  logic [11:0] host_req_addr = '0;
  logic [127:0] host_req_data = '0;
  wire host_rsp_valid;
  logic host_rsp_ready = 0;
  wire [127:0] host_rsp_data;
  logic ring_in_valid = 0;
  logic ring_in_last = 0;
  logic [7:0] ring_in_data = '0;
  wire ring_out_valid;
  wire ring_out_last;
  wire [7:0] ring_out_data;
  wire dram_cmd_valid;
  wire dram_cmd_ready;
  wire dram_cmd_write;
  wire [28:0] dram_cmd_addr;
  wire [7:0] dram_cmd_len;
  wire dram_wr_valid;
  wire dram_wr_ready;
  wire [63:0] dram_wr_data;
  wire dram_wr_last;
  wire dram_rd_valid;
  wire dram_rd_ready;
  wire [63:0] dram_rd_data;
  wire dram_rd_last;
  logic bist_active = 0;
  logic bist_cmd_valid = 0;
  logic bist_cmd_write = 0;
  logic [7:0] bist_cmd_addr = '0;
  logic bist_cmd_data = 0;
  logic bist_cmd_shift = 0;
  logic bist_cmd_clear = 0;
  logic bist_status_in = 0;
  wire bist_status_out;
  wire idle;
  logic scan_mode = 0;
  logic scan_en = 0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  dpu dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .dpu_id(DPU_ID),
    .host_req_valid(host_req_valid),
    .host_req_ready(host_req_ready),
    .host_req_op(host_req_op),
    .host_req_addr(host_req_addr),
    .host_req_data(host_req_data),
    .host_rsp_valid(host_rsp_valid),
    .host_rsp_ready(host_rsp_ready),
    .host_rsp_data(host_rsp_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_last(ring_in_last),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_last(ring_out_last),
    .ring_out_data(ring_out_data),
    .dram_cmd_valid(dram_cmd_valid),
    .dram_cmd_ready(dram_cmd_ready),
    .dram_cmd_write(dram_cmd_write),
    .dram_cmd_addr(dram_cmd_addr),
    .dram_cmd_len(dram_cmd_len),
    .dram_wr_valid(dram_wr_valid),
    .dram_wr_ready(dram_wr_ready),
    .dram_wr_data(dram_wr_data),
    .dram_wr_last(dram_wr_last),
    .dram_rd_valid(dram_rd_valid),
    .dram_rd_ready(dram_rd_ready),
    .dram_rd_data(dram_rd_data),
    .dram_rd_last(dram_rd_last),
    .bist_active(bist_active),
    .bist_cmd_valid(bist_cmd_valid),
    .bist_cmd_write(bist_cmd_write),
    .bist_cmd_addr(bist_cmd_addr),
    .bist_cmd_data(bist_cmd_data),
    .bist_cmd_shift(bist_cmd_shift),
    .bist_cmd_clear(bist_cmd_clear),
    .bist_status_in(bist_status_in),
    .bist_status_out(bist_status_out),
    .idle(idle),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  dpu_tb_dram dram (
    .clk(clk),
    .rst_n(rst_n),
    .cmd_valid(dram_cmd_valid),
    .cmd_ready(dram_cmd_ready),
    .cmd_write(dram_cmd_write),
    .cmd_addr(dram_cmd_addr),
    .cmd_len(dram_cmd_len),
    .wr_valid(dram_wr_valid),
    .wr_ready(dram_wr_ready),
    .wr_data(dram_wr_data),
    .wr_last(dram_wr_last),
    .rd_valid(dram_rd_valid),
    .rd_ready(dram_rd_ready),
    .rd_data(dram_rd_data),
    .rd_last(dram_rd_last)
  );

  dpu_ref model;
  dpu_tb_programs programs;

  // ---------------------------------------------------------------------------
  // Host link

  typedef struct packed {
    logic write;
    logic check;
    logic [11:0] addr;
    logic [127:0] data;
  } host_item_t;

  host_item_t host_queue[$];
  host_item_t host_inflight[$];
  host_item_t host_current = '0;
  logic [127:0] host_responses[$];
  bit host_record = 0;
  bit host_fire = 0;
  int host_rsp_ready_permille = 1000;
  longint unsigned host_accepted = 0;
  longint unsigned host_answered = 0;
  bit host_rsp_wait = 0;
  logic [128:0] host_rsp_held = '0;
  bit host_reset_seen = 0;

  always @(negedge clk) begin
    if (!rst_n) begin
      host_req_valid = 0;
    end else if (!host_req_valid || host_fire) begin
      if (host_queue.size() != 0) begin
        host_current = host_queue.pop_front();
        host_req_valid = 1;
        host_req_op = host_current.write;
        host_req_addr = host_current.addr;
        host_req_data = host_current.data;
      end else begin
        host_req_valid = 0;
      end
    end
    host_fire = 0;
    host_rsp_ready = ($urandom_range(999) < host_rsp_ready_permille);
  end

  always @(posedge clk) begin
    host_fire = rst_n && host_req_valid && host_req_ready;
    if (host_fire) begin
      host_accepted++;
      if (!host_current.write) host_inflight.push_back(host_current);
    end

    if (rst_n && powered && host_rsp_valid && host_rsp_ready) begin
      host_answered++;
      if (host_record) host_responses.push_back(host_rsp_data);
      if (host_inflight.size() == 0) begin
        fail($sformatf("host response %h without a read", host_rsp_data));
      end else begin
        host_item_t item;
        item = host_inflight.pop_front();
        if (item.check && host_rsp_data !== item.data)
          fail($sformatf("host read %h: observed %h, expected %h", item.addr, host_rsp_data, item.data));
      end
    end

    if (rst_n && host_rsp_wait) begin
      if (!host_rsp_valid) fail("host_rsp_valid dropped before ready");
      else if ({1'b1, host_rsp_data} !== host_rsp_held) fail("host_rsp_data changed before ready");
    end
    host_rsp_wait = rst_n && host_rsp_valid && !host_rsp_ready;
    host_rsp_held = {1'b1, host_rsp_data};

    if (!rst_n) begin
      if (host_reset_seen && (host_req_ready !== 1'b0 || host_rsp_valid !== 1'b0))
        fail($sformatf("host_req_ready %b host_rsp_valid %b during rst_n", host_req_ready, host_rsp_valid));
      host_reset_seen = 1;
    end else begin
      host_reset_seen = 0;
    end
  end

  function automatic void host_write(logic [11:0] addr, logic [127:0] data);
    host_item_t item;
    model.host_write(addr, data);
    item.write = 1;
    item.check = 0;
    item.addr = addr;
    item.data = data;
    host_queue.push_back(item);
  endfunction

  // A read checked against the model's contents at the time it is queued
  function automatic void host_read(logic [11:0] addr);
    host_item_t item;
    item.write = 0;
    item.check = 1;
    item.addr = addr;
    item.data = model.host_read(addr);
    host_queue.push_back(item);
  endfunction

  function automatic void host_read_expect(logic [11:0] addr, logic [127:0] data);
    host_item_t item;
    item.write = 0;
    item.check = 1;
    item.addr = addr;
    item.data = data;
    host_queue.push_back(item);
  endfunction

  function automatic void host_read_unchecked(logic [11:0] addr);
    host_item_t item;
    item.write = 0;
    item.check = 0;
    item.addr = addr;
    item.data = '0;
    host_queue.push_back(item);
  endfunction

  function automatic bit host_busy();
    return host_queue.size() != 0 || host_req_valid || host_inflight.size() != 0;
  endfunction

  task automatic host_wait(int timeout = 200000);
    int waited;
    waited = 0;
    while (host_busy() && waited < timeout) begin
      @(posedge clk);
      waited++;
    end
    if (host_busy()) begin
      fail($sformatf("host link stuck: %0d queued, %0d reads unanswered, host_req_ready %b", host_queue.size(), host_inflight.size(), host_req_ready));
      host_queue.delete();
      host_inflight.delete();
    end
  endtask

  // The host link drops every request and response when rst_n is asserted
  function automatic void host_drop();
    host_queue.delete();
    host_inflight.delete();
  endfunction

  // ---------------------------------------------------------------------------
  // Register ring

  // Messages coming out; first_edge counts the ring_clk edges before the
  // one that took the first flit
  typedef struct packed {
    logic [3:0] length;
    logic [47:0] bytes;
    logic [31:0] first_edge;
  } ring_msg_t;

  ring_msg_t ring_rx[$];
  ring_msg_t ring_partial = '0;
  bit ring_reset_seen = 0;
  longint unsigned ring_flits_out = 0;
  int unsigned ring_edges = 0;

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      if (ring_reset_seen && ring_out_valid !== 1'b0) fail("ring_out_valid during ring_rst_n");
      ring_reset_seen = 1;
      ring_partial = '0;
    end else begin
      ring_reset_seen = 0;
      if (powered && $isunknown(ring_out_valid)) fail("ring_out_valid unknown");
      if (ring_out_valid === 1'b1) begin
        ring_flits_out++;
        if (ring_partial.length == 6) begin
          fail("ring message longer than six flits");
          ring_partial = '0;
        end
        if (ring_partial.length == 0) ring_partial.first_edge = ring_edges;
        ring_partial.bytes[8 * ring_partial.length +: 8] = ring_out_data;
        ring_partial.length++;
        if (ring_out_last) begin
          ring_rx.push_back(ring_partial);
          ring_partial = '0;
        end
      end else if (ring_partial.length != 0) begin
        fail($sformatf("gap after flit %0d of a ring message", ring_partial.length));
      end
    end
    ring_edges++;
  end

  function automatic logic [47:0] ring_request(logic [2:0] dpu, bit write, logic [7:0] addr, logic [31:0] data);
    return {data, addr, 3'b000, write, 1'b0, dpu};
  endfunction

  // One process runs every ring operation, so that a call site only posts
  // a job and waits for it
  localparam int RING_EXCHANGE = 0;
  localparam int RING_ACCESS = 1;
  localparam int RING_READ = 2;
  localparam int RING_EXPECT = 3;
  localparam int RING_WRITE = 4;

  int ring_job_kind = 0;
  bit ring_job_write = 0;
  logic [7:0] ring_job_addr = '0;
  logic [31:0] ring_job_wdata = '0;
  logic [47:0] ring_job_bytes = '0;
  int ring_job_length = 0;
  int ring_job_timeout = 0;
  bit ring_job_now = 0;
  bit ring_job_must_answer = 0;
  bit ring_job_posted = 0;
  bit ring_job_done = 0;
  bit ring_job_received = 0;
  int unsigned ring_job_first_edge = 0;
  ring_msg_t ring_job_message = '0;
  logic [31:0] ring_job_rdata = '0;
  logic [1:0] ring_job_status = '0;

  initial begin
    ring_job_posted = 0;
    forever begin
      int waited;
      logic [31:0] model_data;
      logic [1:0] model_status;
      wait (ring_job_posted);

      // Request
      if (ring_job_kind != RING_EXCHANGE) begin
        if (ring_rx.size() != 0) begin
          fail($sformatf("unexpected ring message %h", ring_rx[0].bytes));
          ring_rx.delete();
        end
        ring_job_bytes = ring_request(DPU_ID, ring_job_write, ring_job_addr, ring_job_wdata);
        ring_job_length = ring_job_write ? 6 : 2;
      end
      for (int i = 0; i < ring_job_length; i++) begin
        if (i != 0 || !ring_job_now) @(negedge ring_clk);
        if (!ring_rst_n) break;
        if (i == 0) ring_job_first_edge = ring_edges;
        ring_in_valid = 1;
        ring_in_data = ring_job_bytes[8 * i +: 8];
        ring_in_last = (i == ring_job_length - 1);
      end
      @(negedge ring_clk);
      ring_in_valid = 0;
      ring_in_last = 0;
      ring_in_data = '0;

      // Answer
      waited = 0;
      while (ring_rx.size() == 0 && waited < ring_job_timeout) begin
        @(posedge ring_clk);
        waited++;
      end
      ring_job_received = (ring_rx.size() != 0);
      if (ring_job_received) ring_job_message = ring_rx.pop_front();
      else ring_job_message = '0;
      ring_job_rdata = '0;
      ring_job_status = 2'd3;
      if (ring_job_kind != RING_EXCHANGE) begin
        if (!ring_job_received) begin
          if (ring_job_must_answer)
            fail($sformatf("no ring answer to %s of register %h", ring_job_write ? "write" : "read", ring_job_addr));
        end else if (ring_job_message.length != 5 || ring_job_message.bytes[7:2] != 6'b100000) begin
          fail($sformatf("malformed ring answer, %0d flits %h", ring_job_message.length, ring_job_message.bytes));
        end else begin
          ring_job_status = ring_job_message.bytes[1:0];
          ring_job_rdata = ring_job_message.bytes[39:8];
          if ((ring_job_write || ring_job_status != RING_OK) && ring_job_rdata != 0)
            fail($sformatf("ring answer data %h with status %0d on a %s", ring_job_rdata, ring_job_status, ring_job_write ? "write" : "read"));
        end
      end

      // Checks
      case (ring_job_kind)
        RING_READ: begin
          if (ring_job_received && ring_job_status != RING_OK)
            fail($sformatf("ring read of %h: status %0d", ring_job_addr, ring_job_status));
        end
        RING_EXPECT: begin
          model.ring_access(0, ring_job_addr, 0, model_data, model_status);
          if (ring_job_received && (ring_job_status != model_status || ring_job_rdata != model_data))
            fail($sformatf("ring register %h: %h status %0d, expected %h status %0d", ring_job_addr, ring_job_rdata, ring_job_status, model_data, model_status));
        end
        RING_WRITE: begin
          model.ring_access(1, ring_job_addr, ring_job_wdata, model_data, model_status);
          if (ring_job_received && ring_job_status != model_status)
            fail($sformatf("ring write of %h: status %0d, expected %0d", ring_job_addr, ring_job_status, model_status));
        end
        default: ;
      endcase
      ring_job_posted = 0;
      ring_job_done = 1;
    end
  end

  task automatic ring_job(int kind, bit write, logic [7:0] addr, logic [31:0] wdata, int timeout, bit now, bit must_answer);
    ring_job_kind = kind;
    ring_job_write = write;
    ring_job_addr = addr;
    ring_job_wdata = wdata;
    ring_job_timeout = timeout;
    ring_job_now = now;
    ring_job_must_answer = must_answer;
    if (ring_job_posted) fail("ring job posted while another one runs");
    ring_job_done = 0;
    ring_job_posted = 1;
    wait (ring_job_done);
  endtask

  // Sends a message and returns the next one out. With now set, the first
  // flit goes out at once, so the caller must be at a falling edge of ring_clk.
  task automatic ring_exchange(logic [47:0] bytes, int length, bit now, int timeout, output bit received, output ring_msg_t message, output int unsigned first_edge);
    ring_job_bytes = bytes;
    ring_job_length = length;
    ring_job(RING_EXCHANGE, 0, 0, 0, timeout, now, 0);
    received = ring_job_received;
    message = ring_job_message;
    first_edge = ring_job_first_edge;
  endtask

  // One access to this DPU that may go unanswered
  task automatic ring_try(bit write, logic [7:0] addr, logic [31:0] wdata, output bit received, output logic [31:0] rdata, output logic [1:0] status, input int timeout = 300, input bit now = 0);
    ring_job(RING_ACCESS, write, addr, wdata, timeout, now, 0);
    received = ring_job_received;
    rdata = ring_job_rdata;
    status = ring_job_status;
  endtask

  // One access to this DPU; status and data as answered
  task automatic ring_raw(bit write, logic [7:0] addr, logic [31:0] wdata, output logic [31:0] rdata, output logic [1:0] status, input bit now = 0);
    ring_job(RING_ACCESS, write, addr, wdata, 300, now, 1);
    rdata = ring_job_rdata;
    status = ring_job_status;
  endtask

  task automatic ring_read(logic [7:0] addr, output logic [31:0] data);
    ring_job(RING_READ, 0, addr, 0, 300, 0, 1);
    data = ring_job_rdata;
  endtask

  // A write that the model mirrors
  task automatic ring_write(logic [7:0] addr, logic [31:0] data);
    ring_job(RING_WRITE, 1, addr, data, 300, 0, 1);
  endtask

  // A read compared with the model
  task automatic ring_expect(logic [7:0] addr);
    ring_job(RING_EXPECT, 0, addr, 0, 300, 0, 1);
  endtask

  // ---------------------------------------------------------------------------
  // Verdict

  int errors = 0;
  bit finished = 0;

  function automatic void finish_run();
    if (finished) return;
    finished = 1;
    errors += dram.errors;
    $display("%0d cycles, %0d host requests, %0d reads answered, %0d DRAM commands, %0d ring flits out, model retired %0d",
             cycle, host_accepted, host_answered, dram.commands, ring_flits_out, model.retired);
    if (errors != 0) $display("BENCH FAIL %s: %0d errors", test_name, errors);
    else $display("BENCH PASS");
    $finish;
  endfunction

  function automatic void fail(string message);
    if (finished) return;
    errors++;
    if (errors <= 25) $display("ERROR %0t cycle %0d: %s", $time, cycle, message);
    if (errors + dram.errors >= 60) begin
      $display("too many errors, stopping");
      finish_run();
    end
  endfunction

  // Watchdog, in microseconds of simulated time
  int watchdog_us = 400;

  initial begin
    #1;
    while ($realtime < watchdog_us * 1000.0) #1000;
    fail($sformatf("watchdog: run %s still going after %0d us", test_name, watchdog_us));
    finish_run();
  end

  // ---------------------------------------------------------------------------
  // Port checks

  always @(posedge clk) begin
    if (powered && rst_n) begin
      if ($isunknown({host_req_ready, host_rsp_valid, idle, bist_status_out}))
        fail($sformatf("unknown output: host_req_ready %b host_rsp_valid %b idle %b bist_status_out %b", host_req_ready, host_rsp_valid, idle, bist_status_out));
    end
  end

  // BIST holds idle low; two cycles are allowed for the registered path
  int bist_active_cycles = 0;

  always @(posedge clk) begin
    if (bist_active) bist_active_cycles++;
    else bist_active_cycles = 0;
    if (bist_active_cycles > 2 && idle !== 1'b0) fail("idle high during BIST");
  end

  // ---------------------------------------------------------------------------
  // Resets

  // rst_n low for exactly `cycles` rising edges of clk, from the next falling
  // edge or, with now set, from this one. With access_after set, a host write
  // is on the port in the first cycle after release and a read of the same
  // word follows it.
  task automatic clk_reset(int cycles, bit access_after = 0, bit now = 0);
    if (!now) @(negedge clk);
    rst_n = 0;
    host_drop();
    repeat (cycles) @(posedge clk);
    host_drop();
    @(negedge clk);
    rst_n = 1;
    model.reset();
    if (access_after) begin
      host_current.write = 1;
      host_current.check = 0;
      host_current.addr = 12'h005;
      host_current.data = random_word();
      model.host_write(host_current.addr, host_current.data);
      host_req_valid = 1;
      host_req_op = 1;
      host_req_addr = host_current.addr;
      host_req_data = host_current.data;
      host_read(12'h005);
    end
  endtask

  // ring_rst_n low for exactly `cycles` rising edges of ring_clk
  task automatic ring_reset(int cycles);
    @(negedge ring_clk);
    ring_rst_n = 0;
    ring_in_valid = 0;
    ring_in_last = 0;
    repeat (cycles) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1;
    ring_rx.delete();
  endtask

  // Both resets from time zero at their minimum lengths: 64 clk and 8 ring_clk cycles
  task automatic power_up();
    rst_n = 0;
    ring_rst_n = 0;
    host_req_valid = 0;
    host_req_op = 0;
    host_req_addr = '0;
    host_req_data = '0;
    host_rsp_ready = 1;
    ring_in_valid = 0;
    ring_in_last = 0;
    ring_in_data = '0;
    bist_active = 0;
    bist_cmd_valid = 0;
    bist_cmd_write = 0;
    bist_cmd_addr = '0;
    bist_cmd_data = 0;
    bist_cmd_shift = 0;
    bist_cmd_clear = 0;
    bist_status_in = 0;
    scan_mode = 0;
    scan_en = 0;
    scan_in = '0;
    foreach (imem_known[w]) imem_known[w] = 0;
    foreach (thread_pc[t]) thread_pc[t] = 0;
    fork
      begin
        repeat (64) @(posedge clk);
        @(negedge clk);
        rst_n = 1;
      end
      begin
        repeat (8) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1;
      end
    join
    powered = 1;
    model.reset();
  endtask

  // ---------------------------------------------------------------------------
  // Programs and state

  logic [127:0] imem_shadow[IMEM_WORDS];
  bit imem_known[IMEM_WORDS];
  int unsigned thread_pc[THREADS];

  function automatic logic [127:0] random_word();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  function automatic void place(dpu_prog code);
    if (code.here() > CODE_END && code.base < CODE_END)
      fail($sformatf("program at %h runs into the dump routines", code.base));
    if (code.here() > 32'h2000) fail($sformatf("program at %h runs past the instruction memory", code.base));
    model.load_program(code);
    programs.next = (code.here() + 15) & ~32'hf;
    if (programs.next >= CODE_END && programs.next < HIGH_CODE) programs.next = HIGH_CODE;
  endfunction

  // Dump routine of thread t: x1 to x15 to working memory, then halt
  function automatic void load_dumps();
    for (int t = 0; t < THREADS; t++) begin
      dpu_prog code;
      code = new(DUMP_CODE + 64 * t);
      for (int r = 1; r < 16; r++) code.emit(enc_sw(r, 0, DUMP_DATA + 64 * t + 4 * r));
      code.emit(enc_halt());
      model.load_program(code);
    end
  endfunction

  task automatic sync_imem();
    for (int w = 0; w < IMEM_WORDS; w++) begin
      if (!imem_known[w] || imem_shadow[w] !== model.imem[w]) begin
        host_write(imem_host_addr(w), model.imem[w]);
        imem_shadow[w] = model.imem[w];
        imem_known[w] = 1;
      end
    end
    host_wait();
  endtask

  task automatic init_wmem(int first, int count);
    for (int w = first; w < first + count; w++) host_write(12'(w), random_word());
    host_wait();
  endtask

  task automatic check_wmem(int first, int count);
    for (int w = first; w < first + count; w++) host_read(12'(w));
    host_wait();
  endtask

  task automatic check_dram();
    foreach (model.dram[beat]) begin
      if (dram.read_beat(beat) !== model.dram[beat])
        fail($sformatf("DRAM beat %h: %h, expected %h", beat, dram.read_beat(beat), model.dram[beat]));
    end
    foreach (dram.mem[beat]) begin
      if (!model.dram.exists(beat) && dram.mem[beat] !== model.dram_read(beat))
        fail($sformatf("DRAM beat %h written with %h, expected no write", beat, dram.mem[beat]));
    end
  endtask

  task automatic start_threads(logic [15:0] mask);
    for (int t = 0; t < THREADS; t++) begin
      if (mask[t]) ring_write(REG_PC + 8'(t), thread_pc[t]);
    end
    ring_write(REG_START, {16'd0, mask});
  endtask

  // Waits for idle held for four cycles
  task automatic wait_idle(int timeout, string what);
    int stable;
    int waited;
    logic [31:0] run;
    logic [31:0] dma_wait;
    stable = 0;
    waited = 0;
    while (stable < 4 && waited < timeout) begin
      @(posedge clk);
      waited++;
      if (idle === 1'b1) stable++;
      else stable = 0;
    end
    if (stable < 4) begin
      ring_read(REG_RUN, run);
      ring_read(REG_DMA_WAIT, dma_wait);
      fail($sformatf("%s: not idle after %0d cycles, RUN %h DMA_WAIT %h", what, timeout, run, dma_wait));
    end
  endtask

  task automatic check_threads(logic [15:0] mask);
    ring_expect(REG_RUN);
    ring_expect(REG_ERROR);
    ring_expect(REG_DMA_WAIT);
    ring_expect(REG_RETIRED);
    ring_expect(REG_DMA_WORDS);
    for (int t = 0; t < THREADS; t++) begin
      if (mask[t]) begin
        ring_expect(REG_PC + 8'(t));
        ring_expect(REG_CAUSE + 8'(t));
      end
    end
  endtask

  // The register file macros power up unknown, so every thread runs one
  // shared program that writes x1 to x15 before a run uses the model
  task automatic init_registers();
    dpu_prog code;
    logic [31:0] replays;
    programs.next = 0;
    code = programs.new_program();
    for (int r = 1; r < 16; r++) code.li(r, 32'h0101_0101 * r);
    code.emit(enc_halt());
    place(code);
    sync_imem();
    for (int t = 0; t < THREADS; t++) thread_pc[t] = code.base;
    start_threads(16'hffff);
    void'(model.run());
    wait_idle(2000, "register initialization");
    ring_expect(REG_RUN);
    ring_expect(REG_ERROR);

    // No load, store or host traffic, so nothing can have been replayed
    ring_read(REG_REPLAYS, replays);
    if (replays != 0) fail($sformatf("REPLAYS %0d after a run without memory accesses", replays));
  endtask

  // Runs the threads in mask from thread_pc on the DUT and the model, and
  // compares; then dumps their registers and compares those
  task automatic run_round(logic [15:0] mask, int timeout, string what);
    sync_imem();
    start_threads(mask);
    void'(model.run());
    wait_idle(timeout, what);
    check_threads(mask);
    check_wmem(0, WMEM_WORDS);
    check_dram();
    for (int t = 0; t < THREADS; t++) thread_pc[t] = DUMP_CODE + 64 * t;
    start_threads(mask);
    void'(model.run());
    wait_idle(2000, {what, " register dump"});
    ring_expect(REG_RUN);
    ring_expect(REG_ERROR);
    ring_expect(REG_RETIRED);
    check_wmem(DUMP_DATA / 16, 64);
  endtask

  // ---------------------------------------------------------------------------
  // isa: every instruction, then every fault, against the model

  localparam int FAULT_CASES = 60;

  task automatic test_isa();
    dpu_prog code;
    dpu_prog wrap;
    watchdog_us = 600;
    init_wmem(0, WMEM_WORDS);
    load_dumps();

    // Round 1: the instructions
    programs.next = 0;
    code = programs.new_program();
    code.emit(enc_sw(5, 0, SCRATCH + 16));
    code.emit(enc_sw(6, 0, SCRATCH + 20));
    code.emit(enc_csrr_mhartid(7));
    code.emit(enc_sw(7, 0, SCRATCH + 24));
    code.emit(enc_halt());
    place(code);
    wrap = new(32'h1ff8);
    wrap.emit(enc_addi(5, 0, 32'h77));
    wrap.emit(enc_addi(6, 0, 32'h66));
    model.load_program(wrap);
    thread_pc[7] = 32'h1ff8;

    for (int t = 0; t < THREADS; t++) begin
      if (t == 7) continue;
      case (t)
        0: code = programs.isa_register_ops(t);
        1: code = programs.isa_immediate_ops(t);
        2: code = programs.isa_jumps(t);
        3: code = programs.isa_branches(t);
        4: code = programs.isa_memory(t);
        5: code = programs.isa_system(t);
        6: code = programs.isa_dma(t);
        8: code = programs.isa_registers(t);
        9: code = programs.isa_chain(t);
        10: code = programs.isa_bytes(t);
        12: code = programs.isa_system(t);
        15: code = programs.isa_bytes(t);
        default: begin
          code = programs.new_program();
          programs.random_program(code, t, 40, 0);
        end
      endcase
      place(code);
      thread_pc[t] = code.base;
    end
    run_round(16'hffff, 20000, "isa round 1");

    // Rounds 2 on: one fault a thread
    for (int first = 0; first < FAULT_CASES; first += THREADS) begin
      logic [15:0] mask;
      mask = '0;
      programs.next = 0;
      for (int t = 0; t < THREADS; t++) begin
        if (first + t < FAULT_CASES) begin
          code = programs.fault_program(first + t, t);
          place(code);
          thread_pc[t] = code.base;
          mask[t] = 1;
        end
      end
      run_round(mask, 5000, $sformatf("isa faults from case %0d", first));
    end
  endtask

  // ---------------------------------------------------------------------------
  // random: random programs on every thread against the model

  task automatic test_random();
    dpu_prog code;
    watchdog_us = 600;
    init_wmem(0, WMEM_WORDS);
    load_dumps();
    for (int round = 0; round < 3; round++) begin
      programs.next = 0;
      for (int t = 0; t < THREADS; t++) begin
        code = programs.new_program();
        programs.random_program(code, t, 72, 1);
        place(code);
        thread_pc[t] = code.base;
      end
      dram.stall_permille = (round == 1) ? 300 : 0;
      run_round(16'hffff, 40000, $sformatf("random round %0d", round));
    end
  endtask

  // ---------------------------------------------------------------------------
  // host: the host link against core accesses and fetches

  task automatic check_threads_untimed(logic [15:0] mask);
    ring_expect(REG_RUN);
    ring_expect(REG_ERROR);
    ring_expect(REG_DMA_WAIT);
    for (int t = 0; t < THREADS; t++) begin
      if (mask[t]) ring_expect(REG_CAUSE + 8'(t));
    end
  endtask

  task automatic test_host();
    dpu_prog code;
    longint unsigned started;
    longint unsigned took;
    logic [31:0] replays_before;
    logic [31:0] replays_after;
    logic [31:0] status;
    logic [31:0] previous;
    int host_words[$];
    int loop_word;
    int patch_word;
    logic [127:0] patched;
    watchdog_us = 400;
    init_wmem(0, WMEM_WORDS);

    // Host and eleven threads on bank 3
    programs.next = 0;
    for (int t = 0; t < 11; t++) begin
      code = programs.new_program();
      code.li(15, region(t));
      code.li(14, 60);
      code.emit(enc_lw(2, 15, 32'h30));
      code.emit(enc_addi(2, 2, 1));
      code.emit(enc_sw(2, 15, 32'h30));
      code.emit(enc_addi(14, 14, -1));
      code.emit(enc_bne(14, 0, -16));
      code.emit(enc_halt());
      place(code);
      thread_pc[t] = code.base;
    end
    sync_imem();
    for (int w = 128; w < 256; w++) if (w % 8 == 3) host_words.push_back(w);
    start_threads(16'h07ff);
    void'(model.run());
    started = cycle;
    for (int i = 0; i < 600; i++) begin
      int w;
      w = host_words[$urandom_range(host_words.size() - 1, 0)];
      if ($urandom_range(1, 0)) host_write(12'(w), random_word());
      else host_read(12'(w));
      if (i % 8 == 7) @(negedge clk);
    end
    host_wait(6000);
    wait_idle(40000, "host against core on bank 3");
    took = cycle - started;
    $display("host against core: %0d cycles", took);
    check_threads(16'h07ff);
    check_wmem(0, WMEM_WORDS);

    // A host that polls a word in step with a thread's stores
    ring_read(REG_REPLAYS, replays_before);
    programs.next = 0;
    code = programs.new_program();
    code.li(15, region(0));
    code.li(14, 40);
    code.li(2, 0);
    code.emit(enc_addi(2, 2, 1));
    code.emit(enc_sw(2, 15, 32'h30));
    code.emit(enc_bne(2, 14, -8));
    code.emit(enc_halt());
    place(code);
    thread_pc[0] = code.base;
    sync_imem();
    host_write(12'((region(0) + 32'h30) / 16), '0);
    host_wait();
    host_responses.delete();
    host_record = 1;
    start_threads(16'h0001);
    void'(model.run());
    started = cycle;
    while (cycle - started < 20000 && !(host_responses.size() != 0 && host_responses[$][31:0] == 40)) begin
      while (host_queue.size() < 4) host_read_unchecked(12'((region(0) + 32'h30) / 16));
      @(posedge clk);
    end
    took = cycle - started;
    host_wait();
    host_record = 0;
    $display("polled store loop: %0d cycles for 40 stores, %0d host reads", took, host_responses.size());
    if (took > 2600) fail($sformatf("40 stores under host polling took %0d cycles, bound 2600", took));
    previous = 0;
    foreach (host_responses[i]) begin
      if (host_responses[i][31:0] < previous || host_responses[i][31:0] > 40)
        fail($sformatf("polled value %0d after %0d", host_responses[i][31:0], previous));
      previous = host_responses[i][31:0];
    end
    ring_read(REG_REPLAYS, replays_after);
    $display("replays during polling: %0d", replays_after - replays_before);
    wait_idle(1000, "polled store loop");
    check_threads(16'h0001);
    check_wmem(region(0) / 16, 4);

    // A host read every 11 cycles stays in step with a lone thread, which is
    // picked every 11 cycles. At one of the 11 phases the read meets every
    // attempt of the thread's store, which must still win at its second try.
    // Each thread in turn, since every thread keeps its own mark. The first
    // attempt loses to the host at that phase, so the sweep must show replays.
    for (int t = 0; t < THREADS; t++) begin
      logic [11:0] word;
      int most;
      word = 12'((region(t) + 32'h30) / 16);
      programs.next = 0;
      code = programs.new_program();
      code.li(15, region(t));
      code.li(2, 0);
      code.emit(enc_addi(2, 2, 1));
      code.emit(enc_sw(2, 15, 32'h30));
      code.emit(enc_jal(0, -8));
      place(code);
      thread_pc[t] = code.base;
      sync_imem();
      start_threads(16'(1 << t));
      repeat (100) @(posedge clk);
      most = 0;
      for (int phase = 0; phase < 11; phase++) begin
        ring_read(REG_REPLAYS, replays_before);
        host_responses.delete();
        host_record = 1;
        for (int k = 0; k < 30; k++) begin
          do @(negedge clk); while (cycle % 11 != phase);
          host_read_unchecked(word);
        end
        host_wait();
        host_record = 0;
        ring_read(REG_REPLAYS, replays_after);
        if (replays_after - replays_before > most) most = replays_after - replays_before;
        if (host_responses[$][31:0] - host_responses[0][31:0] < 5)
          fail($sformatf("thread %0d, host reads at phase %0d of 11: the thread's store went from %0d to %0d in 330 cycles", t, phase, host_responses[0][31:0], host_responses[$][31:0]));
      end
      $display("thread %0d against phased host reads: at most %0d replays in a phase", t, most);
      if (most < 5)
        fail($sformatf("thread %0d against phased host reads: at most %0d replays in a phase, expected a lost first attempt for each of at least 5 stores", t, most));
      ring_write(REG_STOP, 32'(1 << t));
      wait_idle(1000, "store loop stopped");
      begin
        logic [31:0] retired;
        logic [31:0] pc;
        ring_read(REG_RETIRED, retired);
        model.retired = retired;
        ring_read(REG_PC + 8'(t), pc);
        model.pc[t] = pc[12:0];
      end
      host_responses.delete();
      host_record = 1;
      host_read_unchecked(word);
      host_wait();
      host_record = 0;
      model.wmem[word] = host_responses[0];
    end

    // Host writes to instruction memory against fetches: thread 1 loops
    // inside one word that the host rewrites with the same contents
    programs.next = 0;
    code = programs.new_program();
    code.li(15, region(1));
    code.li(5, 0);
    code.li(6, 300);
    while (code.here() % 16 != 0) code.emit(enc_nop());
    loop_word = code.here() / 16;
    code.emit(enc_addi(5, 5, 1));
    code.emit(enc_addi(6, 6, -1));
    code.emit(enc_bne(6, 0, -8));
    code.emit(enc_sw(5, 15, 0));
    code.emit(enc_halt());
    place(code);
    thread_pc[1] = code.base;

    // thread 2 spins in a word that the host then replaces
    code = programs.new_program();
    code.li(15, region(2));
    code.emit(enc_addi(7, 0, 3));
    while (code.here() % 16 != 0) code.emit(enc_nop());
    patch_word = code.here() / 16;
    code.emit(enc_jal(0, 0));
    code.emit(enc_halt());
    code.emit(enc_halt());
    code.emit(enc_halt());
    place(code);
    thread_pc[2] = code.base;
    sync_imem();

    ring_read(REG_REPLAYS, replays_before);
    start_threads(16'h0006);
    started = cycle;
    for (int i = 0; i < 1200 && idle !== 1'b1; i++) begin
      host_write(imem_host_addr(loop_word), model.imem[loop_word]);
      repeat (7) @(negedge clk);
      if (i == 300) begin
        patched = {enc_halt(), enc_sw(7, 15, 0), enc_addi(7, 0, 9), enc_addi(7, 7, 1)};
        host_write(imem_host_addr(patch_word), patched);
        imem_shadow[patch_word] = patched;
      end
    end
    host_wait();
    wait_idle(20000, "host writes against fetch");
    took = cycle - started;
    ring_read(REG_REPLAYS, replays_after);
    $display("fetch loop under host writes: %0d cycles, %0d replays", took, replays_after - replays_before);
    // A write every 7 cycles meets one in 7 of thread 1's 900 fetches
    if (replays_after - replays_before < 50)
      fail($sformatf("%0d fetch replays under host writes every 7 cycles, expected at least 50", replays_after - replays_before));
    // thread 2 spun an unknown number of times, so the model takes over the
    // retired count from the DUT here
    void'(model.run());
    check_threads_untimed(16'h0006);
    begin
      logic [31:0] retired;
      ring_read(REG_RETIRED, retired);
      model.retired = retired;
    end
    check_wmem(region(1) / 16, 1);
    check_wmem(region(2) / 16, 1);

    // Instruction memory address bits 10 and 9 are ignored
    programs.next = 32'h0800;
    code = programs.new_program();
    code.li(15, region(3));
    code.emit(enc_addi(4, 0, 32'h2a));
    code.emit(enc_sw(4, 15, 16));
    code.emit(enc_halt());
    code.emit(enc_halt());
    model.load_program(code);
    for (int w = code.base / 16; w < code.here() / 16 + 1; w++) begin
      host_write(12'h800 | 12'(w) | 12'h600, model.imem[w]);
      imem_shadow[w] = model.imem[w];
      imem_known[w] = 1;
    end
    host_wait();
    thread_pc[3] = code.base;
    start_threads(16'h0008);
    void'(model.run());
    wait_idle(2000, "instruction memory alias");
    check_threads(16'h0008);
    check_wmem(region(3) / 16, 2);

    // Read responses held back: requests stop, nothing is lost
    host_rsp_ready_permille = 0;
    for (int i = 0; i < 24; i++) host_read(12'(200 + i));
    repeat (100) @(posedge clk);
    $display("reads accepted with responses held: %0d of 24", host_inflight.size());
    if (host_rsp_valid !== 1'b1) fail("no read response offered while host_rsp_ready is low");
    if (idle !== 1'b0) fail("idle high with a read response waiting");
    ring_read(REG_STATUS, status);
    if (status[2] !== 1'b1 || status[0] !== 1'b0) fail($sformatf("STATUS %h with a read response waiting", status));
    host_rsp_ready_permille = 300;
    host_wait();

    // Two held responses fill the buffer and a third read waits at the head
    // of the queue, with a write and a fourth read behind it. Taking one
    // response lets the third read go, which fills the buffer again, so the
    // fourth read must wait even though the write ahead of it needs no room.
    // Thread 0 stores to the write's bank at every pick, and the response is
    // taken at each of the 11 phases of its picks, so that in some pass the
    // write is held for a cycle and the fourth read reaches the queue behind
    // it. A pass is five requests, so consecutive passes use the other
    // queue entry for each request.
    programs.next = 0;
    code = programs.new_program();
    code.li(15, region(0));
    code.li(5, 32'h5d50_0001);
    for (int i = 0; i < 16; i++) code.emit(enc_sw(5, 15, 32'h30));
    code.emit(enc_jal(0, -64));
    place(code);
    thread_pc[0] = code.base;
    sync_imem();
    start_threads(16'h0001);
    for (int pass = 0; pass < 22; pass++) begin
      int w;
      w = region(0) / 16;
      host_rsp_ready_permille = 0;
      host_read(12'(w));
      host_read(12'(w + 1));
      host_read(12'(w + 2));
      host_write(12'(w + 11), random_word());
      host_read(12'(w + 4));
      repeat (30) @(posedge clk);
      do @(posedge clk); while (cycle % 11 != pass / 2);
      host_rsp_ready_permille = 1000;
      @(posedge clk);
      host_rsp_ready_permille = 0;
      repeat (30) @(posedge clk);
      host_rsp_ready_permille = 1000;
      host_wait(2000);
    end
    ring_write(REG_STOP, 32'h0000_0001);
    wait_idle(1000, "store loop against held responses");
    begin
      logic [31:0] retired;
      logic [31:0] pc;
      ring_read(REG_RETIRED, retired);
      model.retired = retired;
      ring_read(REG_PC, pc);
      model.pc[0] = pc[12:0];
    end
    model.wmem[(region(0) + 32'h30) / 16][31:0] = 32'h5d50_0001;

    for (int i = 0; i < 300; i++) begin
      int w;
      w = 200 + $urandom_range(7, 0);
      if ($urandom_range(2, 0) == 0) host_write(12'(w), random_word());
      else host_read(12'(w));
    end
    host_wait();
    host_rsp_ready_permille = 1000;
    check_wmem(0, WMEM_WORDS);
  endtask

  // ---------------------------------------------------------------------------
  // dma: lengths, splitting, refusal and concurrent descriptors

  // Commands logged from index `first` on must cover the transfer in order
  task automatic check_commands(int first, logic [31:0] dram_address, int words, bit to_dram);
    int beats;
    int expected;
    int k;
    beats = 2 * words;
    expected = (beats + 255) / 256;
    k = 0;
    for (int i = first; i < dram.log_cycle.size(); i++) begin
      if (dram.log_write[i] != to_dram) continue;
      if (k < expected) begin
        int length;
        length = (k == expected - 1) ? beats - 256 * k : 256;
        if (dram.log_addr[i] != 29'(dram_address[31:3] + 256 * k) || dram.log_len[i] != 8'(length - 1))
          fail($sformatf("DMA command %0d: address %h length %0d, expected %h length %0d", k, dram.log_addr[i], dram.log_len[i] + 1, 29'(dram_address[31:3] + 256 * k), length));
      end
      k++;
    end
    if (k != expected) fail($sformatf("%0d DRAM commands for %0d words, expected %0d", k, words, expected));
  endtask

  task automatic test_dma();
    dpu_prog code;
    logic [31:0] cycles_before;
    logic [31:0] cycles_zero;
    logic [31:0] cycles_nop;
    longint unsigned commands;
    int first;
    watchdog_us = 400;
    init_wmem(0, WMEM_WORDS);

    // Length zero in both directions: no command, no sleep. The thread's
    // running cycles must match those of as many nops.
    programs.next = 0;
    code = programs.new_program();
    code.li(1, dram_base(0));
    code.li(2, dma_desc(100, 0, 0));
    code.li(3, dma_desc(100, 0, 1));
    for (int i = 0; i < 40; i++) begin
      code.emit(enc_dma(1, 2));
      code.emit(enc_dma(1, 3));
    end
    code.emit(enc_halt());
    place(code);
    thread_pc[0] = code.base;
    code = programs.new_program();
    for (int i = 0; i < 6; i++) code.emit(enc_nop());
    for (int i = 0; i < 80; i++) code.emit(enc_nop());
    code.emit(enc_halt());
    place(code);
    thread_pc[1] = code.base;
    sync_imem();
    commands = dram.commands;
    ring_read(REG_CYCLES, cycles_before);
    start_threads(16'h0001);
    void'(model.run());
    wait_idle(5000, "zero-length DMA");
    ring_read(REG_CYCLES, cycles_zero);
    cycles_zero -= cycles_before;
    start_threads(16'h0002);
    void'(model.run());
    wait_idle(5000, "nop loop");
    ring_read(REG_CYCLES, cycles_nop);
    cycles_nop -= cycles_before + cycles_zero;
    $display("80 zero-length DMAs: %0d running cycles, 80 nops: %0d", cycles_zero, cycles_nop);
    if (cycles_zero > cycles_nop + 11) fail($sformatf("zero-length DMAs took %0d cycles against %0d for nops", cycles_zero, cycles_nop));
    if (dram.commands != commands) fail("DRAM command for a zero-length DMA");
    check_threads(16'h0003);

    // 2048 words each way, 16 commands each
    programs.next = 0;
    code = programs.dma_program(32'h0100_0000, 0, 2048, 0, 1);
    place(code);
    thread_pc[0] = code.base;
    sync_imem();
    first = dram.log_cycle.size();
    start_threads(16'h0001);
    void'(model.run());
    wait_idle(8000, "2048 words into working memory");
    check_commands(first, 32'h0100_0000, 2048, 0);
    check_threads(16'h0001);
    check_wmem(0, WMEM_WORDS);
    for (int w = 0; w < WMEM_WORDS; w += 3) host_write(12'(w), random_word());
    programs.next = 0;
    code = programs.dma_program(32'h0200_0000, 0, 2048, 1, 1);
    place(code);
    thread_pc[0] = code.base;
    sync_imem();
    first = dram.log_cycle.size();
    start_threads(16'h0001);
    void'(model.run());
    wait_idle(8000, "2048 words out of working memory");
    check_commands(first, 32'h0200_0000, 2048, 1);
    check_threads(16'h0001);
    check_dram();

    // Past the last word is refused without a command; ending on it is fine
    programs.next = 0;
    code = programs.dma_program(32'h0300_0000, 2000, 49, 0, 1);
    place(code);
    thread_pc[0] = code.base;
    code = programs.dma_program(32'h0300_0000, 2000, 49, 1, 1);
    place(code);
    thread_pc[1] = code.base;
    sync_imem();
    commands = dram.commands;
    start_threads(16'h0003);
    void'(model.run());
    wait_idle(2000, "descriptor past the last word");
    if (dram.commands != commands) fail("DRAM command for a refused descriptor");
    check_threads(16'h0003);
    programs.next = 0;
    code = programs.dma_program(32'h0300_0000, 2000, 48, 0, 1);
    place(code);
    thread_pc[0] = code.base;
    sync_imem();
    first = dram.log_cycle.size();
    start_threads(16'h0001);
    void'(model.run());
    wait_idle(2000, "descriptor ending on the last word");
    check_commands(first, 32'h0300_0000, 48, 0);
    check_threads(16'h0001);
    check_wmem(2000, 48);

    // Several threads' descriptors at once, with DRAM stalls
    for (int pass = 0; pass < 2; pass++) begin
      int words[4];
      logic [31:0] addresses[4];
      int starts[4];
      words = '{200, 130, 64, 300};
      starts = '{0, 400, 600, 1000};
      programs.next = 0;
      for (int t = 0; t < 4; t++) begin
        addresses[t] = 32'h0400_0000 + 32'h0010_0000 * t + 32'h10 * pass;
        code = programs.dma_program(addresses[t], starts[t], words[t], (t + pass) % 2, 2);
        place(code);
        thread_pc[t] = code.base;
      end
      sync_imem();
      dram.stall_permille = pass ? 250 : 0;
      first = dram.log_cycle.size();
      start_threads(16'h000f);
      void'(model.run());
      wait_idle(20000, "concurrent descriptors");
      dram.stall_permille = 0;
      check_threads(16'h000f);
      check_wmem(0, WMEM_WORDS);
      check_dram();
      $display("concurrent descriptors, pass %0d: %0d commands", pass, dram.log_cycle.size() - first);
    end

    // Round robin over the threads that wait. A 2 KB descriptor keeps the
    // engine busy until the others wait, and they are then served upward from
    // the thread after the last one served, wrapping to the lowest. The
    // rounds wrap to threads on both sides of 8. Thread 0 issues its
    // descriptor early and moves data to DRAM, the odd threads too, and the
    // even ones from DRAM. In the last round the even threads issue last, so
    // thread 0 waits with the only transfer to DRAM while the pipeline has
    // drained behind descriptors of the other direction.
    begin
      int leaders[5];
      logic [15:0] waiting[5];
      leaders = '{12, 12, 11, 2, 15};
      waiting = '{16'h4209, 16'h4280, 16'h2500, 16'h8202, 16'h0111};
      for (int round = 0; round < 5; round++) begin
        int order[$];
        int leader;
        int served;
        logic [31:0] base;
        leader = leaders[round];
        base = 32'h0700_0000 + (round << 20);
        programs.next = 0;
        code = programs.dma_program(base + (leader << 16), 0, 128, 0, 1);
        place(code);
        thread_pc[leader] = code.base;
        for (int t = 0; t < THREADS; t++) begin
          if (waiting[round][t]) begin
            code = programs.delayed_dma_program(t == 0 ? 4 : 8, base + (t << 16), dma_word(t), 4, t == 0 || t % 2 == 1);
            place(code);
            thread_pc[t] = code.base;
          end
        end
        for (int k = 1; k <= THREADS; k++) begin
          if (waiting[round][(leader + k) % THREADS]) order.push_back((leader + k) % THREADS);
        end
        sync_imem();
        first = dram.log_cycle.size();
        start_threads(waiting[round] | 16'(1 << leader));
        void'(model.run());
        wait_idle(5000, $sformatf("round robin, round %0d", round));
        served = dram.log_cycle.size() - first;
        if (served != order.size() + 1) fail($sformatf("round robin, round %0d: %0d DRAM commands, expected %0d", round, served, order.size() + 1));
        else if (dram.log_addr[first] != 29'((base + (leader << 16)) >> 3))
          fail($sformatf("round robin, round %0d: first command at %h, expected thread %0d's", round, dram.log_addr[first], leader));
        else begin
          foreach (order[i]) begin
            logic [28:0] expected;
            expected = 29'((base + (order[i] << 16)) >> 3);
            if (dram.log_addr[first + 1 + i] != expected || dram.log_write[first + 1 + i] != (order[i] == 0 || order[i] % 2 == 1))
              fail($sformatf("round robin, round %0d: command %0d at %h, write %b, expected thread %0d's at %h", round, i + 1, dram.log_addr[first + 1 + i], dram.log_write[first + 1 + i], order[i], expected));
          end
        end
        check_threads(waiting[round] | 16'(1 << leader));
        check_wmem(0, 128);
        foreach (order[i]) check_wmem(dma_word(order[i]), 4);
        check_dram();
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // ring: every register, forwarding, START, STOP, PC, UNMAPPED and RESET

  task automatic expect_status(bit write, logic [7:0] addr, logic [1:0] expected);
    logic [31:0] data;
    logic [1:0] status;
    ring_raw(write, addr, write ? 32'hffff_ffff : 32'h0, data, status);
    if (status != expected) fail($sformatf("ring %s of %h: status %0d, expected %0d", write ? "write" : "read", addr, status, expected));
  endtask

  // A message for another stop comes out unchanged, one flit a cycle
  task automatic check_forward(logic [47:0] bytes, int length);
    ring_msg_t message;
    bit received;
    longint unsigned flits;
    int unsigned sent_edge;
    flits = ring_flits_out;
    ring_exchange(bytes, length, 0, 20, received, message, sent_edge);
    if (!received) fail($sformatf("message %h not forwarded", bytes));
    else if (message.length != length || message.bytes != (bytes & ((48'd1 << (8 * length)) - 1)))
      fail($sformatf("forwarded %0d flits %h, sent %0d flits %h", message.length, message.bytes, length, bytes));
    else if (message.first_edge != sent_edge + 1)
      fail($sformatf("message forwarded %0d ring_clk cycles after it came in, expected 1", message.first_edge - sent_edge));
    repeat (4) @(posedge ring_clk);
    if (ring_flits_out - flits != length) fail($sformatf("%0d flits out for a %0d-flit message", ring_flits_out - flits, length));
  endtask

  task automatic test_ring();
    dpu_prog code;
    logic [31:0] data;
    logic [31:0] pc;
    logic [1:0] status;
    int spin_word;
    watchdog_us = 400;
    init_wmem(region(0) / 16, 256);

    // After reset
    ring_expect(REG_ID);
    ring_expect(REG_RUN);
    ring_expect(REG_DMA_WAIT);
    ring_expect(REG_ERROR);
    ring_expect(REG_RETIRED);
    ring_expect(REG_DMA_WORDS);
    ring_read(REG_CYCLES, data);
    if (data != 0) fail($sformatf("CYCLES %0d with no thread run since reset", data));
    ring_read(REG_REPLAYS, data);
    if (data != 0) fail($sformatf("REPLAYS %0d after reset", data));
    ring_read(REG_STATUS, data);
    if (data[2:1] != 0 || data[31:3] != 0) fail($sformatf("STATUS %h after reset", data));
    for (int t = 0; t < THREADS; t++) ring_expect(REG_CAUSE + 8'(t));

    // Messages for other stops and answers pass through
    check_forward(ring_request(OTHER_ID, 0, REG_ID, 0), 2);
    check_forward(ring_request(OTHER_ID, 1, REG_START, 32'hffff_ffff), 6);
    check_forward({32'h1234_5678, 8'h9a, 8'h81}, 5);
    check_forward(ring_request(DPU_ID ^ 3'd7, 0, REG_RUN, 0), 2);
    ring_expect(REG_RUN);

    // UNMAPPED addresses, read and written
    begin
      logic [7:0] addresses[10];
      addresses = '{8'h07, 8'h0c, 8'h0d, 8'h0e, 8'h0f, 8'h30, 8'h40, 8'h7f, 8'h80, 8'hff};
      for (int i = 0; i < 10; i++) begin
        expect_status(0, addresses[i], RING_UNMAPPED);
        expect_status(1, addresses[i], RING_UNMAPPED);
      end
    end

    // Writes to read-only registers are ignored with OK; START and STOP read 0
    begin
      logic [7:0] addresses[9];
      addresses = '{REG_ID, REG_RUN, REG_DMA_WAIT, REG_ERROR, REG_STATUS, REG_CYCLES, REG_RETIRED, REG_REPLAYS, REG_DMA_WORDS};
      for (int i = 0; i < 9; i++) ring_write(addresses[i], 32'hffff_ffff);
    end
    ring_write(REG_CAUSE + 8'd3, 32'h0000_0005);
    ring_expect(REG_ID);
    ring_expect(REG_RUN);
    ring_expect(REG_ERROR);
    ring_expect(REG_RETIRED);
    ring_expect(REG_CAUSE + 8'd3);
    ring_expect(REG_START);
    ring_expect(REG_STOP);

    // PC registers hold bits 12:2
    for (int t = 0; t < THREADS; t++) begin
      ring_write(REG_PC + 8'(t), 32'hffff_ffff - 32'h40 * t);
      ring_expect(REG_PC + 8'(t));
    end
    ring_write(REG_PC + 8'd9, 32'h0000_0ab7);
    ring_expect(REG_PC + 8'd9);

    // Reads change nothing: every address is read and compared with the
    // model, then the thread state is read again
    for (int a = 0; a < 256; a++) begin
      if (a == REG_STATUS) ring_read(REG_STATUS, data);
      else ring_expect(8'(a));
    end
    ring_expect(REG_RUN);
    ring_expect(REG_ERROR);
    ring_expect(REG_DMA_WAIT);
    ring_expect(REG_RETIRED);
    ring_expect(REG_DMA_WORDS);
    ring_read(REG_CYCLES, data);
    if (data != 0) fail($sformatf("CYCLES %0d after reads alone", data));
    ring_read(REG_REPLAYS, data);
    if (data != 0) fail($sformatf("REPLAYS %0d after reads alone", data));
    for (int t = 0; t < THREADS; t++) begin
      ring_expect(REG_PC + 8'(t));
      ring_expect(REG_CAUSE + 8'(t));
    end

    // START, STOP and PC on a thread in a loop: thread 3 counts in its region
    programs.next = 0;
    code = programs.new_program();
    code.li(15, region(3));
    code.li(5, 0);
    code.emit(enc_addi(5, 5, 1));
    code.emit(enc_sw(5, 15, 0));
    code.emit(enc_jal(0, -8));
    place(code);
    spin_word = code.base;
    code = programs.new_program();
    code.li(15, region(3));
    code.emit(enc_addi(6, 0, 32'h77));
    code.emit(enc_sw(6, 15, 16));
    code.emit(enc_halt());
    place(code);
    sync_imem();
    thread_pc[3] = spin_word;
    start_threads(16'h0008);
    repeat (200) @(posedge clk);
    ring_read(REG_RUN, data);
    if (data != 32'h0000_0008) fail($sformatf("RUN %h with thread 3 looping", data));
    if (idle !== 1'b0) fail("idle high with a thread running");
    ring_read(REG_STATUS, data);
    if (data[0] !== 1'b0) fail($sformatf("STATUS %h with a thread running", data));

    // START on a running thread and PC writes to it change nothing
    ring_raw(1, REG_PC + 8'd3, code.base, data, status);
    if (status != RING_OK) fail("PC write to a running thread not answered OK");
    ring_raw(1, REG_START, 32'h0000_0008, data, status);
    repeat (100) @(posedge clk);
    ring_raw(1, REG_STOP, 32'h0000_0008, data, status);
    if (status != RING_OK) fail("STOP not answered OK");
    repeat (30) @(posedge clk);
    ring_read(REG_RUN, data);
    if (data != 0) fail($sformatf("RUN %h after STOP", data));
    ring_read(REG_ERROR, data);
    if (data != 0) fail($sformatf("ERROR %h after STOP", data));
    ring_read(REG_CAUSE + 8'd3, data);
    if (data != 0) fail($sformatf("CAUSE %h after STOP", data));
    ring_read(REG_PC + 8'd3, pc);
    if (pc < spin_word + 16 || pc > spin_word + 24)
      fail($sformatf("PC %h after STOP, expected the loop at %h to %h", pc, spin_word + 16, spin_word + 24));
    wait_idle(100, "stopped thread");

    // Restart at a new PC, read back before the start; the loop's count is
    // left as it stopped
    model.running[3] = 0;
    thread_pc[3] = code.base;
    ring_write(REG_PC + 8'd3, thread_pc[3]);
    ring_expect(REG_PC + 8'd3);
    ring_write(REG_START, 32'h0000_0008);
    void'(model.run());
    wait_idle(2000, "restarted thread");
    host_read(region(3) / 16 + 1);
    host_wait();
    ring_expect(REG_RUN);
    ring_expect(REG_CAUSE + 8'd3);

    // STOP and DMA_WAIT on a thread asleep on a long DMA
    programs.next = 32'h0400;
    code = programs.dma_program(32'h0100_0000, 0, 2048, 0, 1);
    place(code);
    sync_imem();
    thread_pc[4] = code.base;
    start_threads(16'h0010);
    repeat (100) @(posedge clk);
    ring_read(REG_DMA_WAIT, data);
    if (data != 32'h0000_0010) fail($sformatf("DMA_WAIT %h during a long DMA", data));
    ring_read(REG_STATUS, data);
    if (data[1] !== 1'b1) fail($sformatf("STATUS %h during a long DMA", data));
    ring_raw(1, REG_STOP, 32'h0000_0010, data, status);
    ring_read(REG_RUN, data);
    if (data != 32'h0000_0010) fail($sformatf("RUN %h: a thread asleep on DMA must run until it completes", data));
    wait_idle(8000, "STOP during DMA");
    ring_read(REG_DMA_WAIT, data);
    if (data != 0) fail($sformatf("DMA_WAIT %h after the DMA", data));
    ring_read(REG_RUN, data);
    if (data != 0) fail($sformatf("RUN %h after a stopped DMA", data));
    ring_read(REG_DMA_WORDS, data);
    if (data != 2048) fail($sformatf("DMA_WORDS %0d cycles_end a 2048-word DMA", data));
    ring_read(REG_PC + 8'd4, pc);
    if (pc != code.base + 20) fail($sformatf("PC %h cycles_end STOP on DMA, expected %h", pc, code.base + 20));

    // CYCLES counts the cycles with a thread running, about 11 an instruction
    begin
      logic [31:0] cycles_start;
      logic [31:0] cycles_end;
      programs.next = 32'h0600;
      code = programs.new_program();
      for (int i = 0; i < 100; i++) code.emit(enc_nop());
      code.emit(enc_halt());
      place(code);
      sync_imem();
      ring_read(REG_CYCLES, cycles_start);
      thread_pc[5] = code.base;
      ring_raw(1, REG_PC + 8'd5, code.base, data, status);
      ring_raw(1, REG_START, 32'h0000_0020, data, status);
      wait_idle(3000, "CYCLES");
      ring_read(REG_CYCLES, cycles_end);
      $display("101 instructions of one thread: %0d running cycles", cycles_end - cycles_start);
      if (cycles_end - cycles_start < 11 * 100 || cycles_end - cycles_start > 11 * 101 + 20)
        fail($sformatf("CYCLES grew by %0d for 101 instructions of one thread", cycles_end - cycles_start));
    end

    // One thread at a time, no host traffic during the runs and a DMA
    // alone, so nothing can have been replayed
    ring_read(REG_REPLAYS, data);
    if (data != 0) fail($sformatf("REPLAYS %0d without any conflicting access", data));

    // RESET status while rst_n is asserted
    fork
      begin
        @(negedge clk);
        rst_n = 0;
        host_drop();
        repeat (800) @(posedge clk);
        @(negedge clk);
        rst_n = 1;
        model.reset();
      end
      begin
        repeat (10) @(posedge ring_clk);
        ring_raw(0, REG_ID, 0, data, status);
        if (status != RING_RESET || data != 0) fail($sformatf("read during rst_n: status %0d data %h", status, data));
        ring_raw(1, REG_PC + 8'd1, 32'h100, data, status);
        if (status != RING_RESET) fail($sformatf("write during rst_n: status %0d", status));
      end
    join
    repeat (5) @(posedge ring_clk);
    ring_expect(REG_ID);
    ring_expect(REG_RUN);
    ring_expect(REG_RETIRED);
    ring_expect(REG_DMA_WORDS);
    ring_read(REG_CYCLES, data);
    if (data != 0) fail($sformatf("CYCLES %0d after rst_n", data));
  endtask

  // ---------------------------------------------------------------------------
  // bist: March C- on all twelve macros, then deliberate mismatches

  task automatic bist_op(bit write, int addr, bit background);
    @(negedge clk);
    bist_cmd_valid = 1;
    bist_cmd_write = write;
    bist_cmd_addr = 8'(addr);
    bist_cmd_data = background;
  endtask

  task automatic bist_idle(int cycles);
    @(negedge clk);
    bist_cmd_valid = 0;
    bist_cmd_write = 0;
    bist_cmd_shift = 0;
    bist_cmd_clear = 0;
    repeat (cycles - 1) @(negedge clk);
  endtask

  task automatic bist_clear();
    @(negedge clk);
    bist_cmd_valid = 0;
    bist_cmd_clear = 1;
    @(negedge clk);
    bist_cmd_clear = 0;
  endtask

  task automatic march_c();
    for (int a = 0; a < 256; a++) bist_op(1, a, 0);
    for (int a = 0; a < 256; a++) begin
      bist_op(0, a, 0);
      bist_op(1, a, 1);
    end
    for (int a = 0; a < 256; a++) begin
      bist_op(0, a, 1);
      bist_op(1, a, 0);
    end
    for (int a = 255; a >= 0; a--) begin
      bist_op(0, a, 0);
      bist_op(1, a, 1);
    end
    for (int a = 255; a >= 0; a--) begin
      bist_op(0, a, 1);
      bist_op(1, a, 0);
    end
    for (int a = 0; a < 256; a++) bist_op(0, a, 0);
    bist_idle(8);
  endtask

  // Shifts the chain 16 times and compares the 12 fail bits, macro 11
  // first, then the marker bits shifted in behind them
  task automatic bist_shift_check(logic [11:0] expected, string what);
    logic [15:0] observed;
    logic [3:0] marker;
    marker = 4'b1011;
    for (int i = 0; i < 16; i++) begin
      @(negedge clk);
      observed[i] = bist_status_out;
      bist_cmd_shift = 1;
      bist_status_in = (i < 4) ? marker[i] : 1'b0;
    end
    @(negedge clk);
    bist_cmd_shift = 0;
    bist_status_in = 0;
    for (int m = 0; m < 12; m++) begin
      if (observed[11 - m] !== expected[m]) fail($sformatf("%s: fail bit of macro %0d is %b, expected %b", what, m, observed[11 - m], expected[m]));
    end
    if (observed[15:12] !== marker) fail($sformatf("%s: chain length is not 12, bits shifted in came out as %b", what, observed[15:12]));
  endtask

  task automatic test_bist();
    watchdog_us = 200;
    host_write(12'h010, random_word());
    host_wait();
    @(negedge clk);
    bist_active = 1;
    bist_idle(4);
    bist_clear();

    // Full March C-: every macro passes
    march_c();
    bist_shift_check(12'h000, "March C-");

    // Wrong background above address 127: the register file macros take
    // only the addresses below 128, so only they pass
    bist_clear();
    bist_op(0, 200, 1);
    bist_idle(8);
    bist_shift_check(12'h3ff, "wrong background at address 200");

    // Wrong background everywhere: every macro fails
    bist_clear();
    for (int a = 0; a < 256; a++) bist_op(0, a, 1);
    bist_idle(8);
    bist_shift_check(12'hfff, "wrong background everywhere");

    // Clear empties the fail bits
    bist_clear();
    bist_idle(4);
    bist_shift_check(12'h000, "after clear");

    // The failing reads wrote nothing, so every word still holds the last
    // background written and reads back clean
    for (int a = 0; a < 256; a++) bist_op(0, a, 0);
    bist_idle(8);
    bist_shift_check(12'h000, "right background after the failing reads");

    @(negedge clk);
    bist_active = 0;
    repeat (10) @(posedge clk);

    // Reset before functional use
    clk_reset(64);
    imem_known = '{default: 0};
    for (int w = 0; w < 16; w++) host_write(12'(w), random_word());
    check_wmem(0, 16);
    ring_expect(REG_ID);
    ring_expect(REG_RUN);
  endtask

  // ---------------------------------------------------------------------------
  // reset: each reset alone in mid-traffic, at its minimum length, during
  // DRAM transfers and during ring crossings

  int unsigned check_base = 0;
  int check_thread = 0;

  // The DUT's DRAM after an interrupted transfer becomes the reference
  function automatic void adopt_dram();
    foreach (dram.mem[beat]) model.dram[beat] = dram.mem[beat];
  endfunction

  // Cleared state after rst_n, then one thread's DMA and stores, checked
  task automatic after_reset_check(string what, bit fresh = 1);
    logic [31:0] data;
    int t;
    ring_expect(REG_RUN);
    ring_expect(REG_ERROR);
    ring_expect(REG_DMA_WAIT);
    ring_expect(REG_RETIRED);
    ring_expect(REG_DMA_WORDS);
    if (fresh) begin
      ring_read(REG_CYCLES, data);
      if (data != 0) fail($sformatf("%s: CYCLES %0d after rst_n", what, data));
      ring_read(REG_REPLAYS, data);
      if (data != 0) fail($sformatf("%s: REPLAYS %0d after rst_n", what, data));
    end
    for (int i = 0; i < THREADS; i++) ring_expect(REG_CAUSE + 8'(i));
    host_wait();
    t = check_thread;
    check_thread = (check_thread + 1) % THREADS;
    thread_pc[t] = check_base;
    start_threads(16'(1 << t));
    void'(model.run());
    wait_idle(3000, what);
    check_threads(16'(1 << t));
    check_wmem(dma_word(t), 12);
    check_wmem(region(t) / 16, 1);
    check_dram();
  endtask

  task automatic check_kept(int first, int count, logic [127:0] kept[]);
    for (int w = first; w < first + count; w++) host_read_expect(12'(w), kept[w - first]);
    host_wait();
  endtask

  // Endless traffic on every thread: thread 0 streams DMA, the others store
  task automatic start_traffic();
    dpu_prog code;
    programs.next = 32'h1000;
    code = programs.new_program();
    code.li(1, 32'h1000_0000);
    code.li(2, dma_desc(1536, 200, 0));
    code.li(3, 32'h1100_0000);
    code.li(4, dma_desc(1536, 200, 1));
    code.emit(enc_dma(1, 2));
    code.emit(enc_dma(3, 4));
    code.emit(enc_jal(0, -8));
    place(code);
    thread_pc[0] = code.base;
    for (int t = 1; t < THREADS; t++) begin
      code = programs.new_program();
      code.li(15, region(t));
      code.li(5, t);
      code.emit(enc_sw(5, 15, 0));
      code.emit(enc_lw(6, 15, 16 * t));
      code.emit(enc_addi(5, 5, 1));
      code.emit(enc_sh(6, 15, 16 * (15 - t) + 2));
      code.emit(enc_jal(0, -16));
      place(code);
      thread_pc[t] = code.base;
    end
    sync_imem();
    for (int t = 0; t < THREADS; t++) ring_write(REG_PC + 8'(t), thread_pc[t]);
    ring_write(REG_START, 32'h0000_ffff);
  endtask

  task automatic host_traffic(int count);
    for (int i = 0; i < count; i++) begin
      int w;
      w = 128 + $urandom_range(127, 0);
      if ($urandom_range(1, 0)) host_write(12'(w), random_word());
      else host_read(12'(w));
    end
  endtask

  task automatic test_reset();
    dpu_prog code;
    logic [127:0] kept[];
    logic [31:0] data;
    logic [31:0] id;
    logic [1:0] status;
    bit received;
    int writes_taken;
    watchdog_us = 900;
    id = {16'h5d50, 8'(THREADS), 5'd0, DPU_ID};
    init_wmem(0, WMEM_WORDS);
    load_dumps();
    programs.next = HIGH_CODE;
    code = programs.check_program();
    place(code);
    check_base = code.base;
    sync_imem();
    check_thread = 0;
    after_reset_check("power-up", 0);

    // rst_n alone in mid-traffic, a ring access in flight and a host
    // access in the first cycle after release
    kept = new[128];
    for (int w = 0; w < 128; w++) kept[w] = model.wmem[w];
    start_traffic();
    host_traffic(200);
    repeat (1500) @(posedge clk);
    fork
      begin
        ring_try(0, REG_RUN, 0, received, data, status);
        if (!received || !(status == RING_RESET || status == RING_OK))
          fail($sformatf("ring access cut by rst_n: answered %b, status %0d", received, status));
      end
      begin
        repeat (30) @(posedge clk);
        clk_reset(64, 1);
      end
    join
    host_wait();
    kept[5] = model.wmem[5];
    check_kept(0, 128, kept);
    adopt_dram();
    init_wmem(128, WMEM_WORDS - 128);
    after_reset_check("rst_n in mid-traffic");

    // ring_rst_n alone in mid-traffic: the clk side runs on undisturbed
    programs.next = 0;
    for (int t = 1; t < THREADS; t++) begin
      code = programs.new_program();
      programs.random_program(code, t, 60, 0);
      place(code);
      thread_pc[t] = code.base;
    end
    code = programs.dma_program(32'h0800_0000, region(0) / 16, 64, 0, 8);
    place(code);
    thread_pc[0] = code.base;
    sync_imem();
    for (int t = 0; t < THREADS; t++) ring_write(REG_PC + 8'(t), thread_pc[t]);
    ring_write(REG_START, 32'h0000_ffff);
    void'(model.run());
    host_traffic(300);
    fork
      ring_try(0, REG_RUN, 0, received, data, status, 4);
      begin
        repeat (3) @(posedge ring_clk);
        ring_reset(8);
        ring_raw(0, REG_ID, 0, data, status, 1);
        if (status != RING_OK || data != id)
          fail($sformatf("first ring access after ring_rst_n: status %0d data %h", status, data));
      end
    join
    host_wait();
    wait_idle(20000, "ring_rst_n in mid-traffic");
    check_threads(16'hffff);
    check_wmem(0, WMEM_WORDS);
    check_dram();

    // Minimum lengths: rst_n alone, ring_rst_n alone, both together
    clk_reset(64, 1);
    ring_try(0, REG_ID, 0, received, data, status);
    if (!(status == RING_OK && data == id) && !(status == RING_RESET && data == 0))
      fail($sformatf("ring access in the first ring cycle after rst_n: status %0d data %h", status, data));
    after_reset_check("rst_n of 64 cycles");
    ring_reset(8);
    ring_raw(0, REG_ID, 0, data, status, 1);
    if (status != RING_OK || data != id) fail($sformatf("ring access right after ring_rst_n: status %0d data %h", status, data));
    ring_expect(REG_RUN);
    fork
      clk_reset(64, 1);
      ring_reset(8);
    join
    repeat (4) @(posedge ring_clk);
    after_reset_check("both resets together");
    fork
      clk_reset(64);
      begin
        repeat (3) @(posedge ring_clk);
        ring_reset(8);
      end
    join
    repeat (4) @(posedge ring_clk);
    after_reset_check("ring_rst_n inside rst_n");

    // rst_n at every beat of a DRAM transfer in both directions, then a DMA
    // on the same words whose data is checked
    for (int to_dram = 0; to_dram < 2; to_dram++) begin
      dpu_prog cut;
      dpu_prog after;
      string cut_points;
      cut_points = "";
      // the nops keep the transfer clear of the START answer
      programs.next = 32'h1000;
      cut = programs.new_program();
      for (int i = 0; i < 24; i++) cut.emit(enc_nop());
      cut.li(1, 32'h0900_0000);
      cut.li(2, dma_desc(1536, 12, to_dram));
      cut.emit(enc_dma(1, 2));
      cut.emit(enc_halt());
      place(cut);
      after = programs.dma_program(to_dram ? 32'h0900_0000 : 32'h0a00_0000, 1536, 12, to_dram, 1);
      place(after);
      sync_imem();
      for (int beat = -1; beat <= 24; beat++) begin
        longint unsigned commands;
        longint unsigned beats;
        bit reached;
        if (to_dram) for (int w = 1536; w < 1548; w++) host_write(12'(w), random_word());
        host_wait();
        commands = dram.commands;
        beats = to_dram ? dram.write_beats : dram.read_beats;
        thread_pc[0] = cut.base;
        start_threads(16'h0001);
        if (dram.commands != commands) fail("transfer started before the START answer");
        reached = 0;
        for (int i = 0; i < 2000 && !reached; i++) begin
          @(negedge clk);
          if (beat < 0) reached = (dram.commands != commands);
          else reached = ((to_dram ? dram.write_beats : dram.read_beats) - beats > beat);
          if (beat == 24 && idle === 1'b1) reached = 1;
        end
        if (!reached) fail($sformatf("transfer did not reach beat %0d", beat));
        cut_points = {cut_points, $sformatf(" %0d", (to_dram ? dram.write_beats : dram.read_beats) - beats)};
        clk_reset(64, 0, 1);
        adopt_dram();
        thread_pc[1] = after.base;
        start_threads(16'h0002);
        void'(model.run());
        wait_idle(3000, $sformatf("DMA after rst_n at beat %0d", beat));
        check_threads(16'h0002);
        if (to_dram) check_dram();
        else check_wmem(1536, 12);
      end
      $display("rst_n during %s transfers, beats done at the reset:%s", to_dram ? "outgoing" : "incoming", cut_points);
    end

    // rst_n in every clk cycle of a ring access, then ring_rst_n in every
    // ring_clk cycle of one
    begin
      longint unsigned first;
      longint unsigned span;
      int answered_ok;
      int answered_reset;
      @(negedge ring_clk);
      first = cycle;
      ring_raw(0, REG_ID, 0, data, status, 1);
      span = cycle - first;
      answered_ok = 0;
      answered_reset = 0;
      for (int offset = 0; offset <= span + 8; offset++) begin
        @(negedge ring_clk);
        fork
          begin
            ring_try(0, REG_ID, 0, received, data, status, 300, 1);
            if (!received) fail($sformatf("rst_n at cycle %0d of a ring access: no answer", offset));
            else if (status == RING_OK && data == id) answered_ok++;
            else if (status == RING_RESET && data == 0) answered_reset++;
            else fail($sformatf("rst_n at cycle %0d of a ring access: status %0d data %h", offset, status, data));
          end
          begin
            repeat (offset) @(posedge clk);
            clk_reset(64);
          end
        join
        repeat (4) @(posedge ring_clk);
        ring_raw(0, REG_ID, 0, data, status);
        if (status != RING_OK || data != id) fail($sformatf("ring access after rst_n at cycle %0d: status %0d", offset, status));
      end
      $display("rst_n in each of %0d cycles of a ring read: %0d answered OK, %0d RESET", span + 9, answered_ok, answered_reset);
    end
    writes_taken = 0;
    for (int offset = 0; offset < 24; offset++) begin
      logic [31:0] written;
      logic [31:0] previous;
      ring_read(REG_PC + 8'd2, previous);
      written = 32'h100 + 32'h10 * offset;
      @(negedge ring_clk);
      fork
        ring_try(1, REG_PC + 8'd2, written, received, data, status, 40, 1);
        begin
          repeat (offset) @(posedge ring_clk);
          ring_reset(8);
        end
      join
      repeat (20) @(posedge ring_clk);
      if (ring_rx.size() != 0 || ring_partial.length != 0) fail($sformatf("ring_rst_n at cycle %0d: flits after release", offset));
      ring_rx.delete();
      ring_read(REG_PC + 8'd2, data);
      if (data != previous && data != written) fail($sformatf("ring_rst_n at cycle %0d of a PC write: PC %h, neither %h nor %h", offset, data, previous, written));
      if (data == written) writes_taken++;
      model.pc[2] = data[12:0];
    end
    $display("ring_rst_n in each of 24 ring_clk cycles of a PC write: %0d writes took effect", writes_taken);
    for (int offset = 0; offset < 120; offset += 7) begin
      @(negedge ring_clk);
      fork
        ring_try(0, REG_ID, 0, received, data, status, 40, 1);
        begin
          repeat (offset) @(posedge clk);
          fork
            clk_reset(64);
            ring_reset(8);
          join
        end
      join
      repeat (20) @(posedge ring_clk);
      ring_rx.delete();
      ring_raw(0, REG_ID, 0, data, status);
      if (status != RING_OK || data != id) fail($sformatf("ring access after both resets at cycle %0d: status %0d", offset, status));
    end
    after_reset_check("after the crossing sweeps");
  endtask

  // ---------------------------------------------------------------------------
  // workload: every thread running, DMA streaming, host traffic

  task automatic test_workload();
    dpu_prog code;
    logic [31:0] retired_before;
    logic [31:0] retired_after;
    logic [31:0] replays_before;
    logic [31:0] replays_after;
    int first;
    int worst[2];
    int samples[2];
    int figure;
    watchdog_us = 300;
    init_wmem(0, WMEM_WORDS);

    // Thread 0 alone first, for comparison
    programs.next = 0;
    code = programs.new_program();
    code.li(1, 32'h0100_0000);
    code.li(2, dma_desc(0, 128, 0));
    code.li(3, 32'h0200_0000);
    code.li(4, dma_desc(0, 128, 1));
    for (int i = 0; i < 3; i++) code.emit(enc_dma(1, 2));
    for (int i = 0; i < 3; i++) code.emit(enc_dma(3, 4));
    code.emit(enc_halt());
    place(code);
    thread_pc[0] = code.base;
    sync_imem();
    first = dram.log_cycle.size();
    start_threads(16'h0001);
    void'(model.run());
    wait_idle(5000, "2 KB transfers alone");
    for (int i = first + 1; i < dram.log_cycle.size(); i++) begin
      if (dram.log_write[i] == dram.log_write[i - 1])
        $display("2 KB DMA alone, %s: %0d cycles pick to pick", dram.log_write[i] ? "out" : "in", dram.log_cycle[i] - dram.log_cycle[i - 1]);
    end

    // Thread 0 moves 2 KB four times in, four times out, three rounds
    programs.next = 0;
    code = programs.new_program();
    code.li(1, 32'h0100_0000);
    code.li(2, dma_desc(0, 128, 0));
    code.li(3, 32'h0200_0000);
    code.li(4, dma_desc(0, 128, 1));
    code.li(5, 32'h800);
    code.li(14, 3);
    for (int i = 0; i < 4; i++) code.emit(enc_dma(1, 2));
    for (int i = 0; i < 4; i++) code.emit(enc_dma(3, 4));
    code.emit(enc_add(1, 1, 5));
    code.emit(enc_add(3, 3, 5));
    code.emit(enc_addi(14, 14, -1));
    code.emit(enc_bne(14, 0, -44));
    code.emit(enc_halt());
    place(code);
    thread_pc[0] = code.base;

    // The others store and load across all eight banks
    for (int t = 1; t < THREADS; t++) begin
      code = programs.new_program();
      code.li(15, region(t));
      code.li(5, 32'h0101_0101 * t);
      code.li(14, 45);
      code.emit(enc_sw(5, 15, 0));
      code.emit(enc_sw(5, 15, 16));
      code.emit(enc_sh(5, 15, 34));
      code.emit(enc_lw(6, 15, 48));
      code.emit(enc_sw(6, 15, 64));
      code.emit(enc_sb(5, 15, 81));
      code.emit(enc_lw(7, 15, 96));
      code.emit(enc_sw(7, 15, 112));
      code.emit(enc_addi(5, 5, 1));
      code.emit(enc_addi(14, 14, -1));
      code.emit(enc_bne(14, 0, -40));
      code.emit(enc_halt());
      place(code);
      thread_pc[t] = code.base;
    end
    sync_imem();

    first = dram.log_cycle.size();
    start_threads(16'hffff);
    void'(model.run());
    for (int i = 0; i < 400; i++) begin
      int w;
      w = 128 + $urandom_range(127, 0);
      if ($urandom_range(1, 0)) host_write(12'(w), random_word());
      else host_read(12'(w));
    end
    repeat (200) @(posedge clk);
    ring_read(REG_RETIRED, retired_before);
    ring_read(REG_REPLAYS, replays_before);
    repeat (3000) @(posedge clk);
    ring_read(REG_RETIRED, retired_after);
    ring_read(REG_REPLAYS, replays_after);
    host_wait();
    wait_idle(30000, "workload");
    check_threads(16'hffff);
    check_wmem(0, WMEM_WORDS);
    check_dram();

    // Consecutive commands of one direction belong to back-to-back dma
    // instructions of thread 0, so their distance is one dma's pick to the
    // next pick
    worst = '{0, 0};
    samples = '{0, 0};
    for (int i = first + 1; i < dram.log_cycle.size(); i++) begin
      if (dram.log_write[i] == dram.log_write[i - 1]) begin
        int distance;
        int direction;
        distance = int'(dram.log_cycle[i] - dram.log_cycle[i - 1]);
        direction = dram.log_write[i];
        samples[direction]++;
        if (distance > worst[direction]) worst[direction] = distance;
      end
    end
    $display("2 KB DMA, pick to next pick: worst %0d cycles in (%0d samples), %0d out (%0d samples)", worst[0], samples[0], worst[1], samples[1]);
    if (samples[0] == 0 || samples[1] == 0) fail("no back-to-back 2 KB transfers measured");
    figure = (worst[0] > worst[1]) ? worst[0] : worst[1];
    $display("FIGURE dma_2kb_cycles %0d", figure);
    if (figure > 270) fail($sformatf("2 KB DMA takes %0d cycles, limit 270", figure));
    begin
      longint unsigned issued;
      longint unsigned replays;
      replays = replays_after - replays_before;
      issued = (retired_after - retired_before) + replays;
      $display("workload window: %0d retired, %0d replays", retired_after - retired_before, replays);
      if (issued == 0) fail("nothing retired in the workload window");
      else $display("FIGURE replay_permille %0d", (1000 * replays + issued / 2) / issued);
    end
  endtask

  // ---------------------------------------------------------------------------
  // ipc: eleven threads in steady state. Pick-adjacent threads store to
  // different banks and threads two apart to the same bank, which a
  // one-cycle store reservation must sustain.

  task automatic test_ipc();
    dpu_prog code;
    logic [31:0] retired_before;
    logic [31:0] retired_after;
    longint unsigned cycle_before;
    longint unsigned cycle_after;
    longint unsigned ring_start;
    logic [1:0] status;
    int ipc;
    watchdog_us = 200;
    init_wmem(region(0) / 16, 11 * 64);
    programs.next = 0;
    for (int t = 0; t < 11; t++) begin
      int bank;
      bank = (t < 10) ? t % 2 : 2;
      code = programs.new_program();
      code.li(15, region(t) + 16 * bank);
      code.li(14, 250);
      code.li(5, t);
      code.li(6, 0);
      code.emit(enc_sw(5, 15, 0));
      code.emit(enc_lw(7, 15, 4));
      code.emit(enc_addi(5, 5, 1));
      code.emit(enc_add(6, 6, 7));
      code.emit(enc_sw(6, 15, 8));
      code.emit(enc_xor(8, 5, 6));
      code.emit(enc_addi(14, 14, -1));
      code.emit(enc_bne(14, 0, -28));
      code.emit(enc_sw(8, 15, 12));
      code.emit(enc_halt());
      place(code);
      thread_pc[t] = code.base;
    end
    sync_imem();
    start_threads(16'h07ff);
    void'(model.run());
    repeat (600) @(posedge clk);

    // Both reads leave at the same phase of ring_clk against clk
    @(negedge ring_clk);
    ring_start = ring_cycle;
    cycle_before = cycle;
    ring_raw(0, REG_RETIRED, 0, retired_before, status, 1);
    while (ring_cycle < ring_start + 1500) @(negedge ring_clk);
    cycle_after = cycle;
    ring_raw(0, REG_RETIRED, 0, retired_after, status, 1);
    ipc = int'((1000 * longint'(retired_after - retired_before) + (cycle_after - cycle_before) / 2) / (cycle_after - cycle_before));
    $display("eleven threads: %0d retired in %0d cycles", retired_after - retired_before, cycle_after - cycle_before);
    $display("FIGURE ipc_permille %0d", ipc);
    if (ipc < 1000) fail($sformatf("eleven threads retire %0d per mille, expected 1000", ipc));
    wait_idle(30000, "eleven threads");
    check_threads(16'h07ff);
    check_wmem(region(0) / 16, 11 * 64);
  endtask

  // ---------------------------------------------------------------------------
  // dma_store: back-to-back 2 KB transfers of thread 0 while the other fifteen
  // threads store to the banks that the engine reads or writes

  // Beats held up on the DRAM port
  longint unsigned write_gaps = 0;
  longint unsigned read_refusals = 0;
  bit write_open = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_open = 0;
    end else begin
      if (write_open && dram_wr_valid !== 1'b1) write_gaps++;
      if (dram_rd_valid === 1'b1 && dram_rd_ready !== 1'b1) read_refusals++;
      if (dram_cmd_valid && dram_cmd_ready && dram_cmd_write) write_open = 1;
      if (dram_wr_valid && dram_wr_ready && dram_wr_last) write_open = 0;
    end
  end

  // Transfers use working memory words 0 to 383, and each store thread has
  // twelve rows above them
  function automatic int unsigned store_region(int t);
    return 32'h1800 + 32'h600 * (t - 1);
  endfunction

  // Pick cycles of every thread by the dispatch rules, counted from the START
  // write with the round robin at thread 0. Thread 0 runs `code` and is next
  // picked `duration` cycles after each dma pick, and the others never stop.
  int planned[THREADS][$];

  function automatic void plan_picks(dpu_prog code, int duration, int cycles);
    int last[THREADS];
    int wake;
    int pointer;
    int next;
    bit running;
    foreach (last[t]) begin
      last[t] = -100;
      planned[t].delete();
    end
    wake = -1;
    pointer = 0;
    next = 0;
    running = 1;
    for (int c = 0; c < cycles; c++) begin
      int chosen;
      chosen = (c == wake) ? 0 : -1;
      for (int k = 0; k < THREADS && chosen < 0; k++) begin
        int t;
        t = (pointer + k) % THREADS;
        if (c - last[t] > 10 && (t != 0 || (running && wake < 0))) chosen = t;
      end
      if (chosen < 0) continue;
      planned[chosen].push_back(c);
      last[chosen] = c;
      pointer = (chosen + 1) % THREADS;
      if (chosen == 0) begin
        logic [31:0] instruction;
        instruction = code.code[next];
        next++;
        wake = -1;
        if (instruction == enc_halt()) running = 0;
        else if (instruction[6:0] == 7'b0001011 && instruction[14:12] == 3'b000) wake = c + duration;
      end
    end
  endfunction

  // Store stream of thread t over its planned picks. With stride 0 every
  // store goes to `bank`. Otherwise the target moves on one bank every
  // `stride` cycles. The store in the first cycle of a step aims at it and
  // the others at banks four or more ahead, so that neighbours never share a bank.
  function automatic dpu_prog store_program(int t, int bank, int stride, int phase);
    dpu_prog code;
    int used[8];
    used = '{default: 0};
    code = programs.new_program();
    code.li(15, store_region(t));
    for (int i = 2; i < planned[t].size(); i++) begin
      int target;
      int unsigned offset;
      target = bank;
      if (stride != 0) begin
        int step;
        int slot;
        step = (planned[t][i] + phase) / stride;
        slot = (planned[t][i] + phase) % stride;
        target = (step + (slot == 0 ? 0 : 3 + slot)) % 8;
      end
      offset = 128 * ((used[target] / 4) % 12) + 16 * target + 4 * (used[target] % 4);
      used[target]++;
      code.emit(enc_sw(1 + i % 14, 15, offset));
    end
    code.emit(enc_halt());
    return code;
  endfunction

  int store_rounds = 0;
  int store_distances[$];

  // Thread 15 halts alone first, so that the round robin starts at thread 0.
  // Thread 0 then moves three 2 KB blocks back to back, alone or with the
  // store streams, and store_distances gets the two pick-to-pick distances.
  task automatic store_round(bit to_dram, bit stores, int bank, int stride, int phase, int duration, string label);
    dpu_prog code;
    dpu_prog primer;
    int unsigned stream_base[THREADS];
    logic [31:0] addresses[3];
    logic [31:0] replays_before;
    logic [31:0] replays_after;
    logic [15:0] mask;
    longint unsigned gaps;
    longint unsigned refusals;
    int first;
    int cycles;

    foreach (addresses[k]) addresses[k] = 32'h5000_0000 + 32'h2000 * store_rounds + 32'h800 * k;
    store_rounds++;
    programs.next = 0;
    primer = programs.new_program();
    primer.emit(enc_halt());
    place(primer);
    code = programs.new_program();
    code.li(1, addresses[0]);
    code.li(3, addresses[1]);
    code.li(4, addresses[2]);
    code.li(2, dma_desc(0, 128, to_dram));
    code.li(6, dma_desc(128, 128, to_dram));
    code.li(7, dma_desc(256, 128, to_dram));
    code.emit(enc_dma(1, 2));
    code.emit(enc_dma(3, 6));
    code.emit(enc_dma(4, 7));
    code.emit(enc_halt());
    place(code);
    stream_base[0] = code.base;
    cycles = 16 * code.code.size() + 3 * duration + 64;
    plan_picks(code, duration, cycles);
    mask = 16'h0001;
    if (stores) begin
      mask = 16'hffff;
      for (int t = 1; t < THREADS; t++) begin
        dpu_prog stream;
        stream = store_program(t, bank, stride, phase);
        place(stream);
        stream_base[t] = stream.base;
      end
    end
    sync_imem();

    thread_pc[15] = primer.base;
    start_threads(16'h8000);
    void'(model.run());
    wait_idle(2000, {label, ", primer"});

    foreach (stream_base[t]) thread_pc[t] = stream_base[t];
    ring_read(REG_REPLAYS, replays_before);
    gaps = write_gaps;
    refusals = read_refusals;
    first = dram.log_cycle.size();
    start_threads(mask);
    void'(model.run());
    wait_idle(4 * cycles + 2000, label);
    ring_read(REG_REPLAYS, replays_after);
    gaps = write_gaps - gaps;
    refusals = read_refusals - refusals;

    store_distances.delete();
    if (dram.log_cycle.size() - first != 3) begin
      fail($sformatf("%s: %0d DRAM commands, expected 3", label, dram.log_cycle.size() - first));
    end else begin
      for (int k = 0; k < 3; k++) begin
        if (dram.log_write[first + k] != to_dram || dram.log_addr[first + k] != 29'(addresses[k] >> 3) || dram.log_len[first + k] != 8'd255)
          fail($sformatf("%s: command %0d write %b address %h length %0d, expected write %b address %h length 256", label, k,
                         dram.log_write[first + k], dram.log_addr[first + k], dram.log_len[first + k] + 1, to_dram, 29'(addresses[k] >> 3)));
        if (k != 0) store_distances.push_back(int'(dram.log_cycle[first + k] - dram.log_cycle[first + k - 1]));
      end
    end
    check_threads(mask);
    check_wmem(0, WMEM_WORDS);
    check_dram();
    if (store_distances.size() == 2)
      $display("%s: %0d then %0d cycles pick to pick, %0d write beat gaps, %0d read beats refused, %0d replays",
               label, store_distances[0], store_distances[1], gaps, refusals, replays_after - replays_before);
  endtask

  task automatic test_dma_store();
    string names[3];
    int counts[3];
    int alone[2];
    int worst[2][3];
    int worst_variant[2][3];
    int figure;
    int samples;
    watchdog_us = 4000;
    init_wmem(0, WMEM_WORDS);
    names = '{"one bank", "engine order, stride 2", "engine order, stride 3"};
    counts = '{8, 16, 24};
    figure = 0;
    samples = 0;

    // Stores held on one bank meet the engine on one word in eight at most. A stream that follows its
    // word order can make every word lose its bank once, the most the rules allow, so it is the worse.
    for (int direction = 1; direction >= 0; direction--) begin
      string way;
      way = direction ? "out" : "in";

      // Alone, to set the plan's sleep and for comparison
      store_round(direction, 0, 0, 0, 0, 266, $sformatf("dma_store %s, alone", way));
      alone[direction] = 0;
      foreach (store_distances[i]) if (store_distances[i] > alone[direction]) alone[direction] = store_distances[i];
      if (alone[direction] == 0) alone[direction] = 266;

      // Variants are banks for the first pattern and phases for the others.
      // Stride 3 follows an engine that slips a cycle at each lost word.
      for (int group = 0; group < 3; group++) begin
        worst[direction][group] = 0;
        worst_variant[direction][group] = 0;
        for (int variant = 0; variant < counts[group]; variant++) begin
          string label;
          label = (group == 0) ? $sformatf("dma_store %s, %s %0d", way, names[group], variant)
                               : $sformatf("dma_store %s, %s, phase %0d", way, names[group], variant);
          store_round(direction, 1, variant, (group == 0) ? 0 : group + 1, variant, alone[direction], label);
          foreach (store_distances[i]) begin
            samples++;
            if (store_distances[i] > worst[direction][group]) begin
              worst[direction][group] = store_distances[i];
              worst_variant[direction][group] = variant;
            end
          end
        end
        if (worst[direction][group] > figure) figure = worst[direction][group];
      end
    end

    // Worst of each pattern, with the first bank or phase that gave it
    $display("2 KB DMA under stores, worst cycles pick to pick:");
    $display("  alone: out %0d, in %0d", alone[1], alone[0]);
    for (int group = 0; group < 3; group++) begin
      int out_cycles;
      int in_cycles;
      string unit;
      out_cycles = worst[1][group];
      in_cycles = worst[0][group];
      if (group == 0) unit = "bank";
      else unit = "phase";
      $display("  %s: out %0d (%s %0d), in %0d (%s %0d)", names[group], out_cycles, unit, worst_variant[1][group], in_cycles, unit, worst_variant[0][group]);
    end
    if (samples == 0) fail("no back-to-back 2 KB transfers measured under stores");
    $display("FIGURE dma_store_cycles %0d", figure);
    if (figure > 270) fail($sformatf("2 KB DMA under stores takes %0d cycles, limit 270", figure));
  endtask

  // ---------------------------------------------------------------------------
  // Run selection

  initial begin
    model = new(DPU_ID);
    programs = new();
    if (!$value$plusargs("test=%s", test_name)) test_name = "isa";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("dpu_tb: test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    power_up();
    if (test_name != "bist" && test_name != "ring") init_registers();
    test_started = 1;
    wait (test_finished);
    host_wait();
    repeat (20) @(posedge clk);
    finish_run();
  end

  // Each run in its own process
  bit test_started = 0;
  bit test_finished = 0;

  initial begin
    wait (test_started);
    if (test_name == "isa") test_isa();
    test_finished |= (test_name == "isa");
  end

  initial begin
    wait (test_started);
    if (test_name == "random") test_random();
    test_finished |= (test_name == "random");
  end

  initial begin
    wait (test_started);
    if (test_name == "host") test_host();
    test_finished |= (test_name == "host");
  end

  initial begin
    wait (test_started);
    if (test_name == "dma") test_dma();
    test_finished |= (test_name == "dma");
  end

  initial begin
    wait (test_started);
    if (test_name == "ring") test_ring();
    test_finished |= (test_name == "ring");
  end

  initial begin
    wait (test_started);
    if (test_name == "bist") test_bist();
    test_finished |= (test_name == "bist");
  end

  initial begin
    wait (test_started);
    if (test_name == "reset") test_reset();
    test_finished |= (test_name == "reset");
  end

  initial begin
    wait (test_started);
    if (test_name == "workload") test_workload();
    test_finished |= (test_name == "workload");
  end

  initial begin
    wait (test_started);
    if (test_name == "ipc") test_ipc();
    test_finished |= (test_name == "ipc");
  end

  initial begin
    wait (test_started);
    if (test_name == "dma_store") test_dma_store();
    test_finished |= (test_name == "dma_store");
  end

  initial begin
    wait (test_started);
    if (!(test_name inside {"isa", "random", "host", "dma", "ring", "bist", "reset", "workload", "ipc", "dma_store"})) begin
      fail($sformatf("unknown test %s", test_name));
      test_finished = 1;
    end
  end

endmodule
