// Working memory: eight banks of 256 words of 128 bits in four pairs, interleaved on 16-byte words.
// Every requester arrives from registers, the core from EX (MA), the DMA engine and the host
// interface from their own request registers, and the grants answer in the same cycle. A granted
// store's bank, row and bytes are registered here, so its bank is taken by the write-back in the
// next cycle. Read data returns through one-hot bank selects that are registered at the grant.
module dpu_wmem
  import dpu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // core, MA
  input  logic core_req,
  input  logic core_write,
  input  logic [WMEM_BANKS-1:0] core_bank,
  input  logic [WMEM_ROW_W-1:0] core_row,
  input  logic [1:0] core_lane,
  input  logic [31:0] core_wdata,
  input  logic [3:0] core_wmask,
  input  logic core_marked,
  output logic core_grant,
  output logic core_lost_to_host,
  output logic [31:0] core_rdata,

  // DMA engine
  input  logic dma_wm_req,
  input  logic dma_wm_write,
  input  logic [WMEM_WORD_W-1:0] dma_wm_addr,
  input  logic [127:0] dma_wm_wdata,
  output logic dma_wm_grant,
  output logic dma_wm_rvalid,
  output logic [127:0] dma_wm_rdata,

  // host interface
  input  logic host_wm_req,
  input  logic host_wm_write,
  input  logic [WMEM_WORD_W-1:0] host_wm_addr,
  input  logic [127:0] host_wm_wdata,
  output logic host_wm_grant,
  output logic host_wm_rvalid,
  output logic [127:0] host_wm_rdata,

  output logic busy,

  // BIST
  input  logic bist_sel,
  input  logic bist_ce,
  input  logic bist_we,
  input  logic [7:0] bist_addr,
  input  logic bist_data,
  output logic [WMEM_BANKS-1:0] bist_mismatch
);

  localparam int PAIRS = WMEM_BANKS / 2;

  logic [WMEM_BANKS-1:0] dma_hit;
  logic [WMEM_BANKS-1:0] host_hit;
  logic [WMEM_BANKS-1:0] core_hit;
  logic [WMEM_BANKS-1:0] write_back_hit;
  logic [WMEM_BANKS-1:0] dma_grant;
  logic [WMEM_BANKS-1:0] host_grant;
  logic [WMEM_BANKS-1:0] core_bank_grant;
  logic [WMEM_BANKS-1:0][127:0] bank_rdata;

  logic write_back_valid;
  logic [WMEM_BANKS-1:0] write_back_bank;
  logic [WMEM_ROW_W-1:0] write_back_row;
  logic [15:0] write_back_bytes;
  logic [31:0] write_back_data;
  logic [WMEM_BANKS*4-1:0] core_select;
  logic [WMEM_BANKS-1:0] dma_select;
  logic [WMEM_BANKS-1:0] host_select;

  // requests per bank
  assign dma_hit = dma_wm_req ? WMEM_BANKS'(1) << dma_wm_addr[WMEM_BANK_W-1:0] : '0;
  assign host_hit = host_wm_req ? WMEM_BANKS'(1) << host_wm_addr[WMEM_BANK_W-1:0] : '0;
  assign core_hit = core_req ? core_bank : '0;
  assign write_back_hit = write_back_valid ? write_back_bank : '0;

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    dpu_wmem_pair u_pair (
      .clk(clk),
      .write_back_hit(write_back_hit[2 * p +: 2]),
      .dma_hit(dma_hit[2 * p +: 2]),
      .host_hit(host_hit[2 * p +: 2]),
      .core_hit(core_hit[2 * p +: 2]),
      .core_marked(core_marked),
      .dma_write(dma_wm_write),
      .dma_row(dma_wm_addr[WMEM_WORD_W-1:WMEM_BANK_W]),
      .dma_wdata(dma_wm_wdata),
      .host_write(host_wm_write),
      .host_row(host_wm_addr[WMEM_WORD_W-1:WMEM_BANK_W]),
      .host_wdata(host_wm_wdata),
      .core_row(core_row),
      .write_back_row(write_back_row),
      .write_back_bytes(write_back_bytes),
      .write_back_data(write_back_data),
      .dma_grant(dma_grant[2 * p +: 2]),
      .host_grant(host_grant[2 * p +: 2]),
      .core_grant(core_bank_grant[2 * p +: 2]),
      .rdata(bank_rdata[2 * p +: 2]),
      .bist_sel(bist_sel),
      .bist_ce(bist_ce),
      .bist_we(bist_we),
      .bist_addr(bist_addr),
      .bist_data(bist_data),
      .bist_mismatch(bist_mismatch[2 * p +: 2])
    );
  end

  // grants
  assign dma_wm_grant = |dma_grant;
  assign host_wm_grant = |host_grant;
  assign core_grant = |core_bank_grant;
  assign core_lost_to_host = |(core_hit & host_grant);

  // store write-back and read selects
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_back_valid <= 1'b0;
      write_back_bank <= '0;
      write_back_row <= '0;
      write_back_bytes <= '0;
      write_back_data <= '0;
      core_select <= '0;
      dma_wm_rvalid <= 1'b0;
      dma_select <= '0;
      host_wm_rvalid <= 1'b0;
      host_select <= '0;
    end else begin
      write_back_valid <= core_grant && core_write;
      write_back_bank <= core_bank;
      write_back_row <= core_row;
      write_back_bytes <= 16'(core_wmask) << {core_lane, 2'b00};
      write_back_data <= core_wdata;
      for (int b = 0; b < WMEM_BANKS; b++) begin
        for (int l = 0; l < 4; l++) begin
          core_select[4 * b + l] <= core_bank_grant[b] && !core_write && core_lane == 2'(l);
        end
      end
      dma_wm_rvalid <= dma_wm_grant && !dma_wm_write;
      dma_select <= dma_wm_write ? '0 : dma_grant;
      host_wm_rvalid <= host_wm_grant && !host_wm_write;
      host_select <= host_wm_write ? '0 : host_grant;
    end
  end

  // read muxes
  always_comb begin
    core_rdata = '0;
    dma_wm_rdata = '0;
    host_wm_rdata = '0;
    for (int b = 0; b < WMEM_BANKS; b++) begin
      for (int l = 0; l < 4; l++) begin
        core_rdata = core_rdata | ({32{core_select[4 * b + l]}} & bank_rdata[b][32 * l +: 32]);
      end
      dma_wm_rdata = dma_wm_rdata | ({128{dma_select[b]}} & bank_rdata[b]);
      host_wm_rdata = host_wm_rdata | ({128{host_select[b]}} & bank_rdata[b]);
    end
  end

  assign busy = write_back_valid || dma_wm_rvalid || host_wm_rvalid;

endmodule
