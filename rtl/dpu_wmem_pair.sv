// Two facing working memory banks with their arbitration and store merge.
// Each bank serves one access a cycle. A store's write-back takes the bank first, then the DMA,
// then a marked core access, then the host, then any other core access. The write-back merges
// the store's bytes into the word that the bank returned in the cycle before, so the path from a
// macro's output back to its input stays inside the pair.
module dpu_wmem_pair
  import dpu_pkg::*;
(
  input  logic clk,

  // requests at the two banks
  input  logic [1:0] write_back_hit,
  input  logic [1:0] dma_hit,
  input  logic [1:0] host_hit,
  input  logic [1:0] core_hit,
  input  logic core_marked,

  // request fields
  input  logic dma_write,
  input  logic [WMEM_ROW_W-1:0] dma_row,
  input  logic [127:0] dma_wdata,
  input  logic host_write,
  input  logic [WMEM_ROW_W-1:0] host_row,
  input  logic [127:0] host_wdata,
  input  logic [WMEM_ROW_W-1:0] core_row,
  input  logic [WMEM_ROW_W-1:0] write_back_row,
  input  logic [15:0] write_back_bytes,
  input  logic [31:0] write_back_data,

  // grants and read data
  output logic [1:0] dma_grant,
  output logic [1:0] host_grant,
  output logic [1:0] core_grant,
  output logic [1:0][127:0] rdata,

  // BIST
  input  logic bist_sel,
  input  logic bist_ce,
  input  logic bist_we,
  input  logic [7:0] bist_addr,
  input  logic bist_data,
  output logic [1:0] bist_mismatch
);

  logic [1:0] core_first;
  logic [1:0] bank_ce;
  logic [1:0] bank_we;
  logic [1:0][WMEM_ROW_W-1:0] bank_addr;
  logic [1:0][127:0] bank_wdata;
  logic [1:0][127:0] merged;

  for (genvar b = 0; b < 2; b++) begin : g_bank

    // priority
    assign core_first[b] = core_hit[b] && core_marked;
    assign dma_grant[b] = dma_hit[b] && !write_back_hit[b];
    assign host_grant[b] = host_hit[b] && !write_back_hit[b] && !dma_hit[b] && !core_first[b];
    assign core_grant[b] = core_hit[b] && !write_back_hit[b] && !dma_hit[b] && (core_marked || !host_hit[b]);

    // store merge
    for (genvar i = 0; i < 16; i++) begin : g_byte
      assign merged[b][8 * i +: 8] = write_back_bytes[i] ? write_back_data[8 * (i % 4) +: 8] : rdata[b][8 * i +: 8];
    end

    // macro inputs
    assign bank_ce[b] = write_back_hit[b] || dma_grant[b] || host_grant[b] || core_grant[b];
    assign bank_we[b] = write_back_hit[b] || (dma_grant[b] && dma_write) || (host_grant[b] && host_write);

    always_comb begin
      if (write_back_hit[b]) begin
        bank_addr[b] = write_back_row;
        bank_wdata[b] = merged[b];
      end else if (dma_hit[b]) begin
        bank_addr[b] = dma_row;
        bank_wdata[b] = dma_wdata;
      end else if (host_grant[b]) begin
        bank_addr[b] = host_row;
        bank_wdata[b] = host_wdata;
      end else begin
        bank_addr[b] = core_row;
        bank_wdata[b] = host_wdata;
      end
    end

    sram_256x128 u_bank (
      .clk(clk),
      .ce(bank_ce[b]),
      .we(bank_we[b]),
      .addr(bank_addr[b]),
      .wdata(bank_wdata[b]),
      .rdata(rdata[b]),
      .bist_sel(bist_sel),
      .bist_ce(bist_ce),
      .bist_we(bist_we),
      .bist_addr(bist_addr),
      .bist_data(bist_data),
      .bist_mismatch(bist_mismatch[b])
    );
  end

endmodule
