// Memory BIST of the cluster netlist, run from the TAP
`timescale 1ns/10ps

module bist_sim_tb;

  localparam real CLK_PERIOD = 1.25;
  localparam real RING_PERIOD = 10.0;
  localparam real TCK_PERIOD = 40.0;

  localparam int DPUS = 8;
  localparam int MACROS = 12;
  localparam int FAIL_BITS = DPUS * MACROS;
  localparam int STATUS_LENGTH = 4 + FAIL_BITS;
  localparam int DONE_LIMIT = 20000;

  localparam logic [3:0] IR_BIST_START = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;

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

  // Cluster, idle apart from the TAP
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  wire  tdo;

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
    .host_req_valid(1'b0),
    .host_req_ready(),
    .host_req_dpu(8'd0),
    .host_req_op(1'b0),
    .host_req_addr(12'd0),
    .host_req_data(128'd0),
    .host_rsp_valid(),
    .host_rsp_ready(1'b1),
    .host_rsp_data(),
    .host_rsp_dpu(),
    .host_rsp_error(),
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

  // From Run-Test/Idle to Run-Test/Idle through Shift-IR
  task automatic load_instruction(logic [3:0] instruction);
    logic ignored;
    tap_step(1'b1);
    tap_step(1'b1);
    tap_step(1'b0);
    tap_step(1'b0);
    for (int i = 0; i < 4; i++) begin
      tap_clock(i == 3, instruction[i], ignored);
    end
    tap_step(1'b1);
    tap_step(1'b0);
  endtask

  // BIST_START with a 1, returning the clk count at the Update-DR edge
  task automatic start_bist(output longint start_cycle);
    logic ignored;
    load_instruction(IR_BIST_START);
    tap_step(1'b1);
    tap_step(1'b0);
    tap_step(1'b0);
    tap_clock(1'b1, 1'b1, ignored);
    tap_step(1'b1);
    @(negedge tck);
    tms = 1'b0;
    @(posedge tck);
    start_cycle = clk_count;
  endtask

  // One BIST_STATUS capture: four bits, and all 100 when done is set. Returns the clk count at Capture-DR.
  task automatic read_status(output logic [STATUS_LENGTH-1:0] status, output longint capture_cycle);
    int length;
    length = 4;
    status = 'x;
    tap_step(1'b1);
    tap_step(1'b0);
    @(negedge tck);
    tms = 1'b0;
    @(posedge tck);
    capture_cycle = clk_count;
    for (int i = 0; i < length; i++) begin
      logic bit_out;
      // Done is on tdo from the falling edge, so the poll knows at once whether to shift all 100 bits
      if (i == 0) begin
        @(negedge tck);
        #1;
        length = (tdo === 1'b1) ? STATUS_LENGTH : 4;
        tms = (i == length - 1);
        tdi = 1'b0;
        @(posedge tck);
        bit_out = tdo;
      end else begin
        tap_clock(i == length - 1, 1'b0, bit_out);
      end
      status[i] = bit_out;
    end
    tap_step(1'b1);
    tap_step(1'b0);
  endtask

  // All 100 bits of one BIST_STATUS capture, from Run-Test/Idle. The rising tck edge two ahead of Capture-DR is
  // one tck cycle after the call, if it is made at a rising edge.
  task automatic capture_status(output logic [STATUS_LENGTH-1:0] status);
    status = 'x;
    tap_step(1'b1);
    tap_step(1'b0);
    @(negedge tck);
    tms = 1'b0;
    @(posedge tck);
    for (int i = 0; i < STATUS_LENGTH; i++) begin
      logic bit_out;
      tap_clock(i == STATUS_LENGTH - 1, 1'b0, bit_out);
      status[i] = bit_out;
    end
    tap_step(1'b1);
    tap_step(1'b0);
  endtask

  // Faults
  // Each macro gets its own word, bit and stuck value, so the sweep touches many of each.
  function automatic string macro_path(int dpu, int macro);
    string below;
    if (macro < 8) begin
      below = $sformatf("u_wmem.g_pair[%0d].u_pair.g_bank[%0d].u_bank.u_macro", macro / 2, macro % 2);
    end else if (macro < 10) begin
      below = $sformatf("u_fetch.g_macro[%0d].u_imem.u_macro", macro - 8);
    end else begin
      below = $sformatf("u_regfile.g_port[%0d].u_rf.u_macro", macro - 10);
    end
    return $sformatf("dut.g_dpu[%0d].u_dpu.%0s", dpu, below);
  endfunction

`ifdef FAULT_MODELS
  task automatic plant_fault(int dpu, int macro);
    if (dpu < 0) begin
      bist_fault_pkg::target = "";
      $display("BIST run without a fault");
    end else begin
      bist_fault_pkg::target = macro_path(dpu, macro);
      bist_fault_pkg::address = (37 * macro + 11 * dpu + 5) % ((macro < 10) ? 256 : 128);
      bist_fault_pkg::bit_index = (13 * dpu + 29 * macro) % ((macro < 10) ? 128 : 64);
      bist_fault_pkg::value = (dpu + macro) % 2;
      $display("BIST run with %0s word %0d bit %0d stuck at %0d (fail bit %0d)", bist_fault_pkg::target,
               bist_fault_pkg::address, bist_fault_pkg::bit_index, bist_fault_pkg::value, 4 + MACROS * dpu + macro);
    end
    -> bist_fault_pkg::moved;
  endtask
