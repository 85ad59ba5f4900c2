// Instruction fetch (F1, F2) with the two instruction memory macros.
// In F1 the picked PC addresses the macro that holds it (macro 0 for words 0 to 255, macro 1 for
// 256 to 511). A host write in the same cycle takes the macros, and the fetch is dropped and
// counted as a replay, so the thread fetches the same PC at its next pick. In F2 the macro's
// 128-bit word is narrowed to the instruction and registered for decode.
module dpu_fetch
  import dpu_pkg::*;
(
  input  logic clk,
  input  logic imem_clk,
  input  logic rst_n,

  // pick
  input  logic pick_valid,
  input  logic [TID_W-1:0] pick_thread,
  input  logic [PC_W-1:2] pick_pc,
  input  logic pick_marked,

  // host write
  input  logic imem_wr_valid,
  input  logic [IMEM_WORD_W-1:0] imem_wr_addr,
  input  logic [127:0] imem_wr_data,

  // instruction register
  output logic ir_valid,
  output logic [31:0] ir,
  output logic [TID_W-1:0] ir_thread,
  output logic [PC_W-1:2] ir_pc,
  output logic ir_marked,
  output logic fetch_replay,

  // BIST
  input  logic bist_sel,
  input  logic bist_ce,
  input  logic bist_we,
  input  logic [7:0] bist_addr,
  input  logic bist_data,
  output logic [1:0] bist_mismatch
);

  logic [1:0] macro_ce;
  logic [7:0] macro_addr;
  logic [1:0][127:0] macro_rdata;
  logic f2_valid;
  logic [TID_W-1:0] f2_thread;
  logic [PC_W-1:2] f2_pc;
  logic f2_marked;
  logic [127:0] f2_word;

  // F1 macro inputs, host write first
  always_comb begin
    if (imem_wr_valid) begin
      macro_ce[0] = !imem_wr_addr[8];
      macro_ce[1] = imem_wr_addr[8];
      macro_addr = imem_wr_addr[7:0];
    end else begin
      macro_ce[0] = pick_valid && !pick_pc[12];
      macro_ce[1] = pick_valid && pick_pc[12];
      macro_addr = pick_pc[11:4];
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_macro
    sram_256x128 u_imem (
      .clk(imem_clk),
      .ce(macro_ce[m]),
      .we(imem_wr_valid),
      .addr(macro_addr),
      .wdata(imem_wr_data),
      .rdata(macro_rdata[m]),
      .bist_sel(bist_sel),
      .bist_ce(bist_ce),
      .bist_we(bist_we),
      .bist_addr(bist_addr),
      .bist_data(bist_data),
      .bist_mismatch(bist_mismatch[m])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f2_valid <= 1'b0;
      fetch_replay <= 1'b0;
      f2_thread <= '0;
      f2_pc <= '0;
      f2_marked <= 1'b0;
    end else begin
      f2_valid <= pick_valid && !imem_wr_valid;
      fetch_replay <= pick_valid && imem_wr_valid;
      f2_thread <= pick_thread;
      f2_pc <= pick_pc;
      f2_marked <= pick_marked;
    end
  end

  // F2 word select
  assign f2_word = f2_pc[12] ? macro_rdata[1] : macro_rdata[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ir_valid <= 1'b0;
      ir <= '0;
      ir_thread <= '0;
      ir_pc <= '0;
      ir_marked <= 1'b0;
    end else begin
      ir_valid <= f2_valid;
      ir <= f2_word[32 * f2_pc[3:2] +: 32];
      ir_thread <= f2_thread;
      ir_pc <= f2_pc;
      ir_marked <= f2_marked;
    end
  end

endmodule
