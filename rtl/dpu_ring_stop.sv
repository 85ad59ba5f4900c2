// Register ring stop of the DPU. On ring_clk it forwards every flit through
// one register, takes in a request addressed to this DPU and later sends the
// answer in its place. The access itself crosses into clk through a
// four-phase request and acknowledge handshake, with the request and answer
// fields held stable while they are sampled on the other side.
// When the clk side is in reset, or a reset of rst_n comes during the access,
// the answer carries status RESET and the request is withdrawn.
module dpu_ring_stop
  import dpu_pkg::*;
(
  // Ring side
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,
  input  logic                  ring_in_valid,
  input  logic                  ring_in_last,
  input  logic [RING_W-1:0]     ring_in_data,
  output logic                  ring_out_valid,
  output logic                  ring_out_last,
  output logic [RING_W-1:0]     ring_out_data,
  input  logic [2:0]            dpu_id,

  // Register side
  input  logic                  clk,
  input  logic                  rst_n,
  output logic                  csr_req_valid,
  output logic                  csr_req_write,
  output logic [CSR_ADDR_W-1:0] csr_req_addr,
  output logic [31:0]           csr_req_wdata,
  input  logic                  csr_rsp_valid,
  input  logic [31:0]           csr_rsp_rdata,
  input  logic                  csr_rsp_unmapped,
  output logic                  ring_busy
);

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_UNMAPPED = 2'd1;
  localparam logic [1:0] STATUS_RESET = 2'd2;

  typedef enum logic [2:0] {
    RING_IDLE,
    RING_COLLECT,
    RING_START,
    RING_WAIT_ACK,
    RING_CHECK,
    RING_ANSWER
  } ring_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_WAIT,
    CORE_ACK
  } core_state_t;

  // Crossing signals
  logic                  req;
  logic                  req_write;
  logic [CSR_ADDR_W-1:0] req_addr;
  logic [31:0]           req_wdata;
  logic                  ack;
  logic [31:0]           rsp_rdata;
  logic                  rsp_unmapped;
  logic                  ack_seen;
  logic                  core_running;
  logic                  req_seen;

  // Synchronizers
  sync_bit u_sync_ack (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (ack),
    .q     (ack_seen)
  );

  sync_bit u_sync_reset (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (rst_n),
    .q     (core_running)
  );

  sync_bit u_sync_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_seen)
  );

  // Ring side: message framing
  ring_state_t ring_state;
  logic        message_start;
  logic        consuming;
  logic        for_us;
  logic        take;
  logic        forward;

  assign for_us = ring_in_valid & message_start & (ring_state == RING_IDLE) &
                  (ring_in_data == {3'b000, ring_in_data[4], 1'b0, dpu_id});
  assign take = for_us | (ring_in_valid & consuming);
  assign forward = ring_in_valid & ~take;

  // Ring side: request, handshake and answer
  logic [2:0]  flit_index;
  logic [1:0]  check_count;
  logic [1:0]  status;
  logic [31:0] answer_data;
  logic [2:0]  answer_index;
  logic [7:0]  answer_flit;

  always_comb begin
    case (answer_index)
      3'd0: answer_flit = {1'b1, 5'b00000, status};
      3'd1: answer_flit = answer_data[7:0];
      3'd2: answer_flit = answer_data[15:8];
      3'd3: answer_flit = answer_data[23:16];
      default: answer_flit = answer_data[31:24];
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_state <= RING_IDLE;
      message_start <= 1'b1;
      consuming <= 1'b0;
      flit_index <= '0;
      req <= 1'b0;
      req_write <= 1'b0;
      req_addr <= '0;
      req_wdata <= '0;
      check_count <= '0;
      status <= STATUS_OK;
      answer_data <= '0;
      answer_index <= '0;
    end else begin
      if (ring_in_valid) begin
        message_start <= ring_in_last;
      end

      case (ring_state)
        RING_IDLE: begin
          if (for_us) begin
            req_write <= ring_in_data[4];
            req_addr <= '0;
            req_wdata <= '0;
            flit_index <= 3'd1;
            consuming <= ~ring_in_last;
            ring_state <= ring_in_last ? RING_START : RING_COLLECT;
          end
        end

        RING_COLLECT: begin
          if (ring_in_valid) begin
            case (flit_index)
              3'd1: req_addr <= ring_in_data;
              3'd2: req_wdata[7:0] <= ring_in_data;
              3'd3: req_wdata[15:8] <= ring_in_data;
              3'd4: req_wdata[23:16] <= ring_in_data;
              3'd5: req_wdata[31:24] <= ring_in_data;
              default: ;
            endcase
            flit_index <= flit_index + 1'b1;
            if (ring_in_last) begin
              consuming <= 1'b0;
              ring_state <= RING_START;
            end
          end
        end

        // A new request waits until the last acknowledge has dropped
        RING_START: begin
          if (!core_running) begin
            status <= STATUS_RESET;
            answer_data <= '0;
            ring_state <= RING_ANSWER;
          end else if (!ack_seen) begin
            req <= 1'b1;
            ring_state <= RING_WAIT_ACK;
          end
        end

        RING_WAIT_ACK: begin
          if (!core_running) begin
            req <= 1'b0;
            status <= STATUS_RESET;
            answer_data <= '0;
            ring_state <= RING_ANSWER;
          end else if (ack_seen) begin
            req <= 1'b0;
            status <= rsp_unmapped ? STATUS_UNMAPPED : STATUS_OK;
            answer_data <= (req_write | rsp_unmapped) ? '0 : rsp_rdata;
            check_count <= '0;
            ring_state <= RING_CHECK;
          end
        end

        // A reset of rst_n clears the answer registers on the clk side while
        // ack_seen may still show the old acknowledge. We keep watching the
        // synchronized reset for three cycles after taking the answer, which
        // covers the synchronizer, and send RESET if it fell.
        RING_CHECK: begin
          if (!core_running) begin
            status <= STATUS_RESET;
            answer_data <= '0;
            ring_state <= RING_ANSWER;
          end else if (check_count == 2'd2) begin
            ring_state <= RING_ANSWER;
          end else begin
            check_count <= check_count + 1'b1;
          end
        end

        RING_ANSWER: begin
          if (!forward && answer_index == 3'd4) begin
            answer_index <= '0;
            ring_state <= RING_IDLE;
          end else if (!forward) begin
            answer_index <= answer_index + 1'b1;
          end
        end

        default: ring_state <= RING_IDLE;
      endcase
    end
  end

  // Ring side: output stage
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_last <= 1'b0;
      ring_out_data <= '0;
    end else if (forward) begin
      ring_out_valid <= 1'b1;
      ring_out_last <= ring_in_last;
      ring_out_data <= ring_in_data;
    end else if (ring_state == RING_ANSWER) begin
      ring_out_valid <= 1'b1;
      ring_out_last <= answer_index == 3'd4;
      ring_out_data <= answer_flit;
    end else begin
      ring_out_valid <= 1'b0;
      ring_out_last <= 1'b0;
    end
  end

  // Clk side
  // The request fields are sampled in the first cycle that req_seen is high,
  // a few clk cycles after req rose. They were written at least one ring_clk
  // cycle before req, and a ring_rst_n that clears them acts on a later
  // ring_clk edge, so the sample is always whole.
  core_state_t core_state;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_state <= CORE_IDLE;
      csr_req_valid <= 1'b0;
      csr_req_write <= 1'b0;
      csr_req_addr <= '0;
      csr_req_wdata <= '0;
      ack <= 1'b0;
      rsp_rdata <= '0;
      rsp_unmapped <= 1'b0;
      ring_busy <= 1'b0;
    end else begin
      csr_req_valid <= 1'b0;
      case (core_state)
        CORE_IDLE: begin
          if (req_seen) begin
            csr_req_valid <= 1'b1;
            csr_req_write <= req_write;
            csr_req_addr <= req_addr;
            csr_req_wdata <= req_wdata;
            ring_busy <= 1'b1;
            core_state <= CORE_WAIT;
          end
        end

        CORE_WAIT: begin
          if (csr_rsp_valid) begin
            rsp_rdata <= csr_rsp_rdata;
            rsp_unmapped <= csr_rsp_unmapped;
            ack <= 1'b1;
            core_state <= CORE_ACK;
          end
        end

        CORE_ACK: begin
          if (!req_seen) begin
            ack <= 1'b0;
            ring_busy <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end

        default: core_state <= CORE_IDLE;
      endcase
    end
  end

endmodule
