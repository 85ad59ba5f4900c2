// TAP instructions of the cluster netlist, driven from the TAP pins
`timescale 1ns/10ps

module tap_sim_tb;

  localparam real CLK_PERIOD = 1.25;
  localparam real RING_PERIOD = 10.0;
  localparam real TCK_PERIOD = 40.0;

  localparam int STATUS_LENGTH = 100;
  localparam int DONE_LIMIT = 20000;

  localparam logic [31:0] IDCODE = 32'h1d8c_0001;
  localparam logic [3:0] CAPTURE_IR = 4'b0001;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_START = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  localparam logic [7:0] MARKER = 8'b1011_0010;

  // Clocks, asynchronous to each other
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tck = 1'b0;

  initial begin
    forever begin
      #(CLK_PERIOD / 2) clk = ~clk;
    end
  end

  initial begin
    #0.35;
    forever begin
      #(RING_PERIOD / 2) ring_clk = ~ring_clk;
    end
  end

  initial begin
    #0.7;
    forever begin
      #(TCK_PERIOD / 2) tck = ~tck;
    end
  end

  longint clk_count = 0;

  always @(posedge clk) begin
    clk_count <= clk_count + 1;
  end

  // Cluster: TAP, and one host read that keeps a DPU busy
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         trst_n = 1'b0;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  wire          tdo;
  logic         host_req_valid = 1'b0;
  logic [7:0]   host_req_dpu = '0;
  logic         host_req_op = 1'b0;
  logic [11:0]  host_req_addr = '0;
  logic [127:0] host_req_data = '0;
  logic         host_rsp_ready = 1'b1;
  wire          host_req_ready;
  wire          host_rsp_valid;
  wire  [127:0] host_rsp_data;
  wire  [2:0]   host_rsp_dpu;
  wire          host_rsp_error;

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
    .ring_req_valid(1'b0),
    .ring_req_ready(),
    .ring_req_write(1'b0),
    .ring_req_dpu(3'd0),
    .ring_req_addr(8'd0),
    .ring_req_data(32'd0),
    .ring_rsp_valid(),
    .ring_rsp_ready(1'b1),
    .ring_rsp_data(),
    .ring_rsp_status(),
    `include "cluster_dram_idle.svh"
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out()
  );

  // Verdicts
  int checks = 0;
  int failures = 0;

  function automatic void check(bit ok, string name, string detail);
    checks++;
    if (ok) begin
      $display("TAP PASS %0s: %0s", name, detail);
    end else begin
      failures++;
      $display("TAP FAIL %0s: %0s", name, detail);
    end
  endfunction

  // TAP
  // tms and tdi change on the falling edge of tck, tdo is read on the rising edge.
  task automatic tap_clock(bit tms_value, bit tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_step(bit tms_value);
    logic ignored;
    tap_clock(tms_value, 1'b0, ignored);
  endtask

  // Test-Logic-Reset by tms, then Run-Test/Idle
  task automatic tap_reset_by_tms();
    repeat (5) tap_step(1'b1);
    tap_step(1'b0);
  endtask

  // From Run-Test/Idle through Shift-IR and back, with length bits in and out
  task automatic ir_scan(int length, logic [15:0] data_in, output logic [15:0] data_out);
    logic bit_out;
    data_out = 'x;
    tap_step(1'b1);
    tap_step(1'b1);
    tap_step(1'b0);
    tap_step(1'b0);
    for (int i = 0; i < length; i++) begin
      tap_clock(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    tap_step(1'b1);
    tap_step(1'b0);
  endtask

  task automatic load_instruction(logic [3:0] instruction);
    logic [15:0] ignored;
    ir_scan(4, 16'(instruction), ignored);
  endtask

  // From Run-Test/Idle through Shift-DR and back. Returns the clk count at the Capture-DR edge and at the
  // falling edge in Update-DR, where an update takes effect.
  task automatic dr_scan(int length, logic [127:0] data_in, output logic [127:0] data_out,
                         output longint capture_cycle, output longint update_cycle);
    logic bit_out;
    data_out = 'x;
    tap_step(1'b1);
    tap_step(1'b0);
    @(negedge tck);
    tms = 1'b0;
    @(posedge tck);
    capture_cycle = clk_count;
    for (int i = 0; i < length; i++) begin
      tap_clock(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    tap_step(1'b1);
    @(negedge tck);
    update_cycle = clk_count;
    tms = 1'b0;
    @(posedge tck);
  endtask

  task automatic dr_read(int length, logic [127:0] data_in, output logic [127:0] data_out);
    longint capture_cycle;
    longint update_cycle;
    dr_scan(length, data_in, data_out, capture_cycle, update_cycle);
  endtask

  // Identification register: 32 bits, then the marker shifted in at tdi
  task automatic expect_idcode(string name);
    logic [127:0] data_out;
    dr_read(40, 128'(MARKER), data_out);
    check(!$isunknown(data_out[39:0]) && data_out[31:0] === IDCODE, name,
          $sformatf("read 32'h%h, expected 32'h%h", data_out[31:0], IDCODE));
    check(data_out[39:32] === MARKER, {name, " length"},
          $sformatf("bits 39:32 read %b, expected the marker %b shifted in after 32 bits", data_out[39:32], MARKER));
  endtask

  // One-bit register that captures 0: the pattern comes back one tck later
  task automatic expect_bypass(string name);
    logic [127:0] data_out;
    logic [15:0]  pattern;
    logic [15:0]  expected;
    pattern = 16'b1100_1010_0111_0001;
    expected = {pattern[14:0], 1'b0};
    dr_read(16, 128'(pattern), data_out);
    check(data_out[15:0] === expected, name,
          $sformatf("shifted %b, read %b, expected %b", pattern, data_out[15:0], expected));
  endtask

  // BIST_STATUS: all 100 bits, then the marker
  task automatic read_status(output logic [STATUS_LENGTH-1:0] status, output bit length_ok);
    logic [127:0] data_out;
    dr_read(STATUS_LENGTH + 8, 128'(MARKER), data_out);
    status = data_out[STATUS_LENGTH-1:0];
    length_ok = (data_out[STATUS_LENGTH+7:STATUS_LENGTH] === MARKER);
  endtask

  // Four bits of BIST_STATUS are enough to poll
  task automatic poll_flags(output logic [3:0] flags);
    logic [127:0] data_out;
    dr_read(4, '0, data_out);
    flags = data_out[3:0];
  endtask

  task automatic expect_status(string name, logic [3:0] flags, logic [95:0] fail);
    logic [STATUS_LENGTH-1:0] status;
    bit length_ok;
    read_status(status, length_ok);
    check(!$isunknown(status) && status === {fail, flags}, name,
          $sformatf("done %b busy %b refused %b fail %b, fail bits 96'h%h; expected flags %b, fail bits 96'h%h",
                    status[0], status[1], status[2], status[3], status[99:4], flags, fail));
    check(length_ok, {name, " length"}, "the marker follows bit 99");
  endtask

  // BIST_START with a 1. Returns the clk count at the falling edge in Update-DR, where the start toggles.
  task automatic start_bist(output longint start_cycle);
    logic [127:0] data_out;
    longint capture_cycle;
    load_instruction(IR_BIST_START);
    dr_scan(1, 128'b1, data_out, capture_cycle, start_cycle);
  endtask

  // Done polled one bit at a time, going round Select-DR, Capture-DR, Shift-DR, Exit1-DR and Update-DR,
  // so that a poll takes five tck cycles
  task automatic wait_done(longint start_cycle, output longint last_clear, output longint first_set);
    longint capture_cycle;
    logic bit_out;
    last_clear = -1;
    first_set = -1;
    tap_step(1'b1);
    forever begin
      tap_step(1'b0);
      @(negedge tck);
      tms = 1'b0;
      @(posedge tck);
      capture_cycle = clk_count - start_cycle;
      tap_clock(1'b1, 1'b0, bit_out);
      tap_step(1'b1);
      if (bit_out === 1'b1) begin
        first_set = capture_cycle;
        tap_step(1'b0);
        break;
      end
      if (bit_out !== 1'b0 || capture_cycle > DONE_LIMIT) begin
        tap_step(1'b0);
        break;
      end
      last_clear = capture_cycle;
      tap_step(1'b1);
    end
  endtask

  // Host link
  task automatic host_request(bit write, int dpu, logic [11:0] address, logic [127:0] data);
    @(negedge clk);
    host_req_valid = 1'b1;
    host_req_op = write;
    host_req_dpu = 8'(1 << dpu);
    host_req_addr = address;
    host_req_data = data;
    do begin
      @(posedge clk);
    end while (host_req_ready !== 1'b1);
    @(negedge clk);
    host_req_valid = 1'b0;
    host_req_dpu = '0;
  endtask

  // Resets at their minimum lengths, tms high throughout, then Test-Logic-Reset to Run-Test/Idle
  task automatic reset_cluster();
    fork
      begin
        repeat (64) @(posedge clk);
        #0.1 rst_n = 1'b1;
      end
      begin
        repeat (8) @(posedge ring_clk);
        #0.1 ring_rst_n = 1'b1;
      end
      begin
        repeat (2) @(posedge tck);
        #0.1 trst_n = 1'b1;
      end
    join
    tap_reset_by_tms();
  endtask

  initial begin
    logic [15:0]  ir_out;
    logic [127:0] data_out;
    logic [3:0]   flags;
    logic [3:0]   instruction;
    logic [127:0] word;
    longint start_cycle;
    longint last_clear;
    longint first_set;
    bit busy_seen;

    reset_cluster();

    // Identification and the instruction register
    expect_idcode("IDCODE after trst_n");

    ir_scan(8, {8'd0, IR_IDCODE, 4'b0110}, ir_out);
    check(ir_out[3:0] === CAPTURE_IR, "Capture-IR", $sformatf("read %b, expected %b", ir_out[3:0], CAPTURE_IR));
    check(ir_out[7:4] === 4'b0110, "instruction register length",
          $sformatf("bits 7:4 read %b, expected 0110 shifted in after 4 bits", ir_out[7:4]));
    expect_idcode("IDCODE loaded");

    // BYPASS and every code without a register of its own
    for (int code = 0; code < 16; code++) begin
      instruction = 4'(code);
      if (instruction inside {IR_IDCODE, IR_BIST_START, IR_BIST_STATUS}) begin
        continue;
      end
      load_instruction(instruction);
      expect_bypass($sformatf("BYPASS with code %b", instruction));
    end

    // TAP resets select IDCODE
    load_instruction(IR_BYPASS);
    tap_reset_by_tms();
    expect_idcode("IDCODE after Test-Logic-Reset by tms");

    load_instruction(IR_BIST_STATUS);
    @(negedge tck);
    trst_n = 1'b0;
    repeat (2) @(posedge tck);
    #0.1 trst_n = 1'b1;
    tap_reset_by_tms();
    expect_idcode("IDCODE after trst_n during BIST_STATUS");

    // Status after rst_n, and a BIST_START update with 0
    load_instruction(IR_BIST_STATUS);
    expect_status("BIST_STATUS after rst_n", 4'b0000, '0);

    load_instruction(IR_BIST_START);
    dr_read(4, 128'b0110, data_out);
    check(data_out[3:0] === 4'b1100, "BIST_START length",
          $sformatf("shifted 0110, read %b, expected 1100 (captures 0, one bit)", data_out[3:0]));
    load_instruction(IR_BIST_STATUS);
    poll_flags(flags);
    check(flags === 4'b0000, "BIST_START update with 0", $sformatf("flags %b, expected 0000", flags));

    // A start while DPU 5 holds a host read response is refused
    word = 128'h0123_4567_89ab_cdef_fedc_ba98_7654_3210;
    host_rsp_ready = 1'b0;
    host_request(1'b1, 5, 12'h010, word);
    host_request(1'b0, 5, 12'h010, '0);
    repeat (100) @(posedge clk);
    check(host_rsp_valid === 1'b1, "host read held", $sformatf("host_rsp_valid %b, expected 1", host_rsp_valid));
    start_bist(start_cycle);
    load_instruction(IR_BIST_STATUS);
    repeat (2) begin
      poll_flags(flags);
      check(flags === 4'b0100, "start with DPU 5 busy", $sformatf("flags %b, expected 0100 (refused)", flags));
    end
    expect_status("BIST_STATUS after the refused start", 4'b0100, '0);

    @(negedge clk);
    host_rsp_ready = 1'b1;
    do begin
      @(posedge clk);
    end while (host_rsp_valid !== 1'b1);
    check(host_rsp_data === word && host_rsp_error === 1'b0 && host_rsp_dpu === 3'd5, "host read after release",
          $sformatf("DPU %0d error %b data 128'h%h", host_rsp_dpu, host_rsp_error, host_rsp_data));
    repeat (100) @(posedge clk);

    // First run, with a second start while it is busy
    start_bist(start_cycle);
    load_instruction(IR_BIST_STATUS);
    poll_flags(flags);
    check(flags === 4'b0010, "accepted start", $sformatf("flags %b, expected 0010 (busy, refused cleared)", flags));
    start_bist(start_cycle);
    load_instruction(IR_BIST_STATUS);
    poll_flags(flags);
    check(flags === 4'b0110, "start during a run", $sformatf("flags %b, expected 0110 (busy and refused)", flags));
    wait_done(start_cycle, last_clear, first_set);
    check(first_set >= 0, "first run done", $sformatf("done seen %0d clk cycles after the second start",
                                                       first_set));
    expect_status("BIST_STATUS after the first run", 4'b0101, '0);

    // Second run, timed from the falling edge of tck in Update-DR to the Capture-DR edges around done
    start_bist(start_cycle);
    load_instruction(IR_BIST_STATUS);
    poll_flags(flags);
    busy_seen = (flags === 4'b0010);
    check(busy_seen, "second start", $sformatf("flags %b, expected 0010", flags));
    wait_done(start_cycle, last_clear, first_set);
    check(first_set >= 0, "second run done",
          $sformatf("done clear at the capture %0d clk cycles after the start, set at the one %0d cycles after",
                    last_clear, first_set));
    expect_status("BIST_STATUS after the second run", 4'b0001, '0);

    // A refused start after a run leaves done and the fail bits
    host_rsp_ready = 1'b0;
    host_request(1'b0, 5, 12'h010, '0);
    repeat (100) @(posedge clk);
    start_bist(start_cycle);
    load_instruction(IR_BIST_STATUS);
    expect_status("BIST_STATUS after a refused start that follows a run", 4'b0101, '0);
    @(negedge clk);
    host_rsp_ready = 1'b1;
    do begin
      @(posedge clk);
    end while (host_rsp_valid !== 1'b1);
    check(host_rsp_data === '0 && host_rsp_error === 1'b0, "host read after the runs",
          $sformatf("error %b data 128'h%h, expected the word cleared by BIST", host_rsp_error, host_rsp_data));
    repeat (100) @(posedge clk);

    // rst_n clears the status
    @(negedge clk);
    rst_n = 1'b0;
    repeat (64) @(posedge clk);
    #0.1 rst_n = 1'b1;
    repeat (100) @(posedge clk);
    expect_status("BIST_STATUS after rst_n following the runs", 4'b0000, '0);

    if (failures == 0) begin
      $display("TAP PASS, %0d checks", checks);
    end else begin
      $display("TAP FAIL, %0d of %0d checks failed", failures, checks);
      $fatal(1, "TAP checks failed");
    end
    $finish;
  end

endmodule