`else
  task automatic plant_fault(int dpu, int macro);
    if (dpu >= 0) begin
      $fatal(1, "fault runs need the fault-injecting macro models (FAULT_MODELS)");
    end
    $display("BIST run without a fault");
  endtask
`endif

  // One run: start, wait for the run to be seen busy or not done, poll until done, check the fail bits
  int errors = 0;
  int runs = 0;
  longint worst_cycles = 0;

  task automatic run_bist(int dpu, int macro);
    logic [STATUS_LENGTH-1:0] status;
    logic [FAIL_BITS-1:0] fail;
    logic [FAIL_BITS-1:0] expected;
    longint start_cycle;
    longint capture_cycle;
    longint cycles;
    bit started;
    int number;

    runs++;
    number = runs;
    started = 1'b0;
    plant_fault(dpu, macro);
    start_bist(start_cycle);
    load_instruction(IR_BIST_STATUS);

    forever begin
      read_status(status, capture_cycle);
      cycles = capture_cycle - start_cycle;
      if (status[1] === 1'b1 || status[0] === 1'b0) begin
        started = 1'b1;
      end
      if (status[2] === 1'b1) begin
        $error("run %0d: start refused (status %b)", number, status[3:0]);
        errors++;
        break;
      end
      if (started && status[0] === 1'b1) begin
        break;
      end
      if (cycles > DONE_LIMIT) begin
        $error("run %0d: not done %0d clk cycles after the start (status %b)", number, cycles, status[3:0]);
        errors++;
        break;
      end
    end
    if (status[0] !== 1'b1) begin
      return;
    end

    fail = status[STATUS_LENGTH-1:4];
    expected = '0;
    if (dpu >= 0) begin
      expected[MACROS * dpu + macro] = 1'b1;
    end
    worst_cycles = (cycles > worst_cycles) ? cycles : worst_cycles;
    $display("BIST run %0d done at most %0d clk cycles after the start, status %b, fail bits %h", number, cycles,
             status[3:0], fail);
    if ($isunknown(status)) begin
      $error("run %0d: status has unknown bits: %b", number, status);
      errors++;
    end else if (fail !== expected || status[3] !== (dpu >= 0) || status[1] !== 1'b0) begin
      $error("run %0d: fail bits %h, expected %h (status %b)", number, fail, expected, status[3:0]);
      for (int b = 0; b < FAIL_BITS; b++) begin
        if (fail[b] !== expected[b]) begin
          $display("BIST   bit %0d (DPU %0d macro %0d) is %b", 4 + b, b / MACROS, b % MACROS, fail[b]);
        end
      end
      errors++;
    end
  endtask

  // rst_n after a failed run, while the TAP captures BIST_STATUS. The sequencer clears its status about three clk
  // cycles after the pin, and the pin is stepped four clk cycles at a time so that the clear falls from eight clk
  // cycles before the rising edge two ahead of Capture-DR to a quarter of a tck cycle after Capture-DR. The done
  // synchronizer still shows the run's done at a capture in that window, so each capture must read the run's
  // status or all 0, never a pass or a mix, and the status after the reset must read all 0.
  int reset_captures = 0;
  int reset_kept = 0;
  int reset_cleared = 0;

  task automatic reset_run(int dpu, int macro);
    logic [STATUS_LENGTH-1:0] status;
    logic [STATUS_LENGTH-1:0] expected;
    real edge_time;
    real offset;
    int kept;
    int cleared;

    expected = '0;
    expected[3:0] = 4'b1001;
    expected[4 + MACROS * dpu + macro] = 1'b1;
    kept = 0;
    cleared = 0;
    offset = -8 * CLK_PERIOD;
    while (offset <= 2.25 * TCK_PERIOD) begin
      run_bist(dpu, macro);
      @(posedge tck);
      edge_time = $realtime + TCK_PERIOD;
      fork
        begin
          #(edge_time + offset - 3 * CLK_PERIOD - $realtime);
          rst_n = 1'b0;
          repeat (64) @(posedge clk);
          #0.1 rst_n = 1'b1;
        end
        capture_status(status);
      join
      reset_captures++;
      if (status === expected) begin
        kept++;
        $display("BIST rst_n, clear %0.1f ns after the edge two ahead of Capture-DR: the run's status", offset);
      end else if (status === '0) begin
        cleared++;
        $display("BIST rst_n, clear %0.1f ns after the edge two ahead of Capture-DR: all 0", offset);
      end else begin
        $error("rst_n with the clear %0.1f ns after the edge two ahead of Capture-DR: status %b, fail bits %h%0s", offset,
               status[3:0], status[STATUS_LENGTH-1:4], status[3:0] === 4'b0001 && status[STATUS_LENGTH-1:4] === '0
               ? ", which reads as a pass" : ", neither the run's nor all 0");
        errors++;
      end
      offset += 4 * CLK_PERIOD;
    end
    reset_kept += kept;
    reset_cleared += cleared;

    capture_status(status);
    if (status !== '0) begin
      $error("BIST_STATUS after rst_n: status %b, fail bits %h, expected all 0", status[3:0], status[STATUS_LENGTH-1:4]);
      errors++;
    end
    if (kept == 0 || cleared == 0) begin
      $error("DPU %0d macro %0d: %0d captures kept the run's status and %0d read all 0, expected some of each", dpu,
             macro, kept, cleared);
      errors++;
    end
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
    repeat (5) tap_step(1'b1);
    tap_step(1'b0);
  endtask

  // Runs: +runs=none,D:M,... in order, or +sweep for none, then every macro in turn, then none again.
  // +reset_runs=D:M,... runs instead the rst_n sweep above after a fault in each macro named.
  initial begin
    string runs_text;
    int dpu;
    int macro;
    int position;

    reset_cluster();

    if ($value$plusargs("reset_runs=%s", runs_text)) begin
      position = 0;
      while (position < runs_text.len()) begin
        int comma;
        string item;
        comma = position;
        while (comma < runs_text.len() && runs_text[comma] != ",") begin
          comma++;
        end
        item = runs_text.substr(position, comma - 1);
        position = comma + 1;
        if ($sscanf(item, "%d:%d", dpu, macro) == 2 && dpu >= 0 && dpu < DPUS && macro >= 0 && macro < MACROS) begin
          reset_run(dpu, macro);
        end else begin
          $fatal(1, "bad run %0s in +reset_runs", item);
        end
      end
      $display("BIST rst_n sweep: %0d captures, %0d kept the run's status, %0d read all 0", reset_captures, reset_kept,
               reset_cleared);
    end else if ($test$plusargs("sweep")) begin
      run_bist(-1, 0);
      for (int d = 0; d < DPUS; d++) begin
        for (int m = 0; m < MACROS; m++) begin
          run_bist(d, m);
        end
      end
      run_bist(-1, 0);
    end else begin
      if (!$value$plusargs("runs=%s", runs_text)) begin
        runs_text = "none";
      end
      position = 0;
      while (position < runs_text.len()) begin
        int comma;
        string item;
        comma = position;
        while (comma < runs_text.len() && runs_text[comma] != ",") begin
          comma++;
        end
        item = runs_text.substr(position, comma - 1);
        position = comma + 1;
        if (item == "none") begin
          run_bist(-1, 0);
        end else if ($sscanf(item, "%d:%d", dpu, macro) == 2 && dpu >= 0 && dpu < DPUS && macro >= 0
                     && macro < MACROS) begin
          run_bist(dpu, macro);
        end else begin
          $fatal(1, "bad run %0s in +runs", item);
        end
      end
    end

    $display("BIST %0s, %0d runs, %0d failed, longest %0d clk cycles from start to done seen", errors == 0 ? "PASS"
             : "FAIL", runs, errors, worst_cycles);
    $finish;
  end

endmodule
