// Idle activity of the cluster netlist: reset, then every thread halted and every port quiet.
`timescale 1ps/1ps

`define DRAM_IDLE(n) \
  .dram``n``_cmd_valid(), .dram``n``_cmd_ready(1'b1), .dram``n``_cmd_write(), .dram``n``_cmd_addr(), \
  .dram``n``_cmd_len(), .dram``n``_wr_valid(), .dram``n``_wr_ready(1'b1), .dram``n``_wr_data(), \
  .dram``n``_wr_last(), .dram``n``_rd_valid(1'b0), .dram``n``_rd_ready(), .dram``n``_rd_data(64'd0), \
  .dram``n``_rd_last(1'b0)

module idle_tb;

  localparam int DPUS = 8;

  // Settings
  int reset_cycles = 100;
  int settle_cycles = 200;
  int window_cycles = 800;
  int clk_period = 1250;
  string vcd = "idle.vcd";

  // Clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic trst_n = 1'b0;

  // An odd period in ps gives the low phase the extra picosecond
  initial begin
    void'($value$plusargs("clk_period=%d", clk_period));
    forever begin
      #(clk_period - clk_period / 2) clk = 1'b1;
      #(clk_period / 2) clk = 1'b0;
    end
  end
  always #5000 ring_clk = ~ring_clk;
  always #20000 tck = ~tck;

  dpu_cluster dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .tck(tck),
    .trst_n(trst_n),
    .tms(1'b1),
    .tdi(1'b0),
    .tdo(),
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
    `DRAM_IDLE(0),
    `DRAM_IDLE(1),
    `DRAM_IDLE(2),
    `DRAM_IDLE(3),
    `DRAM_IDLE(4),
    `DRAM_IDLE(5),
    `DRAM_IDLE(6),
    `DRAM_IDLE(7),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out()
  );

  // Clock of each DPU behind its root gate
  wire [DPUS-1:0] dpu_clk = {
    dut.\g_dpu[7].u_dpu .clk, dut.\g_dpu[6].u_dpu .clk, dut.\g_dpu[5].u_dpu .clk, dut.\g_dpu[4].u_dpu .clk,
    dut.\g_dpu[3].u_dpu .clk, dut.\g_dpu[2].u_dpu .clk, dut.\g_dpu[1].u_dpu .clk, dut.\g_dpu[0].u_dpu .clk
  };

  // Edges of the DPU clocks during reset, when every gate is forced open, and inside the window
  bit in_window = 1'b0;
  int reset_edges = 0;
  int dpu_edges = 0;

  always @(dpu_clk) begin
    if (!rst_n) begin
      reset_edges++;
    end
    if (in_window) begin
      dpu_edges++;
    end
  end

  initial begin
    void'($value$plusargs("vcd=%s", vcd));
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("settle_cycles=%d", settle_cycles));
    void'($value$plusargs("window_cycles=%d", window_cycles));

    // Every reset held past its minimum length, then released on its own clock
    repeat (reset_cycles) @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;

    if (reset_edges == 0) begin
      $error("idle_tb: the DPU clocks did not run during reset");
    end

    // The root gates close 16 cycles after idle rises, so the window starts well after that
    repeat (settle_cycles) @(negedge clk);
    if (dpu_clk !== '0) begin
      $error("idle_tb: DPU clocks at the window's start are %b, not stopped low", dpu_clk);
    end
    $dumpfile(vcd);
    $dumpvars(0, dut);
    in_window = 1'b1;
    repeat (window_cycles) @(negedge clk);
    in_window = 1'b0;
    $dumpflush;

    if (dpu_edges != 0) begin
      $error("idle_tb: the DPU clocks changed %0d times in the idle window", dpu_edges);
    end
    $display("FIGURE idle_window_ns %0d", window_cycles * clk_period / 1000);
    $display("FIGURE idle_dpu_clock_edges %0d", dpu_edges);
    $finish;
  end

endmodule
