// Channel stage of one partition column: DPU COLUMN to the north and DPU COLUMN + 4 to the south.
// A request is held in this stage until every target here (north, south, or the next stage east) has taken
// it, and each read that leaves is noted in the order FIFO, whose head picks the source of the next response.
// Both directions are single-entry stages with their enables and selects copied per 16-bit slice, so that
// each bit's logic can sit under its partition pins. The column also holds the reset distribution, the root
// clock gates and idle control of its two DPUs, and the BIST command delay.
module cluster_host_column #(
  parameter int COLUMN = 0,
  parameter int COLUMNS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  output logic         dpu_rst_n,
  input  logic         scan_en,

  // Requests from the west
  input  logic         west_req_valid,
  output logic         west_req_ready,
  input  logic [7:0]   west_req_dpu,
  input  logic         west_req_op,
  input  logic [11:0]  west_req_addr,
  input  logic [127:0] west_req_data,

  // Requests to the east
  output logic         east_req_valid,
  input  logic         east_req_ready,
  output logic [7:0]   east_req_dpu,
  output logic         east_req_op,
  output logic [11:0]  east_req_addr,
  output logic [127:0] east_req_data,

  // Responses to the west
  output logic         west_rsp_valid,
  input  logic         west_rsp_ready,
  output logic [127:0] west_rsp_data,

  // Responses from the east
  input  logic         east_rsp_valid,
  output logic         east_rsp_ready,
  input  logic [127:0] east_rsp_data,

  // Request payload shared by both DPUs
  output logic         dpu_req_op,
  output logic [11:0]  dpu_req_addr,
  output logic [127:0] dpu_req_data,

  // North DPU
  output logic         north_clk,
  output logic         north_req_valid,
  input  logic         north_req_ready,
  input  logic         north_rsp_valid,
  output logic         north_rsp_ready,
  input  logic [127:0] north_rsp_data,
  input  logic         north_idle,
  input  logic         north_ring_wake,

  // South DPU
  output logic         south_clk,
  output logic         south_req_valid,
  input  logic         south_req_ready,
  input  logic         south_rsp_valid,
  output logic         south_rsp_ready,
  input  logic [127:0] south_rsp_data,
  input  logic         south_idle,
  input  logic         south_ring_wake,

  // BIST commands along the channel and to both collars
  input  logic [13:0]  bist_west,
  output logic [13:0]  bist_east,
  output logic         bist_active,
  output logic         bist_cmd_valid,
  output logic         bist_cmd_write,
  output logic [7:0]   bist_cmd_addr,
  output logic         bist_cmd_data,
  output logic         bist_cmd_shift,
  output logic         bist_cmd_clear,

  // Quiet: DPUs idle and channel empty from here to the east end
  input  logic         east_quiet,
  output logic         west_quiet
);

  localparam int NORTH = COLUMN;
  localparam int SOUTH = COLUMN + COLUMNS;
  localparam int LOCAL_DELAY = COLUMNS - 1 - COLUMN;
  localparam logic OP_READ = 1'b0;
  localparam int SLICE_WIDTH = 16;
  localparam int RESPONSE_SLICES = 128 / SLICE_WIDTH;

  // Read sources in the order FIFO, one-hot
  localparam logic [2:0] FROM_NORTH = 3'b001;
  localparam logic [2:0] FROM_SOUTH = 3'b010;
  localparam logic [2:0] FROM_EAST = 3'b100;

  function automatic logic [7:0] east_targets(int column);
    logic [7:0] mask;
    mask = '0;
    for (int c = column + 1; c < COLUMNS; c++) begin
      mask[c] = 1'b1;
      mask[c + COLUMNS] = 1'b1;
    end
    return mask;
  endfunction

  localparam logic [7:0] EAST_TARGETS = east_targets(COLUMN);

  // Reset distribution
  // rst_n arrives from the synchronizer in the west strip. The column registers it twice, once for its two
  // partitions and once for its own logic, so that no reset path runs along the channel inside a cycle.
  // Scan mode takes the reset straight through.
  logic partition_stage_n;
  logic reset_stage_n;
  logic local_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partition_stage_n <= 1'b0;
      reset_stage_n <= 1'b0;
    end else begin
      partition_stage_n <= 1'b1;
      reset_stage_n <= 1'b1;
    end
  end

  assign dpu_rst_n = scan_mode ? rst_n : partition_stage_n;
  assign local_rst_n = scan_mode ? rst_n : reset_stage_n;

  // BIST command delay
  // Commands go east through one register per column. Each column delays its own copy by the stages still
  // to come further east, so that every collar receives a command COLUMNS cycles after the sequencer.
  // Only bist_active, valid, shift and clear are reset; write, address and data follow valid.
  logic [LOCAL_DELAY:0][3:0] bist_control;
  logic [LOCAL_DELAY:0][9:0] bist_payload;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      bist_control <= '0;
    end else begin
      bist_control[0] <= {bist_west[13:12], bist_west[1:0]};
      for (int i = 1; i <= LOCAL_DELAY; i++) begin
        bist_control[i] <= bist_control[i - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    bist_payload[0] <= bist_west[11:2];
    for (int i = 1; i <= LOCAL_DELAY; i++) begin
      bist_payload[i] <= bist_payload[i - 1];
    end
  end

  assign bist_east = {bist_control[0][3:2], bist_payload[0], bist_control[0][1:0]};
  assign {bist_active, bist_cmd_valid} = bist_control[LOCAL_DELAY][3:2];
  assign {bist_cmd_shift, bist_cmd_clear} = bist_control[LOCAL_DELAY][1:0];
  assign {bist_cmd_write, bist_cmd_addr, bist_cmd_data} = bist_payload[LOCAL_DELAY];

  // Channel clock gate
  logic channel_clk;
  logic channel_busy;
  logic channel_enable;

  assign channel_enable = channel_busy || west_req_valid || !local_rst_n || bist_active;

  clock_gate u_channel_gate (
    .clk(clk),
    .enable(channel_enable),
    .test_enable(scan_en),
    .gclk(channel_clk)
  );

  // Request stage
  logic         request_valid;
  logic         request_ready;
  logic [148:0] request;
  logic [7:0]   request_dpu;
  logic         request_op;

  cluster_pipe_stage #(
    .WIDTH(149),
    .SLICE_WIDTH(SLICE_WIDTH)
  ) u_request (
    .clk(channel_clk),
    .rst_n(local_rst_n),
    .in_valid(west_req_valid),
    .in_ready(west_req_ready),
    .in_data({west_req_dpu, west_req_op, west_req_addr, west_req_data}),
    .out_valid(request_valid),
    .out_ready(request_ready),
    .out_data(request)
  );

  assign {request_dpu, request_op, dpu_req_addr, dpu_req_data} = request;
  assign dpu_req_op = request_op;
  assign east_req_dpu = request_dpu;
  assign east_req_op = request_op;
  assign east_req_addr = dpu_req_addr;
  assign east_req_data = dpu_req_data;

  // Targets and the ones that have taken the request
  logic need_north;
  logic need_south;
  logic need_east;
  logic north_taken;
  logic south_taken;
  logic east_taken;
  logic north_fire;
  logic south_fire;
  logic east_fire;
  logic send_allowed;
  logic order_full;
  logic order_empty;

  assign need_north = request_dpu[NORTH];
  assign need_south = request_dpu[SOUTH];
  assign need_east = |(request_dpu & EAST_TARGETS);

  // A read may only leave while the order FIFO has room for its source
  assign send_allowed = (request_op != OP_READ) || !order_full;

  assign north_req_valid = request_valid && need_north && !north_taken && send_allowed;
  assign south_req_valid = request_valid && need_south && !south_taken && send_allowed;
  assign east_req_valid = request_valid && need_east && !east_taken && send_allowed;

  assign north_fire = north_req_valid && north_req_ready;
  assign south_fire = south_req_valid && south_req_ready;
  assign east_fire = east_req_valid && east_req_ready;

  assign request_ready = (!need_north || north_taken || north_fire)
                      && (!need_south || south_taken || south_fire)
                      && (!need_east || east_taken || east_fire);

  always_ff @(posedge channel_clk) begin
    if (!local_rst_n) begin
      north_taken <= 1'b0;
      south_taken <= 1'b0;
      east_taken <= 1'b0;
    end else if (request_valid && request_ready) begin
      north_taken <= 1'b0;
      south_taken <= 1'b0;
      east_taken <= 1'b0;
    end else begin
      north_taken <= north_taken || north_fire;
      south_taken <= south_taken || south_fire;
      east_taken <= east_taken || east_fire;
    end
  end

  // Order FIFO
  logic       order_push;
  logic [2:0] order_push_source;
  logic       order_pop;
  logic [2:0] head_source;

  assign order_push = (request_op == OP_READ) && (north_fire || south_fire || east_fire);

  always_comb begin
    if (north_fire) begin
      order_push_source = FROM_NORTH;
    end else if (south_fire) begin
      order_push_source = FROM_SOUTH;
    end else begin
      order_push_source = FROM_EAST;
    end
  end

  cluster_order_fifo #(
    .WIDTH(3),
    .DEPTH(8)
  ) u_order (
    .clk(channel_clk),
    .rst_n(local_rst_n),
    .push(order_push),
    .push_data(order_push_source),
    .pop(order_pop),
    .head(head_source),
    .empty(order_empty),
    .full(order_full)
  );

  // Response merge in request order
  // The multiplexer takes its selects from copies of the FIFO head, one per slice and one cycle behind the
  // head. A new head is armed for a cycle before its source may hand over, which costs no throughput because
  // the stage takes a transfer every two cycles at most.
  logic                             armed;
  logic [RESPONSE_SLICES-1:0][2:0]  select;
  logic                             response_in_valid;
  logic                             response_in_ready;
  logic [127:0]                     response_in_data;

  always_ff @(posedge channel_clk) begin
    if (!local_rst_n) begin
      armed <= 1'b0;
    end else begin
      armed <= !order_empty && !order_pop;
    end
  end

  always_ff @(posedge channel_clk) begin
    select <= {RESPONSE_SLICES{head_source}};
  end

  for (genvar s = 0; s < RESPONSE_SLICES; s++) begin : g_response_slice
    localparam int LOW = s * SLICE_WIDTH;

    assign response_in_data[LOW +: SLICE_WIDTH] = ({SLICE_WIDTH{select[s][0]}} & north_rsp_data[LOW +: SLICE_WIDTH])
                                                | ({SLICE_WIDTH{select[s][1]}} & south_rsp_data[LOW +: SLICE_WIDTH])
                                                | ({SLICE_WIDTH{select[s][2]}} & east_rsp_data[LOW +: SLICE_WIDTH]);
  end

  assign response_in_valid = armed && |(head_source & {east_rsp_valid, south_rsp_valid, north_rsp_valid});
  assign north_rsp_ready = armed && head_source[0] && response_in_ready;
  assign south_rsp_ready = armed && head_source[1] && response_in_ready;
  assign east_rsp_ready = armed && head_source[2] && response_in_ready;
  assign order_pop = response_in_valid && response_in_ready;

  cluster_pipe_stage #(
    .WIDTH(128),
    .SLICE_WIDTH(SLICE_WIDTH)
  ) u_response (
    .clk(channel_clk),
    .rst_n(local_rst_n),
    .in_valid(response_in_valid),
    .in_ready(response_in_ready),
    .in_data(response_in_data),
    .out_valid(west_rsp_valid),
    .out_ready(west_rsp_ready),
    .out_data(west_rsp_data)
  );

  assign channel_busy = request_valid || !order_empty || west_rsp_valid;

  // Root clock gates
  logic north_pending;
  logic south_pending;
  logic north_enable;
  logic south_enable;

  // A request that names a DPU opens its gate while it is still one stage away
  assign north_pending = (west_req_valid && west_req_dpu[NORTH])
                      || (request_valid && need_north && !north_taken);
  assign south_pending = (west_req_valid && west_req_dpu[SOUTH])
                      || (request_valid && need_south && !south_taken);

  cluster_idle_ctrl u_north_idle (
    .clk(clk),
    .rst_n(local_rst_n),
    .scan_mode(scan_mode),
    .idle(north_idle),
    .host_pending(north_pending),
    .ring_wake(north_ring_wake),
    .bist_active(bist_active),
    .clock_enable(north_enable)
  );

  cluster_idle_ctrl u_south_idle (
    .clk(clk),
    .rst_n(local_rst_n),
    .scan_mode(scan_mode),
    .idle(south_idle),
    .host_pending(south_pending),
    .ring_wake(south_ring_wake),
    .bist_active(bist_active),
    .clock_enable(south_enable)
  );

  clock_gate u_north_gate (
    .clk(clk),
    .enable(north_enable),
    .test_enable(scan_en),
    .gclk(north_clk)
  );

  clock_gate u_south_gate (
    .clk(clk),
    .enable(south_enable),
    .test_enable(scan_en),
    .gclk(south_clk)
  );

  // Quiet chain
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      west_quiet <= 1'b0;
    end else begin
      west_quiet <= east_quiet && north_idle && south_idle && !channel_busy && !west_req_valid;
    end
  end

endmodule
