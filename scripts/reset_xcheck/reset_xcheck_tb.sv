// Four-state reset check of a netlist
`timescale 1ns/10ps

module reset_xcheck_tb;

  localparam real CLK_PERIOD = 1.25;
  localparam real RING_PERIOD = 10.0;
  localparam real TCK_PERIOD = 40.0;

  // Minimum reset lengths, each in cycles of its own clock
  localparam int RST_CYCLES = 64;
  localparam int RING_RST_CYCLES = 8;
  localparam int TRST_CYCLES = 2;

  // Cycles from assertion until the handshake outputs must be low: the cluster's synchronizer, distribution
  // stage and port register, or the first sampling edge at a partition's pins
`ifdef CLUSTER
  localparam int RESET_SETTLE = 4;
`else
  localparam int RESET_SETTLE = 1;
`endif

  int check_cycles = 1000;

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

  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic trst_n = 1'b0;

  // Inputs that the traffic after reset drives
  logic         host_req_valid = 1'b0;
  logic         host_req_op = 1'b0;
  logic [11:0]  host_req_addr = '0;
  logic [127:0] host_req_data = '0;

  // Outputs
  logic         host_req_ready;
  logic         host_rsp_valid;
  logic [127:0] host_rsp_data;

`ifdef CLUSTER
  localparam int DPUS = 8;

  logic         tdo;
  logic [2:0]   host_rsp_dpu;
  logic         host_rsp_error;
  logic         ring_req_ready;
  logic         ring_rsp_valid;
  logic [31:0]  ring_rsp_data;
  logic [1:0]   ring_rsp_status;
  logic [15:0]  scan_out;
  logic [7:0]   host_req_dpu = '0;
  logic         ring_req_valid = 1'b0;
  logic [2:0]   ring_req_dpu = '0;
  logic [7:0]   ring_req_addr = '0;
  logic         dram_cmd_valid [DPUS];
  logic         dram_cmd_write [DPUS];
  logic [28:0]  dram_cmd_addr [DPUS];
  logic [7:0]   dram_cmd_len [DPUS];
  logic         dram_wr_valid [DPUS];
  logic [63:0]  dram_wr_data [DPUS];
  logic         dram_wr_last [DPUS];
  logic         dram_rd_ready [DPUS];

  dpu_cluster dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .tck(tck),
    .trst_n(trst_n),
    .tms(1'b1),
    .tdi(1'b0),
    .tdo(tdo),
    .host_req_valid(host_req_valid),
    .host_req_ready(host_req_ready),
    .host_req_dpu(host_req_dpu),
    .host_req_op(host_req_op),
    .host_req_addr(host_req_addr),
    .host_req_data(host_req_data),
    .host_rsp_valid(host_rsp_valid),
    .host_rsp_ready(1'b1),
    .host_rsp_data(host_rsp_data),
    .host_rsp_dpu(host_rsp_dpu),
    .host_rsp_error(host_rsp_error),
    .ring_req_valid(ring_req_valid),
    .ring_req_ready(ring_req_ready),
    .ring_req_write(1'b0),
    .ring_req_dpu(ring_req_dpu),
    .ring_req_addr(ring_req_addr),
    .ring_req_data(32'd0),
    .ring_rsp_valid(ring_rsp_valid),
    .ring_rsp_ready(1'b1),
    .ring_rsp_data(ring_rsp_data),
    .ring_rsp_status(ring_rsp_status),
    `include "cluster_dram_ports.svh"
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );
`else
  logic         ring_out_valid;
  logic         ring_out_last;
  logic [7:0]   ring_out_data;
  logic         dram_cmd_valid;
  logic         dram_cmd_write;
  logic [28:0]  dram_cmd_addr;
  logic [7:0]   dram_cmd_len;
  logic         dram_wr_valid;
  logic [63:0]  dram_wr_data;
  logic         dram_wr_last;
  logic         dram_rd_ready;
  logic         bist_status_out;
  logic         idle;
  logic [15:0]  scan_out;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_last = 1'b0;
  logic [7:0]   ring_in_data = '0;

  dpu dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .dpu_id(3'd5),
    .host_req_valid(host_req_valid),
    .host_req_ready(host_req_ready),
    .host_req_op(host_req_op),
    .host_req_addr(host_req_addr),
    .host_req_data(host_req_data),
    .host_rsp_valid(host_rsp_valid),
    .host_rsp_ready(1'b1),
    .host_rsp_data(host_rsp_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_last(ring_in_last),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_last(ring_out_last),
    .ring_out_data(ring_out_data),
    .dram_cmd_valid(dram_cmd_valid),
    .dram_cmd_ready(1'b1),
    .dram_cmd_write(dram_cmd_write),
    .dram_cmd_addr(dram_cmd_addr),
    .dram_cmd_len(dram_cmd_len),
    .dram_wr_valid(dram_wr_valid),
    .dram_wr_ready(1'b1),
    .dram_wr_data(dram_wr_data),
    .dram_wr_last(dram_wr_last),
    .dram_rd_valid(1'b0),
    .dram_rd_ready(dram_rd_ready),
    .dram_rd_data(64'd0),
    .dram_rd_last(1'b0),
    .bist_active(1'b0),
    .bist_cmd_valid(1'b0),
    .bist_cmd_write(1'b0),
    .bist_cmd_addr(8'd0),
    .bist_cmd_data(1'b0),
    .bist_cmd_shift(1'b0),
    .bist_cmd_clear(1'b0),
    .bist_status_in(1'b0),
    .bist_status_out(bist_status_out),
    .idle(idle),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );
`endif

  // Failure record, one entry per output
  int    failures [string];
  real   first_failure [string];
  string first_value [string];

  function automatic void record(string name, string value);
    if (!failures.exists(name)) begin
      failures[name] = 0;
      first_failure[name] = $realtime;
      first_value[name] = value;
    end
    failures[name]++;
  endfunction

  // A control output must be 0 or 1, and `low` asks for 0
  function automatic void control(string name, logic value, bit low = 1'b0);
    if ($isunknown(value) || (low && value !== 1'b0)) begin
      record(name, $sformatf("%b", value));
    end
  endfunction

  // A payload must be known whenever its valid is high
  function automatic void payload(string name, logic valid, logic [127:0] value);
    if (valid === 1'b1 && $isunknown(value)) begin
      record(name, $sformatf("%h", value));
    end
  endfunction

  // Checks while a reset is asserted: the handshake outputs of its domain are low
  function automatic void during_clk_reset();
`ifdef CLUSTER
    control("host_req_ready (in rst_n)", host_req_ready, 1'b1);
    control("host_rsp_valid (in rst_n)", host_rsp_valid, 1'b1);
    for (int n = 0; n < DPUS; n++) begin
      control($sformatf("dram%0d_cmd_valid (in rst_n)", n), dram_cmd_valid[n], 1'b1);
      control($sformatf("dram%0d_wr_valid (in rst_n)", n), dram_wr_valid[n], 1'b1);
      control($sformatf("dram%0d_rd_ready (in rst_n)", n), dram_rd_ready[n], 1'b1);
    end
`else
    control("host_req_ready (in rst_n)", host_req_ready, 1'b1);
    control("host_rsp_valid (in rst_n)", host_rsp_valid, 1'b1);
    control("dram_cmd_valid (in rst_n)", dram_cmd_valid, 1'b1);
    control("dram_wr_valid (in rst_n)", dram_wr_valid, 1'b1);
    control("dram_rd_ready (in rst_n)", dram_rd_ready, 1'b1);
`endif
  endfunction

  function automatic void during_ring_reset();
`ifdef CLUSTER
    control("ring_req_ready (in ring_rst_n)", ring_req_ready, 1'b1);
    control("ring_rsp_valid (in ring_rst_n)", ring_rsp_valid, 1'b1);
`else
    control("ring_out_valid (in ring_rst_n)", ring_out_valid, 1'b1);
`endif
  endfunction

  // Checks after reset: every control output known, every payload known under its valid
  function automatic void after_reset();
    control("host_req_ready", host_req_ready);
    control("host_rsp_valid", host_rsp_valid);
    payload("host_rsp_data", host_rsp_valid, host_rsp_data);
`ifdef CLUSTER
    control("tdo", tdo);
    payload("host_rsp_dpu", host_rsp_valid, host_rsp_dpu);
    payload("host_rsp_error", host_rsp_valid, host_rsp_error);
    control("ring_req_ready", ring_req_ready);
    control("ring_rsp_valid", ring_rsp_valid);
    payload("ring_rsp_data", ring_rsp_valid, ring_rsp_data);
    payload("ring_rsp_status", ring_rsp_valid, ring_rsp_status);
    for (int n = 0; n < DPUS; n++) begin
      control($sformatf("dram%0d_cmd_valid", n), dram_cmd_valid[n]);
      control($sformatf("dram%0d_wr_valid", n), dram_wr_valid[n]);
      control($sformatf("dram%0d_rd_ready", n), dram_rd_ready[n]);
      payload($sformatf("dram%0d_cmd_write", n), dram_cmd_valid[n], dram_cmd_write[n]);
      payload($sformatf("dram%0d_cmd_addr", n), dram_cmd_valid[n], dram_cmd_addr[n]);
      payload($sformatf("dram%0d_cmd_len", n), dram_cmd_valid[n], dram_cmd_len[n]);
      payload($sformatf("dram%0d_wr_data", n), dram_wr_valid[n], dram_wr_data[n]);
      payload($sformatf("dram%0d_wr_last", n), dram_wr_valid[n], dram_wr_last[n]);
    end
`else
    control("ring_out_valid", ring_out_valid);
    payload("ring_out_last", ring_out_valid, ring_out_last);
    payload("ring_out_data", ring_out_valid, ring_out_data);
    control("dram_cmd_valid", dram_cmd_valid);
    control("dram_wr_valid", dram_wr_valid);
    control("dram_rd_ready", dram_rd_ready);
    payload("dram_cmd_write", dram_cmd_valid, dram_cmd_write);
    payload("dram_cmd_addr", dram_cmd_valid, dram_cmd_addr);
    payload("dram_cmd_len", dram_cmd_valid, dram_cmd_len);
    payload("dram_wr_data", dram_wr_valid, dram_wr_data);
    payload("dram_wr_last", dram_wr_valid, dram_wr_last);
    control("bist_status_out", bist_status_out);
    control("idle", idle);
`endif
  endfunction

  // Traffic after reset
  // A host write and a read of the same word, and a ring read of the ID register, so that every valid
  // with a payload is seen high at least once.
  localparam int TRAFFIC_WAIT = 2000;
  localparam logic [11:0] TRAFFIC_WORD = 12'h015;
  localparam logic [127:0] TRAFFIC_DATA = 128'h0123_4567_89ab_cdef_fedc_ba98_7654_3210;
`ifdef CLUSTER
  localparam int TRAFFIC_DPU = 6;
`else
  localparam int TRAFFIC_DPU = 5;
`endif

  int traffic_errors = 0;

  function automatic void traffic_error(string message);
    $error("%0s", message);
    traffic_errors++;
  endfunction

  // Ready is read in the middle of the cycle, so the transfer is the next rising edge
  task automatic host_request(bit op, logic [127:0] data);
    int waited = 0;
    @(posedge clk);
    #0.1;
    host_req_valid = 1'b1;
    host_req_op = op;
    host_req_addr = TRAFFIC_WORD;
    host_req_data = data;
`ifdef CLUSTER
    host_req_dpu = 8'(1 << TRAFFIC_DPU);
`endif
    forever begin
      @(negedge clk);
      if (host_req_ready === 1'b1 || waited++ > TRAFFIC_WAIT) begin
        break;
      end
    end
    @(posedge clk);
    #0.1;
    host_req_valid = 1'b0;
    if (waited > TRAFFIC_WAIT) begin
      traffic_error("host request not accepted");
    end
  endtask

  task automatic host_traffic();
    int waited = 0;
    host_request(1'b1, TRAFFIC_DATA);
    host_request(1'b0, '0);
    forever begin
      @(negedge clk);
      if (host_rsp_valid === 1'b1 || waited++ > TRAFFIC_WAIT) begin
        break;
      end
    end
    if (host_rsp_valid !== 1'b1) begin
      traffic_error("no host read response");
    end else if (host_rsp_data !== TRAFFIC_DATA) begin
      traffic_error($sformatf("host read returned %h", host_rsp_data));
    end else begin
      $display("RESET host write and read of word %h in DPU %0d at %0.2f ns", TRAFFIC_WORD, TRAFFIC_DPU, $realtime);
    end
  endtask

`ifdef CLUSTER
  task automatic ring_traffic();
    int waited = 0;
    @(posedge ring_clk);
    #0.1;
    ring_req_valid = 1'b1;
    ring_req_dpu = 3'(TRAFFIC_DPU);
    ring_req_addr = 8'h00;
    forever begin
      @(negedge ring_clk);
      if (ring_req_ready === 1'b1 || waited++ > TRAFFIC_WAIT) begin
        break;
      end
    end
    @(posedge ring_clk);
    #0.1;
    ring_req_valid = 1'b0;
    waited = 0;
    forever begin
      @(negedge ring_clk);
      if (ring_rsp_valid === 1'b1 || waited++ > TRAFFIC_WAIT) begin
        break;
      end
    end
    if (ring_rsp_valid !== 1'b1) begin
      traffic_error("no ring answer");
    end else if (ring_rsp_status !== 2'd0 || ring_rsp_data[31:16] !== 16'h5d50
                 || ring_rsp_data[2:0] !== TRAFFIC_DPU) begin
      traffic_error($sformatf("ring read of ID returned %h, status %0d", ring_rsp_data, ring_rsp_status));
    end else begin
      $display("RESET ring read of ID in DPU %0d: %h at %0.2f ns", TRAFFIC_DPU, ring_rsp_data, $realtime);
    end
  endtask
`else
  // A request for this stop: a header flit and the address flit, then the five flits of the answer
  task automatic ring_traffic();
    logic [7:0] answer [5];
    int flits = 0;
    int waited = 0;
    @(posedge ring_clk);
    #0.1;
    ring_in_valid = 1'b1;
    ring_in_last = 1'b0;
    ring_in_data = {5'b00000, 3'(TRAFFIC_DPU)};
    @(posedge ring_clk);
    #0.1;
    ring_in_last = 1'b1;
    ring_in_data = 8'h00;
    @(posedge ring_clk);
    #0.1;
    ring_in_valid = 1'b0;
    ring_in_last = 1'b0;
    while (flits < 5 && waited++ < TRAFFIC_WAIT) begin
      @(negedge ring_clk);
      if (ring_out_valid === 1'b1 && (flits > 0 || ring_out_data[7] === 1'b1)) begin
        answer[flits] = ring_out_data;
        flits++;
      end
    end
    if (flits < 5) begin
      traffic_error("no ring answer");
    end else if (answer[0] !== 8'h80 || {answer[4], answer[3]} !== 16'h5d50 || answer[1][2:0] !== TRAFFIC_DPU) begin
      traffic_error($sformatf("ring read of ID returned %h %h %h %h %h", answer[0], answer[1], answer[2], answer[3],
                              answer[4]));
    end else begin
      $display("RESET ring read of ID: %h%h%h%h at %0.2f ns", answer[4], answer[3], answer[2], answer[1], $realtime);
    end
  endtask
`endif

  // Resets from time 0, each released just after its last sampling edge
  int clk_cycles = 0;
  int ring_cycles = 0;
  bit released = 1'b0;

  always @(posedge clk) begin
    clk_cycles <= clk_cycles + 1;
  end

  always @(posedge ring_clk) begin
    ring_cycles <= ring_cycles + 1;
  end

  initial begin
    repeat (RST_CYCLES) @(posedge clk);
    #0.1 rst_n = 1'b1;
  end

  initial begin
    repeat (RING_RST_CYCLES) @(posedge ring_clk);
    #0.1 ring_rst_n = 1'b1;
  end

  initial begin
    repeat (TRST_CYCLES) @(posedge tck);
    #0.1 trst_n = 1'b1;
  end

  // Samples in the middle of each clk cycle
  always @(negedge clk) begin
    if (!rst_n && clk_cycles >= RESET_SETTLE) begin
      during_clk_reset();
    end
    if (!ring_rst_n && ring_cycles >= RESET_SETTLE) begin
      during_ring_reset();
    end
    if (released) begin
      after_reset();
    end
  end

  initial begin
    real release_time;

    void'($value$plusargs("check_cycles=%d", check_cycles));
    wait (rst_n && ring_rst_n && trst_n);
    release_time = $realtime;
    released = 1'b1;
    fork
      repeat (check_cycles) @(posedge clk);
      begin
        repeat (100) @(posedge clk);
        host_traffic();
      end
      begin
        repeat (20) @(posedge ring_clk);
        ring_traffic();
      end
    join

    $display("RESET released at %0.2f ns, checked %0d clk cycles to %0.2f ns", release_time, check_cycles, $realtime);
    $display("RESET scan_out %b (not checked)", scan_out);
    foreach (failures[name]) begin
      $error("%0s: %0d bad samples, the first at %0.2f ns (%0s)", name, failures[name], first_failure[name],
             first_value[name]);
    end
    $display("RESET %0s, %0d outputs with bad samples, %0d traffic errors",
             (failures.size() == 0 && traffic_errors == 0) ? "PASS" : "FAIL", failures.size(), traffic_errors);
    $finish;
  end

endmodule
