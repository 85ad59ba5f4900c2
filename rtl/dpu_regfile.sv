// Register file: two 128x64 macros, one per read port, with the RR stage's operand registers.
// A macro word holds a thread's register pair at {thread, reg[3:1]}, and reg[0] picks the half.
// WB writes both macros with the same word and a mask over the half, so they always agree.
// x0 reads as 0 and is never written, because decode never asks for it.
module dpu_regfile
  import dpu_pkg::*;
(
  input  logic clk,
  input  logic rf_clk,
  input  logic rst_n,

  // read addresses from DE
  input  logic read_enable,
  input  logic [TID_W+2:0] read_addr1,
  input  logic [TID_W+2:0] read_addr2,

  // half select for RR
  input  logic rs1_zero,
  input  logic rs1_high,
  input  logic rs2_zero,
  input  logic rs2_high,

  // operands for EX
  output logic [31:0] rs1_value,
  output logic [31:0] rs2_value,

  // write port, WB
  input  logic write_enable,
  input  logic [TID_W-1:0] write_thread,
  input  logic [3:0] write_reg,
  input  logic [31:0] write_value,

  // BIST
  input  logic bist_sel,
  input  logic bist_ce,
  input  logic bist_we,
  input  logic [7:0] bist_addr,
  input  logic bist_data,
  output logic [1:0] bist_mismatch
);

  logic [6:0] write_addr;
  logic [63:0] write_data;
  logic [63:0] write_mask;
  logic [1:0][6:0] read_addr;
  logic [1:0][63:0] read_data;

  assign write_addr = 7'({write_thread, write_reg[3:1]});
  assign write_data = {write_value, write_value};
  assign write_mask = {{32{write_reg[0]}}, {32{!write_reg[0]}}};
  assign read_addr[0] = 7'(read_addr1);
  assign read_addr[1] = 7'(read_addr2);

  for (genvar p = 0; p < 2; p++) begin : g_port
    regfile_128x64 u_rf (
      .clk(rf_clk),
      .rd_en(read_enable),
      .rd_addr(read_addr[p]),
      .rd_data(read_data[p]),
      .wr_en(write_enable),
      .wr_addr(write_addr),
      .wr_data(write_data),
      .wr_mask(write_mask),
      .bist_sel(bist_sel),
      .bist_ce(bist_ce),
      .bist_we(bist_we),
      .bist_addr(bist_addr),
      .bist_data(bist_data),
      .bist_mismatch(bist_mismatch[p])
    );
  end

  // RR half select
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rs1_value <= '0;
      rs2_value <= '0;
    end else begin
      if (rs1_zero) begin
        rs1_value <= '0;
      end else begin
        rs1_value <= rs1_high ? read_data[0][63:32] : read_data[0][31:0];
      end
      if (rs2_zero) begin
        rs2_value <= '0;
      end else begin
        rs2_value <= rs2_high ? read_data[1][63:32] : read_data[1][31:0];
      end
    end
  end

endmodule
