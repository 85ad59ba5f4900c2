// BIST collar of the DPU: command register stage, sticky fail bits and status chain.
module dpu_bist_collar
  import dpu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   bist_active,
  input  logic                   bist_cmd_valid,
  input  logic                   bist_cmd_write,
  input  logic [7:0]             bist_cmd_addr,
  input  logic                   bist_cmd_data,
  input  logic                   bist_cmd_shift,
  input  logic                   bist_cmd_clear,
  input  logic                   bist_status_in,
  output logic                   bist_status_out,
  output logic                   bist_sel,
  output logic                   bist_ce,
  output logic                   bist_we,
  output logic [7:0]             bist_addr,
  output logic                   bist_data,
  input  logic [BIST_MACROS-1:0] bist_mismatch
);

  logic [BIST_MACROS-1:0] fail;

  // Command bundle to the macro wrappers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_sel <= 1'b0;
      bist_ce <= 1'b0;
      bist_we <= 1'b0;
      bist_addr <= '0;
      bist_data <= 1'b0;
    end else begin
      bist_sel <= bist_active;
      bist_ce <= bist_active & bist_cmd_valid;
      bist_we <= bist_cmd_write;
      bist_addr <= bist_cmd_addr;
      bist_data <= bist_cmd_data;
    end
  end

  // Sticky fail bits and status chain
  // The chain runs from bist_status_in through macro 0 up to macro 11, so
  // macro 11 leaves first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= '0;
    end else if (bist_cmd_clear) begin
      fail <= '0;
    end else if (bist_cmd_shift) begin
      fail <= {fail[BIST_MACROS-2:0], bist_status_in};
    end else begin
      fail <= fail | bist_mismatch;
    end
  end

  assign bist_status_out = fail[BIST_MACROS-1];

endmodule
