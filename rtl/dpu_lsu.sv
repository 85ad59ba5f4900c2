// Memory access (MA), load return (MD) and the register for WB.
// In MA the registered request meets the bank arbitration, and the next PC, a stop with its cause
// and a DMA sleep are written to the dispatcher at the end of the cycle. A request that loses is
// replayed, so the dispatcher keeps the thread's PC and nothing is written, and a loss to the host
// marks the thread. In MD the word from the bank mux is narrowed and sign extended for WB.
module dpu_lsu
  import dpu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // MA stage, registered in execute
  input  logic ma_valid,
  input  logic [TID_W-1:0] ma_thread,
  input  logic ma_marked,
  input  logic [PC_W-1:2] ma_pc,
  input  logic [PC_W-1:2] ma_next_pc,
  input  logic ma_fault,
  input  logic ma_stop,
  input  cause_t ma_cause,
  input  logic ma_sleep,
  input  logic ma_mem_req,
  input  logic ma_mem_write,
  input  logic [WMEM_BANKS-1:0] ma_mem_bank,
  input  logic [WMEM_ROW_W-1:0] ma_mem_row,
  input  logic [1:0] ma_mem_lane,
  input  logic [1:0] ma_mem_offset,
  input  logic [1:0] ma_mem_size,
  input  logic ma_mem_unsigned,
  input  logic [31:0] ma_store_data,
  input  logic [3:0] ma_store_mask,
  input  logic ma_rd_write,
  input  logic [3:0] ma_rd,
  input  logic [31:0] ma_result,

  // working memory core port
  output logic core_req,
  output logic core_write,
  output logic [WMEM_BANKS-1:0] core_bank,
  output logic [WMEM_ROW_W-1:0] core_row,
  output logic [1:0] core_lane,
  output logic [31:0] core_wdata,
  output logic [3:0] core_wmask,
  output logic core_marked,
  input  logic core_grant,
  input  logic core_lost_to_host,
  input  logic [31:0] core_rdata,

  // dispatcher write-back
  output logic [TID_W-1:0] update_thread,
  output logic update_write_pc,
  output logic [PC_W-1:2] update_pc,
  output logic update_stop,
  output cause_t update_cause,
  output logic update_sleep,
  output logic update_mark,
  output logic update_unmark,

  // counter pulses
  output logic retired,
  output logic replayed,

  // WB
  output logic wb_valid,
  output logic [TID_W-1:0] wb_thread,
  output logic [3:0] wb_rd,
  output logic [31:0] wb_value
);

  logic replay;
  logic md_write;
  logic md_load;
  logic [TID_W-1:0] md_thread;
  logic [3:0] md_rd;
  logic [31:0] md_result;
  logic [1:0] md_offset;
  logic [1:0] md_size;
  logic md_unsigned;
  logic [15:0] load_half;
  logic [7:0] load_byte;
  logic [31:0] load_value;

  // MA request and outcome
  assign core_req = ma_mem_req;
  assign core_write = ma_mem_write;
  assign core_bank = ma_mem_bank;
  assign core_row = ma_mem_row;
  assign core_lane = ma_mem_lane;
  assign core_wdata = ma_store_data;
  assign core_wmask = ma_store_mask;
  assign core_marked = ma_marked;

  assign replay = ma_mem_req && !core_grant;

  assign update_thread = ma_thread;
  assign update_write_pc = ma_valid && !replay;
  assign update_pc = ma_fault ? ma_pc : ma_next_pc;
  assign update_stop = ma_stop;
  assign update_cause = ma_cause;
  assign update_sleep = ma_sleep;
  assign update_mark = replay && core_lost_to_host;
  assign update_unmark = ma_mem_req && core_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retired <= 1'b0;
      replayed <= 1'b0;
      md_write <= 1'b0;
      md_load <= 1'b0;
      md_thread <= '0;
      md_rd <= '0;
      md_result <= '0;
      md_offset <= '0;
      md_size <= '0;
      md_unsigned <= 1'b0;
    end else begin
      retired <= ma_valid && !replay && !ma_fault;
      replayed <= replay;
      md_write <= ma_rd_write && !replay;
      md_load <= ma_mem_req && !ma_mem_write;
      md_thread <= ma_thread;
      md_rd <= ma_rd;
      md_result <= ma_result;
      md_offset <= ma_mem_offset;
      md_size <= ma_mem_size;
      md_unsigned <= ma_mem_unsigned;
    end
  end

  // MD byte and halfword select
  assign load_half = md_offset[1] ? core_rdata[31:16] : core_rdata[15:0];
  assign load_byte = md_offset[0] ? load_half[15:8] : load_half[7:0];

  always_comb begin
    case (md_size)
      2'b00: load_value = {{24{!md_unsigned && load_byte[7]}}, load_byte};
      2'b01: load_value = {{16{!md_unsigned && load_half[15]}}, load_half};
      default: load_value = core_rdata;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
      wb_thread <= '0;
      wb_rd <= '0;
      wb_value <= '0;
    end else begin
      wb_valid <= md_write;
      wb_thread <= md_thread;
      wb_rd <= md_rd;
      wb_value <= md_load ? load_value : md_result;
    end
  end

endmodule
