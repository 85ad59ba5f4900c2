// Host interface of the DPU. Requests enter a two-entry queue and leave its
// head strictly in order: working memory accesses wait for their bank grant,
// instruction memory writes take one cycle. A read is started only when its
// response has a place in the two-entry response buffer, so read data is
// never lost while the host holds off host_rsp_ready.
module dpu_host_if
  import dpu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Host link
  input  logic                   host_req_valid,
  output logic                   host_req_ready,
  input  logic                   host_req_op,
  input  logic [HOST_ADDR_W-1:0] host_req_addr,
  input  logic [HOST_DATA_W-1:0] host_req_data,
  output logic                   host_rsp_valid,
  input  logic                   host_rsp_ready,
  output logic [HOST_DATA_W-1:0] host_rsp_data,

  // Working memory
  output logic                   host_wm_req,
  output logic                   host_wm_write,
  output logic [WMEM_WORD_W-1:0] host_wm_addr,
  output logic [HOST_DATA_W-1:0] host_wm_wdata,
  input  logic                   host_wm_grant,
  input  logic                   host_wm_rvalid,
  input  logic [HOST_DATA_W-1:0] host_wm_rdata,

  // Instruction memory
  output logic                   imem_wr_valid,
  output logic [IMEM_WORD_W-1:0] imem_wr_addr,
  output logic [HOST_DATA_W-1:0] imem_wr_data,

  output logic                   host_busy
);

  // Request queue
  // Entries stay where they were written and a pointer selects the head, so
  // the late grant moves one bit instead of the data.
  logic [1:0]             queue_count;
  logic                   entry_write [2];
  logic [HOST_ADDR_W-1:0] entry_addr [2];
  logic [HOST_DATA_W-1:0] entry_data [2];
  logic                   queue_read;
  logic                   queue_write;
  logic                   req_ready;

  // What the head does this cycle
  logic                   wm_req;
  logic                   imem_write;
  logic                   zero_read;

  // Responses
  logic                   zero_pending;
  logic                   rsp_valid;
  logic [HOST_DATA_W-1:0] rsp_data;
  logic                   spare_valid;
  logic [HOST_DATA_W-1:0] spare_data;

  // Queue movement
  logic                   accept;
  logic                   head_done;
  logic [1:0]             count_after_pop;
  logic [1:0]             queue_count_next;

  assign accept = host_req_valid & req_ready;
  assign head_done = (wm_req & host_wm_grant) | imem_write | zero_read;
  assign count_after_pop = queue_count - {1'b0, head_done};
  assign queue_count_next = count_after_pop + {1'b0, accept};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_read <= 1'b0;
      queue_write <= 1'b0;
      for (int e = 0; e < 2; e++) begin
        entry_write[e] <= 1'b0;
        entry_addr[e] <= '0;
        entry_data[e] <= '0;
      end
    end else begin
      queue_count <= queue_count_next;
      if (head_done) begin
        queue_read <= ~queue_read;
      end
      if (accept) begin
        entry_write[queue_write] <= host_req_op;
        entry_addr[queue_write] <= host_req_addr;
        entry_data[queue_write] <= host_req_data;
        queue_write <= ~queue_write;
      end
    end
  end

  // Next head
  logic                   head_write;
  logic [HOST_ADDR_W-1:0] head_addr;
  logic [HOST_DATA_W-1:0] head_data;
  logic                   next_write;
  logic                   next_imem;

  assign head_write = entry_write[queue_read];
  assign head_addr = entry_addr[queue_read];
  assign head_data = entry_data[queue_read];

  always_comb begin
    if (count_after_pop == 2'd0) begin
      next_write = host_req_op;
      next_imem = host_req_addr[HOST_ADDR_W-1];
    end else if (head_done) begin
      next_write = entry_write[~queue_read];
      next_imem = entry_addr[~queue_read][HOST_ADDR_W-1];
    end else begin
      next_write = head_write;
      next_imem = head_addr[HOST_ADDR_W-1];
    end
  end

  // Response room
  // Responses held, reads in flight and reads asked for never exceed the
  // two places of the response buffer.
  logic                   push;
  logic                   rsp_pop;
  logic [1:0]             rsp_count;
  logic [1:0]             rsp_after_pop;
  logic [1:0]             rsp_count_next;
  logic                   read_leaving;
  logic                   room;

  assign push = host_wm_rvalid | zero_pending;
  assign rsp_pop = rsp_valid & host_rsp_ready;
  assign rsp_count = {1'b0, rsp_valid} + {1'b0, spare_valid};
  assign rsp_after_pop = rsp_count - {1'b0, rsp_pop};
  assign rsp_count_next = rsp_after_pop + {1'b0, push};
  assign read_leaving = head_done & ~head_write;
  assign room = ({1'b0, rsp_count_next} + {2'b00, read_leaving}) < 3'd2;

  // Head actions
  logic holding;
  logic fresh;

  assign holding = wm_req & ~host_wm_grant;
  assign fresh = (queue_count_next != 2'd0) & ~holding;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wm_req <= 1'b0;
      imem_write <= 1'b0;
      zero_read <= 1'b0;
      zero_pending <= 1'b0;
    end else begin
      wm_req <= holding | (fresh & ~next_imem & (next_write | room));
      imem_write <= fresh & next_imem & next_write;
      zero_read <= fresh & next_imem & ~next_write & room;
      zero_pending <= zero_read;
    end
  end

  // Response buffer
  logic [HOST_DATA_W-1:0] push_data;

  assign push_data = zero_pending ? '0 : host_wm_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_data <= '0;
      spare_valid <= 1'b0;
      spare_data <= '0;
    end else begin
      rsp_valid <= rsp_count_next != 2'd0;
      spare_valid <= rsp_count_next == 2'd2;
      if (rsp_pop && spare_valid) begin
        rsp_data <= spare_data;
      end
      if (push && rsp_after_pop == 2'd0) begin
        rsp_data <= push_data;
      end
      if (push && rsp_after_pop != 2'd0) begin
        spare_data <= push_data;
      end
    end
  end

  // Ready and busy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_ready <= 1'b0;
      host_busy <= 1'b0;
    end else begin
      req_ready <= queue_count_next != 2'd2;
      host_busy <= (queue_count_next != 2'd0) | (rsp_count_next != 2'd0) | read_leaving;
    end
  end

  // Outputs
  assign host_req_ready = req_ready;
  assign host_rsp_valid = rsp_valid;
  assign host_rsp_data = rsp_data;
  assign host_wm_req = wm_req;
  assign host_wm_write = head_write;
  assign host_wm_addr = head_addr[WMEM_WORD_W-1:0];
  assign host_wm_wdata = head_data;
  assign imem_wr_valid = imem_write;
  assign imem_wr_addr = head_addr[IMEM_WORD_W-1:0];
  assign imem_wr_data = head_data;

endmodule
