// Reset synchronizers of the three clocks, and the distribution stages of the west strip
module cluster_reset (
  input  logic clk,
  input  logic ring_clk,
  input  logic tck,
  input  logic scan_mode,
  input  logic rst_n,
  input  logic ring_rst_n,
  input  logic trst_n,
  output logic clk_sync_n,
  output logic clk_reset_n,
  output logic ring_reset_n,
  output logic tck_reset_n
);

  logic ring_sync_n;
  logic clk_stage_n;
  logic ring_stage_n;

  // Synchronizers
  reset_sync u_clk_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(clk_sync_n)
  );

  reset_sync u_ring_sync (
    .clk(ring_clk),
    .rst_n_in(ring_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(ring_sync_n)
  );

  reset_sync u_tck_sync (
    .clk(tck),
    .rst_n_in(trst_n),
    .scan_mode(scan_mode),
    .rst_n_out(tck_reset_n)
  );

  // Distribution stages
  // clk_stage_n serves the west strip only. Each channel column registers clk_sync_n for itself and for its
  // two partitions, so this flop drives no wire along the channel.
  always_ff @(posedge clk) begin
    if (!clk_sync_n) begin
      clk_stage_n <= 1'b0;
    end else begin
      clk_stage_n <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_sync_n) begin
      ring_stage_n <= 1'b0;
    end else begin
      ring_stage_n <= 1'b1;
    end
  end

  // In scan mode the west strip and the partitions' ring side take the reset pins directly
  assign clk_reset_n = scan_mode ? rst_n : clk_stage_n;
  assign ring_reset_n = scan_mode ? ring_rst_n : ring_stage_n;

endmodule
