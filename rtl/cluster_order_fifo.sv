// Small FIFO of read sources with a registered head and registered flags
module cluster_order_fifo #(
  parameter int WIDTH = 2,
  parameter int DEPTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,

  output logic [WIDTH-1:0] head,
  output logic             empty,
  output logic             full
);

  localparam int POINTER_W = $clog2(DEPTH);
  localparam int COUNT_W = POINTER_W + 1;

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [POINTER_W-1:0]        write_pointer;
  logic [POINTER_W-1:0]        read_pointer;
  logic [POINTER_W-1:0]        read_pointer_next;
  logic [COUNT_W-1:0]          count;
  logic [COUNT_W-1:0]          count_next;
  logic                        empty_next;
  logic                        full_next;
  logic                        push_fire;
  logic                        pop_fire;
  logic [WIDTH-1:0]            second;
  logic [COUNT_W-1:0]          count_up;
  logic [COUNT_W-1:0]          count_down;
  logic                        full_if_up;
  logic                        empty_if_down;

  assign push_fire = push && !full;
  assign pop_fire = pop && !empty;
  assign read_pointer_next = read_pointer + 1'b1;

  // The entry behind the head, or the one being pushed if there is none yet
  assign second = (count == COUNT_W'(1)) ? push_data : entries[read_pointer_next];

  // Both neighbours of the count and the flags they give are ready before push and pop arrive
  assign count_up = count + 1'b1;
  assign count_down = count - 1'b1;
  assign full_if_up = (count == COUNT_W'(DEPTH - 1));
  assign empty_if_down = (count == COUNT_W'(1));

  always_comb begin
    count_next = count;
    empty_next = empty;
    full_next = full;
    if (push_fire && !pop_fire) begin
      count_next = count_up;
      empty_next = 1'b0;
      full_next = full_if_up;
    end else if (pop_fire && !push_fire) begin
      count_next = count_down;
      empty_next = empty_if_down;
      full_next = 1'b0;
    end
  end

  // Pointers, flags and head
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      empty <= 1'b1;
      full <= 1'b0;
      head <= '0;
    end else begin
      if (push_fire) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop_fire) begin
        read_pointer <= read_pointer_next;
      end
      count <= count_next;
      empty <= empty_next;
      full <= full_next;
      if (pop_fire) begin
        head <= second;
      end else if (empty && push_fire) begin
        head <= push_data;
      end
    end
  end

  // Storage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entries <= '0;
    end else if (push_fire) begin
      entries[write_pointer] <= push_data;
    end
  end

endmodule
