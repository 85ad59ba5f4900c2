// Register ring master on ring_clk.
// It takes one access at a time from ring_req, sends it as a request message of two or six flits, and waits
// for the answer message to come back around the ring, which it returns on ring_rsp. The target's wake request
// is raised when the access is taken and dropped when its answer has arrived.
module cluster_ring_master (
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  // Access port
  input  logic        ring_req_valid,
  output logic        ring_req_ready,
  input  logic        ring_req_write,
  input  logic [2:0]  ring_req_dpu,
  input  logic [7:0]  ring_req_addr,
  input  logic [31:0] ring_req_data,
  output logic        ring_rsp_valid,
  input  logic        ring_rsp_ready,
  output logic [31:0] ring_rsp_data,
  output logic [1:0]  ring_rsp_status,

  // Ring links
  output logic        ring_out_valid,
  output logic        ring_out_last,
  output logic [7:0]  ring_out_data,
  input  logic        ring_in_valid,
  input  logic        ring_in_last,
  input  logic [7:0]  ring_in_data,

  // BIST hold-off from clk, ring state to clk and to the idle control
  input  logic        hold_off,
  output logic        busy,
  output logic [7:0]  wake
);

  localparam logic [1:0] STATUS_UNMAPPED = 2'd1;
  localparam logic [1:0] STATUS_OK = 2'd0;

  typedef enum logic [1:0] {
    IDLE,
    SEND,
    WAIT,
    ANSWER
  } state_t;

  state_t      state;
  logic        hold_sync;
  logic        request_write;
  logic [2:0]  request_dpu;
  logic [7:0]  request_addr;
  logic [31:0] request_data;
  logic [2:0]  send_index;
  logic [2:0]  send_last;
  logic [7:0]  send_flit;
  logic        request_fire;
  logic        response_fire;

  sync_bit #(
    .RESET_VALUE(1'b0)
  ) u_hold_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(hold_off),
    .q(hold_sync)
  );

  assign request_fire = ring_req_valid && ring_req_ready;
  assign response_fire = ring_rsp_valid && ring_rsp_ready;

  // Request message
  assign send_last = request_write ? 3'd5 : 3'd1;

  always_comb begin
    case (send_index)
      3'd0: send_flit = {3'b000, request_write, 1'b0, request_dpu};
      3'd1: send_flit = request_addr;
      3'd2: send_flit = request_data[7:0];
      3'd3: send_flit = request_data[15:8];
      3'd4: send_flit = request_data[23:16];
      default: send_flit = request_data[31:24];
    endcase
  end

  // Answer message
  logic        receive_first;
  logic [2:0]  receive_index;
  logic        answer_flag;
  logic [1:0]  answer_status;
  logic [31:0] answer_data;
  logic        answer_done;

  assign receive_first = (receive_index == 3'd0);
  assign answer_done = ring_in_valid && ring_in_last && (state == WAIT);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      receive_index <= 3'd0;
      answer_flag <= 1'b0;
      answer_status <= STATUS_OK;
      answer_data <= '0;
    end else if (ring_in_valid) begin
      if (receive_first) begin
        answer_flag <= ring_in_data[7];
        answer_status <= ring_in_data[1:0];
        answer_data <= '0;
      end else begin
        case (receive_index)
          3'd1: answer_data[7:0] <= ring_in_data;
          3'd2: answer_data[15:8] <= ring_in_data;
          3'd3: answer_data[23:16] <= ring_in_data;
          3'd4: answer_data[31:24] <= ring_in_data;
          default: ;
        endcase
      end
      if (ring_in_last) begin
        receive_index <= 3'd0;
      end else if (receive_index != 3'd7) begin
        receive_index <= receive_index + 1'b1;
      end
    end
  end

  // Answer as seen at the port, including a one-flit answer that ends in this cycle
  logic        final_flag;
  logic [1:0]  final_status;
  logic [31:0] final_data;

  always_comb begin
    final_flag = answer_flag;
    final_status = answer_status;
    final_data = answer_data;
    if (receive_first) begin
      final_flag = ring_in_data[7];
      final_status = ring_in_data[1:0];
      final_data = '0;
    end else begin
      case (receive_index)
        3'd1: final_data[7:0] = ring_in_data;
        3'd2: final_data[15:8] = ring_in_data;
        3'd3: final_data[23:16] = ring_in_data;
        3'd4: final_data[31:24] = ring_in_data;
        default: ;
      endcase
    end
  end

  // Access sequence
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      state <= IDLE;
      ring_req_ready <= 1'b0;
      busy <= 1'b0;
      wake <= '0;
      request_write <= 1'b0;
      request_dpu <= '0;
      request_addr <= '0;
      request_data <= '0;
      send_index <= 3'd0;
      ring_out_valid <= 1'b0;
      ring_out_last <= 1'b0;
      ring_out_data <= '0;
      ring_rsp_valid <= 1'b0;
      ring_rsp_data <= '0;
      ring_rsp_status <= STATUS_OK;
    end else begin
      ring_out_valid <= 1'b0;
      ring_out_last <= 1'b0;
      case (state)
        IDLE: begin
          ring_req_ready <= !hold_sync && !request_fire;
          if (request_fire) begin
            state <= SEND;
            busy <= 1'b1;
            wake <= 8'(1) << ring_req_dpu;
            request_write <= ring_req_write;
            request_dpu <= ring_req_dpu;
            request_addr <= ring_req_addr;
            request_data <= ring_req_data;
            send_index <= 3'd0;
          end
        end

        SEND: begin
          ring_out_valid <= 1'b1;
          ring_out_data <= send_flit;
          ring_out_last <= (send_index == send_last);
          send_index <= send_index + 1'b1;
          if (send_index == send_last) begin
            state <= WAIT;
          end
        end

        // A request that comes back unanswered is returned as UNMAPPED
        WAIT: begin
          if (answer_done) begin
            state <= ANSWER;
            wake <= '0;
            ring_rsp_valid <= 1'b1;
            if (!final_flag) begin
              ring_rsp_status <= STATUS_UNMAPPED;
              ring_rsp_data <= '0;
            end else if (request_write || (final_status != STATUS_OK)) begin
              ring_rsp_status <= final_status;
              ring_rsp_data <= '0;
            end else begin
              ring_rsp_status <= final_status;
              ring_rsp_data <= final_data;
            end
          end
        end

        default: begin
          if (response_fire) begin
            state <= IDLE;
            busy <= 1'b0;
            ring_rsp_valid <= 1'b0;
            ring_req_ready <= !hold_sync;
          end
        end
      endcase
    end
  end

endmodule
