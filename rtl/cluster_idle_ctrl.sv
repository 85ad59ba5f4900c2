// Root clock enable of one DPU.
// The enable drops after the DPU has reported idle for 16 cycles in a row with no host request, ring access or
// BIST run pending for it, and rises again in the cycle after any of these appears. It is held on while reset
// is asserted, so that the DPU sees its synchronous reset, and in scan mode.
module cluster_idle_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  input  logic idle,
  input  logic host_pending,
  input  logic ring_wake,
  input  logic bist_active,
  output logic clock_enable
);

  localparam int IDLE_CYCLES = 16;

  logic                            ring_wake_sync;
  logic                            wake;
  logic                            open;
  logic [$clog2(IDLE_CYCLES)-1:0]  idle_count;

  // The ring master runs on ring_clk
  sync_bit #(
    .RESET_VALUE(1'b0)
  ) u_ring_wake_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(ring_wake),
    .q(ring_wake_sync)
  );

  assign wake = host_pending || ring_wake_sync || bist_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_count <= '0;
      open <= 1'b1;
    end else if (wake || !idle) begin
      idle_count <= '0;
      open <= 1'b1;
    end else if (idle_count == ($clog2(IDLE_CYCLES))'(IDLE_CYCLES - 1)) begin
      open <= 1'b0;
    end else begin
      idle_count <= idle_count + 1'b1;
    end
  end

  assign clock_enable = open || scan_mode;

endmodule
