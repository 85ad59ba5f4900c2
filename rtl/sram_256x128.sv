// Single-port 256x128 SRAM with its BIST multiplexer and read comparator.
module sram_256x128 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,
  input  logic         bist_sel,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  output logic         bist_mismatch
);

  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [127:0] macro_wdata;

  // BIST takes the macro pins
  assign macro_ce = bist_sel ? bist_ce : ce;
  assign macro_we = bist_sel ? bist_we : we;
  assign macro_addr = bist_sel ? bist_addr : addr;
  assign macro_wdata = bist_sel ? {128{bist_data}} : wdata;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

  // Read compare
  // The wrapper has no reset pin. Its two stages clear themselves within two
  // cycles of bist_sel going low, which the collar does during reset.
  logic compare_valid;
  logic compare_value;

  always_ff @(posedge clk) begin
    compare_valid <= bist_sel & bist_ce & ~bist_we;
    compare_value <= bist_data;
    bist_mismatch <= compare_valid & (|(rdata ^ {128{compare_value}}));
  end

endmodule
