// Two-entry input FIFO at the host link pins, whose valid input moves only pointers and flags, never data enables
module cluster_port_fifo #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             accept,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [1:0][WIDTH-1:0] entries;
  logic                  write_pointer;
  logic                  read_pointer;
  logic [1:0]            count;
  logic [1:0]            count_next;
  logic                  in_fire;
  logic                  out_fire;

  assign in_fire = in_valid && in_ready;
  assign out_fire = out_valid && out_ready;

  always_comb begin
    count_next = count;
    if (in_fire && !out_fire) begin
      count_next = count + 2'd1;
    end else if (out_fire && !in_fire) begin
      count_next = count - 2'd1;
    end
  end

  // Pointers and flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
      in_ready <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (in_fire) begin
        write_pointer <= !write_pointer;
      end
      if (out_fire) begin
        read_pointer <= !read_pointer;
      end
      count <= count_next;
      in_ready <= accept && (count_next != 2'd2);
      out_valid <= (count_next != 2'd0);
    end
  end

  // The free entry follows the input while there is room, so in_valid never reaches the data enables
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entries <= '0;
    end else if (in_ready) begin
      entries[write_pointer] <= in_data;
    end
  end

  assign out_data = entries[read_pointer];

endmodule
