// West input stage of the host link.
// Requests are sorted as they are registered at the pins: good requests go east to column 0, writes without
// a target are dropped, and reads that do not name exactly one DPU and a working memory word are answered
// here with an error. Every read leaves an entry in the order FIFO (answered here or by the east), so
// responses are sent to the pins in request order together with the DPU that was named.
module cluster_host_west (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hold_off,

  // Host link pins
  input  logic         host_req_valid,
  output logic         host_req_ready,
  input  logic [7:0]   host_req_dpu,
  input  logic         host_req_op,
  input  logic [11:0]  host_req_addr,
  input  logic [127:0] host_req_data,
  output logic         host_rsp_valid,
  input  logic         host_rsp_ready,
  output logic [127:0] host_rsp_data,
  output logic [2:0]   host_rsp_dpu,
  output logic         host_rsp_error,

  // Requests to column 0
  output logic         east_req_valid,
  input  logic         east_req_ready,
  output logic [7:0]   east_req_dpu,
  output logic         east_req_op,
  output logic [11:0]  east_req_addr,
  output logic [127:0] east_req_data,

  // Responses from column 0
  input  logic         east_rsp_valid,
  output logic         east_rsp_ready,
  input  logic [127:0] east_rsp_data,

  output logic         empty
);

  localparam logic OP_READ = 1'b0;

  // Sort each request as it arrives, where the pins leave time to spare
  logic       pin_read;
  logic       pin_one_target;
  logic       pin_refused;
  logic       pin_dropped;
  logic [2:0] pin_index;

  assign pin_read = (host_req_op == OP_READ);
  assign pin_one_target = (host_req_dpu != 8'd0) && ((host_req_dpu & (host_req_dpu - 8'd1)) == 8'd0);
  assign pin_refused = pin_read && (!pin_one_target || host_req_addr[11]);
  assign pin_dropped = !pin_read && (host_req_dpu == 8'd0);

  always_comb begin
    pin_index = 3'd0;
    for (int d = 0; d < 8; d++) begin
      if (host_req_dpu[d]) begin
        pin_index = 3'(d);
      end
    end
  end

  // Input stage
  // The link to column 0 leaves from this stage's registers. host_req_ready is its empty flag gated by a
  // registered accept, which is low in reset and while BIST holds the link off.
  logic         accept;
  logic         head_valid;
  logic         head_ready;
  logic         input_ready;
  logic [153:0] head;
  logic         head_refused;
  logic         head_dropped;
  logic [2:0]   head_index;
  logic [7:0]   head_dpu;
  logic         head_op;
  logic [11:0]  head_addr;
  logic [127:0] head_data;
  logic         head_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept <= 1'b0;
    end else begin
      accept <= !hold_off;
    end
  end

  assign host_req_ready = accept && input_ready;

  cluster_pipe_stage #(
    .WIDTH(154)
  ) u_input (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(host_req_valid && accept),
    .in_ready(input_ready),
    .in_data({pin_refused, pin_dropped, pin_index, host_req_dpu, host_req_op, host_req_addr, host_req_data}),
    .out_valid(head_valid),
    .out_ready(head_ready),
    .out_data(head)
  );

  assign {head_refused, head_dropped, head_index, head_dpu, head_op, head_addr, head_data} = head;
  assign head_read = (head_op == OP_READ);

  logic       order_full;
  logic       order_empty;
  logic       order_push;
  logic [4:0] order_push_data;

  assign east_req_valid = head_valid && !head_refused && !head_dropped && !(head_read && order_full);
  assign east_req_dpu = head_dpu;
  assign east_req_op = head_op;
  assign east_req_addr = head_addr;
  assign east_req_data = head_data;

  assign head_ready = head_dropped
                   || (head_refused && !order_full)
                   || (east_req_valid && east_req_ready);

  // Order FIFO entry: answered here (twice, for the handshake and for the 132-bit multiplexer, and synthesis
  // must keep both copies), DPU named
  assign order_push = head_valid && head_read && !order_full && (head_refused || east_req_ready);
  assign order_push_data = head_refused ? 5'b11000 : {2'b00, head_index};

  logic       order_pop;
  logic [4:0] order_head;
  logic       order_local;
  logic       order_local_data;

  cluster_order_fifo #(
    .WIDTH(5),
    .DEPTH(16)
  ) u_order (
    .clk(clk),
    .rst_n(rst_n),
    .push(order_push),
    .push_data(order_push_data),
    .pop(order_pop),
    .head(order_head),
    .empty(order_empty),
    .full(order_full)
  );

  assign order_local = order_head[4];
  assign order_local_data = order_head[3];

  // Response stage to the pins, whose outputs come straight from flops
  logic         response_in_valid;
  logic         response_in_ready;
  logic [131:0] response_in_data;
  logic [131:0] response_out_data;

  assign response_in_valid = !order_empty && (order_local || east_rsp_valid);
  assign response_in_data = order_local_data ? {1'b1, 3'd0, 128'd0} : {1'b0, order_head[2:0], east_rsp_data};
  assign east_rsp_ready = !order_empty && !order_local && response_in_ready;
  assign order_pop = response_in_valid && response_in_ready;

  cluster_pipe_stage #(
    .WIDTH(132)
  ) u_response (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(response_in_valid),
    .in_ready(response_in_ready),
    .in_data(response_in_data),
    .out_valid(host_rsp_valid),
    .out_ready(host_rsp_ready),
    .out_data(response_out_data)
  );

  assign {host_rsp_error, host_rsp_dpu, host_rsp_data} = response_out_data;

  assign empty = !head_valid && order_empty && !host_rsp_valid;

endmodule
