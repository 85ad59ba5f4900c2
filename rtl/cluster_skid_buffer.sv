// Two-entry valid/ready register slice with registered outputs in both directions
module cluster_skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,

  output logic             spare_valid
);

  logic [WIDTH-1:0] spare_data;
  logic             out_free;
  logic             in_fire;

  // The spare entry only fills while the output is stalled, so ready is just its empty flag
  assign in_ready = !spare_valid;
  assign out_free = out_ready || !out_valid;
  assign in_fire = in_valid && in_ready;

  // Occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= spare_valid || in_valid;
      spare_valid <= 1'b0;
    end else if (in_fire) begin
      spare_valid <= 1'b1;
    end
  end

  // Payload
  // The spare entry follows the input while it is empty and the output loads whenever it is free, so the
  // handshake inputs reach the data flops through one gate at most
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_data <= '0;
    end else if (!spare_valid) begin
      spare_data <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_data <= '0;
    end else if (out_free) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
  end

endmodule
