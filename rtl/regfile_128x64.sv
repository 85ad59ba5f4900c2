// 128x64 register file macro with its BIST multiplexer and read comparator.
module regfile_128x64 (
  input  logic        clk,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic [63:0] wr_mask,
  input  logic        bist_sel,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  output logic        bist_mismatch
);

  logic        bist_in_range;
  logic        bist_read;
  logic        bist_write;
  logic        macro_ren;
  logic        macro_wen;
  logic [6:0]  macro_raddr;
  logic [6:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_wmask;

  // BIST runs over 256 addresses; the upper half does not exist here
  assign bist_in_range = ~bist_addr[7];
  assign bist_read = bist_ce & ~bist_we & bist_in_range;
  assign bist_write = bist_ce & bist_we & bist_in_range;

  assign macro_ren = bist_sel ? bist_read : rd_en;
  assign macro_wen = bist_sel ? bist_write : wr_en;
  assign macro_raddr = bist_sel ? bist_addr[6:0] : rd_addr;
  assign macro_waddr = bist_sel ? bist_addr[6:0] : wr_addr;
  assign macro_wdata = bist_sel ? {64{bist_data}} : wr_data;
  assign macro_wmask = bist_sel ? {64{1'b1}} : wr_mask;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (rd_data),
    .wclk      (clk),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  (macro_wmask)
  );

  // Read compare
  // No reset pin: both stages clear within two cycles of bist_sel going low.
  logic compare_valid;
  logic compare_value;

  always_ff @(posedge clk) begin
    compare_valid <= bist_sel & bist_read;
    compare_value <= bist_data;
    bist_mismatch <= compare_valid & (|(rd_data ^ {64{compare_value}}));
  end

endmodule
