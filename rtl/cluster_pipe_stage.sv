// Single-entry valid/ready register stage of the host link.
// The stage takes a transfer only while it is empty, so its ready is a register and it passes one transfer
// every two cycles. The payload has no reset and follows the input while the stage is empty. Its load enable
// is kept once per slice of SLICE_WIDTH bits, so that no enable net spans the whole word.
module cluster_pipe_stage #(
  parameter int WIDTH = 8,
  parameter int SLICE_WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int SLICES = (WIDTH + SLICE_WIDTH - 1) / SLICE_WIDTH;

  logic              in_fire;
  logic              full_next;
  logic [SLICES-1:0] load;

  assign in_fire = in_valid && in_ready;
  assign full_next = in_fire || (out_valid && !out_ready);

  // Occupancy and the load enable copies
  // in_ready and load are the complement of out_valid, kept as registers of their own for fanout.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      in_ready <= 1'b1;
      load <= '1;
    end else begin
      out_valid <= full_next;
      in_ready <= !full_next;
      load <= {SLICES{!full_next}};
    end
  end

  // Payload
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    localparam int LOW = s * SLICE_WIDTH;
    localparam int HIGH = (LOW + SLICE_WIDTH > WIDTH) ? WIDTH - 1 : LOW + SLICE_WIDTH - 1;

    always_ff @(posedge clk) begin
      if (load[s]) begin
        out_data[HIGH:LOW] <= in_data[HIGH:LOW];
      end
    end
  end

endmodule
