// Swamphen-DPU cluster top: eight DPU partitions in two rows of four.
// The host link enters at the west edge and runs east along the central channel, one stage per column, each
// stage serving the DPU above and the DPU below it. The ring master, the TAP, the BIST sequencer and the reset
// synchronizers sit at the west edge. Each DPU is clocked through a root gate in its column that closes while
// the DPU is idle.
module dpu_cluster (
  // Clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // TAP
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,

  // Host link
  input  logic         host_req_valid,
  output logic         host_req_ready,
  input  logic [7:0]   host_req_dpu,
  input  logic         host_req_op,
  input  logic [11:0]  host_req_addr,
  input  logic [127:0] host_req_data,
  output logic         host_rsp_valid,
  input  logic         host_rsp_ready,
  output logic [127:0] host_rsp_data,
  output logic [2:0]   host_rsp_dpu,
  output logic         host_rsp_error,

  // Register access
  input  logic         ring_req_valid,
  output logic         ring_req_ready,
  input  logic         ring_req_write,
  input  logic [2:0]   ring_req_dpu,
  input  logic [7:0]   ring_req_addr,
  input  logic [31:0]  ring_req_data,
  output logic         ring_rsp_valid,
  input  logic         ring_rsp_ready,
  output logic [31:0]  ring_rsp_data,
  output logic [1:0]   ring_rsp_status,

  // DRAM bank port of DPU 0
  output logic         dram0_cmd_valid,
  input  logic         dram0_cmd_ready,
  output logic         dram0_cmd_write,
  output logic [28:0]  dram0_cmd_addr,
  output logic [7:0]   dram0_cmd_len,
  output logic         dram0_wr_valid,
  input  logic         dram0_wr_ready,
  output logic [63:0]  dram0_wr_data,
  output logic         dram0_wr_last,
  input  logic         dram0_rd_valid,
  output logic         dram0_rd_ready,
  input  logic [63:0]  dram0_rd_data,
  input  logic         dram0_rd_last,

  // DRAM bank port of DPU 1
  output logic         dram1_cmd_valid,
  input  logic         dram1_cmd_ready,
  output logic         dram1_cmd_write,
  output logic [28:0]  dram1_cmd_addr,
  output logic [7:0]   dram1_cmd_len,
  output logic         dram1_wr_valid,
  input  logic         dram1_wr_ready,
  output logic [63:0]  dram1_wr_data,
  output logic         dram1_wr_last,
  input  logic         dram1_rd_valid,
  output logic         dram1_rd_ready,
  input  logic [63:0]  dram1_rd_data,
  input  logic         dram1_rd_last,

  // DRAM bank port of DPU 2
  output logic         dram2_cmd_valid,
  input  logic         dram2_cmd_ready,
  output logic         dram2_cmd_write,
  output logic [28:0]  dram2_cmd_addr,
  output logic [7:0]   dram2_cmd_len,
  output logic         dram2_wr_valid,
  input  logic         dram2_wr_ready,
  output logic [63:0]  dram2_wr_data,
  output logic         dram2_wr_last,
  input  logic         dram2_rd_valid,
  output logic         dram2_rd_ready,
  input  logic [63:0]  dram2_rd_data,
  input  logic         dram2_rd_last,

  // DRAM bank port of DPU 3
  output logic         dram3_cmd_valid,
  input  logic         dram3_cmd_ready,
  output logic         dram3_cmd_write,
  output logic [28:0]  dram3_cmd_addr,
  output logic [7:0]   dram3_cmd_len,
  output logic         dram3_wr_valid,
  input  logic         dram3_wr_ready,
  output logic [63:0]  dram3_wr_data,
  output logic         dram3_wr_last,
  input  logic         dram3_rd_valid,
  output logic         dram3_rd_ready,
  input  logic [63:0]  dram3_rd_data,
  input  logic         dram3_rd_last,

  // DRAM bank port of DPU 4
  output logic         dram4_cmd_valid,
  input  logic         dram4_cmd_ready,
  output logic         dram4_cmd_write,
  output logic [28:0]  dram4_cmd_addr,
  output logic [7:0]   dram4_cmd_len,
  output logic         dram4_wr_valid,
  input  logic         dram4_wr_ready,
  output logic [63:0]  dram4_wr_data,
  output logic         dram4_wr_last,
  input  logic         dram4_rd_valid,
  output logic         dram4_rd_ready,
  input  logic [63:0]  dram4_rd_data,
  input  logic         dram4_rd_last,

  // DRAM bank port of DPU 5
  output logic         dram5_cmd_valid,
  input  logic         dram5_cmd_ready,
  output logic         dram5_cmd_write,
  output logic [28:0]  dram5_cmd_addr,
  output logic [7:0]   dram5_cmd_len,
  output logic         dram5_wr_valid,
  input  logic         dram5_wr_ready,
  output logic [63:0]  dram5_wr_data,
  output logic         dram5_wr_last,
  input  logic         dram5_rd_valid,
  output logic         dram5_rd_ready,
  input  logic [63:0]  dram5_rd_data,
  input  logic         dram5_rd_last,

  // DRAM bank port of DPU 6
  output logic         dram6_cmd_valid,
  input  logic         dram6_cmd_ready,
  output logic         dram6_cmd_write,
  output logic [28:0]  dram6_cmd_addr,
  output logic [7:0]   dram6_cmd_len,
  output logic         dram6_wr_valid,
  input  logic         dram6_wr_ready,
  output logic [63:0]  dram6_wr_data,
  output logic         dram6_wr_last,
  input  logic         dram6_rd_valid,
  output logic         dram6_rd_ready,
  input  logic [63:0]  dram6_rd_data,
  input  logic         dram6_rd_last,

  // DRAM bank port of DPU 7
  output logic         dram7_cmd_valid,
  input  logic         dram7_cmd_ready,
  output logic         dram7_cmd_write,
  output logic [28:0]  dram7_cmd_addr,
  output logic [7:0]   dram7_cmd_len,
  output logic         dram7_wr_valid,
  input  logic         dram7_wr_ready,
  output logic [63:0]  dram7_wr_data,
  output logic         dram7_wr_last,
  input  logic         dram7_rd_valid,
  output logic         dram7_rd_ready,
  input  logic [63:0]  dram7_rd_data,
  input  logic         dram7_rd_last,

  // Scan
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int COLUMNS = 4;
  localparam int DPUS = 8;

  // Place of each DPU in the ring, the BIST status chain and the scan chains
  localparam int CHAIN_POSITION [DPUS] = '{0, 1, 2, 3, 7, 6, 5, 4};

  // Resets
  // clk_sync_n runs along the channel to each column's own distribution registers, and clk_reset_n serves the
  // west strip.
  logic clk_sync_n;
  logic clk_reset_n;
  logic ring_reset_n;

  // The TAP takes this reset asynchronously and its synchronizers take it synchronously
  // verilator lint_off SYNCASYNCNET
  logic tck_reset_n;
  // verilator lint_on SYNCASYNCNET

  cluster_reset u_reset (
    .clk(clk),
    .ring_clk(ring_clk),
    .tck(tck),
    .scan_mode(scan_mode),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .trst_n(trst_n),
    .clk_sync_n(clk_sync_n),
    .clk_reset_n(clk_reset_n),
    .ring_reset_n(ring_reset_n),
    .tck_reset_n(tck_reset_n)
  );

  // Channel links, index c on the west side of column c
  // The last column's east outputs are left open
  // verilator lint_off UNUSEDSIGNAL
  logic [COLUMNS:0] link_req_valid;
  logic [COLUMNS:0] link_req_ready;
  logic [7:0]       link_req_dpu [COLUMNS+1];
  logic [COLUMNS:0] link_req_op;
  logic [11:0]      link_req_addr [COLUMNS+1];
  logic [127:0]     link_req_data [COLUMNS+1];
  logic [COLUMNS:0] link_rsp_valid;
  logic [COLUMNS:0] link_rsp_ready;
  // verilator lint_on UNUSEDSIGNAL
  logic [127:0]     link_rsp_data [COLUMNS+1];
  logic [13:0]      link_bist [COLUMNS+1];
  logic [COLUMNS:0] link_quiet;

  // Nothing lies east of the last column
  assign link_req_ready[COLUMNS] = 1'b0;
  assign link_rsp_valid[COLUMNS] = 1'b0;
  assign link_rsp_data[COLUMNS] = '0;
  assign link_quiet[COLUMNS] = 1'b1;

  // DPU side of the columns
  logic [COLUMNS-1:0] column_rst_n;
  logic [DPUS-1:0]    dpu_clk;
  logic [DPUS-1:0]    dpu_req_valid;
  logic [DPUS-1:0]    dpu_req_ready;
  logic [DPUS-1:0]    dpu_rsp_valid;
  logic [DPUS-1:0]    dpu_rsp_ready;
  logic [127:0]       dpu_rsp_data [DPUS];
  logic [DPUS-1:0]    dpu_idle;
  logic [DPUS-1:0]    ring_wake;
  logic [COLUMNS-1:0] column_req_op;
  logic [11:0]        column_req_addr [COLUMNS];
  logic [127:0]       column_req_data [COLUMNS];
  logic [COLUMNS-1:0] column_bist_active;
  logic [COLUMNS-1:0] column_bist_valid;
  logic [COLUMNS-1:0] column_bist_write;
  logic [7:0]         column_bist_addr [COLUMNS];
  logic [COLUMNS-1:0] column_bist_data;
  logic [COLUMNS-1:0] column_bist_shift;
  logic [COLUMNS-1:0] column_bist_clear;

  // Host link west stage
  logic hold_off;
  logic west_empty;

  cluster_host_west u_host_west (
    .clk(clk),
    .rst_n(clk_reset_n),
    .hold_off(hold_off),
    .host_req_valid(host_req_valid),
    .host_req_ready(host_req_ready),
    .host_req_dpu(host_req_dpu),
    .host_req_op(host_req_op),
    .host_req_addr(host_req_addr),
    .host_req_data(host_req_data),
    .host_rsp_valid(host_rsp_valid),
    .host_rsp_ready(host_rsp_ready),
    .host_rsp_data(host_rsp_data),
    .host_rsp_dpu(host_rsp_dpu),
    .host_rsp_error(host_rsp_error),
    .east_req_valid(link_req_valid[0]),
    .east_req_ready(link_req_ready[0]),
    .east_req_dpu(link_req_dpu[0]),
    .east_req_op(link_req_op[0]),
    .east_req_addr(link_req_addr[0]),
    .east_req_data(link_req_data[0]),
    .east_rsp_valid(link_rsp_valid[0]),
    .east_rsp_ready(link_rsp_ready[0]),
    .east_rsp_data(link_rsp_data[0]),
    .empty(west_empty)
  );

  // Channel stages
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    cluster_host_column #(
      .COLUMN(c),
      .COLUMNS(COLUMNS)
    ) u_column (
      .clk(clk),
      .rst_n(clk_sync_n),
      .scan_mode(scan_mode),
      .dpu_rst_n(column_rst_n[c]),
      .scan_en(scan_en),
      .west_req_valid(link_req_valid[c]),
      .west_req_ready(link_req_ready[c]),
      .west_req_dpu(link_req_dpu[c]),
      .west_req_op(link_req_op[c]),
      .west_req_addr(link_req_addr[c]),
      .west_req_data(link_req_data[c]),
      .east_req_valid(link_req_valid[c + 1]),
      .east_req_ready(link_req_ready[c + 1]),
      .east_req_dpu(link_req_dpu[c + 1]),
      .east_req_op(link_req_op[c + 1]),
      .east_req_addr(link_req_addr[c + 1]),
      .east_req_data(link_req_data[c + 1]),
      .west_rsp_valid(link_rsp_valid[c]),
      .west_rsp_ready(link_rsp_ready[c]),
      .west_rsp_data(link_rsp_data[c]),
      .east_rsp_valid(link_rsp_valid[c + 1]),
      .east_rsp_ready(link_rsp_ready[c + 1]),
      .east_rsp_data(link_rsp_data[c + 1]),
      .dpu_req_op(column_req_op[c]),
      .dpu_req_addr(column_req_addr[c]),
      .dpu_req_data(column_req_data[c]),
      .north_clk(dpu_clk[c]),
      .north_req_valid(dpu_req_valid[c]),
      .north_req_ready(dpu_req_ready[c]),
      .north_rsp_valid(dpu_rsp_valid[c]),
      .north_rsp_ready(dpu_rsp_ready[c]),
      .north_rsp_data(dpu_rsp_data[c]),
      .north_idle(dpu_idle[c]),
      .north_ring_wake(ring_wake[c]),
      .south_clk(dpu_clk[c + 4]),
      .south_req_valid(dpu_req_valid[c + 4]),
      .south_req_ready(dpu_req_ready[c + 4]),
      .south_rsp_valid(dpu_rsp_valid[c + 4]),
      .south_rsp_ready(dpu_rsp_ready[c + 4]),
      .south_rsp_data(dpu_rsp_data[c + 4]),
      .south_idle(dpu_idle[c + 4]),
      .south_ring_wake(ring_wake[c + 4]),
      .bist_west(link_bist[c]),
      .bist_east(link_bist[c + 1]),
      .bist_active(column_bist_active[c]),
      .bist_cmd_valid(column_bist_valid[c]),
      .bist_cmd_write(column_bist_write[c]),
      .bist_cmd_addr(column_bist_addr[c]),
      .bist_cmd_data(column_bist_data[c]),
      .bist_cmd_shift(column_bist_shift[c]),
      .bist_cmd_clear(column_bist_clear[c]),
      .east_quiet(link_quiet[c + 1]),
      .west_quiet(link_quiet[c])
    );
  end

  // Ring, status chain and scan chain links, index k on the input side of chain position k
  logic [DPUS:0] ring_link_valid;
  logic [DPUS:0] ring_link_last;
  logic [7:0]    ring_link_data [DPUS+1];
  logic [DPUS:0] status_link;
  logic [15:0]   scan_link [DPUS+1];

  assign scan_link[0] = scan_in;
  assign scan_out = scan_link[DPUS];

  // Partitions
  logic [DPUS-1:0] dram_cmd_valid;
  logic [DPUS-1:0] dram_cmd_ready;
  logic [DPUS-1:0] dram_cmd_write;
  logic [28:0]     dram_cmd_addr [DPUS];
  logic [7:0]      dram_cmd_len [DPUS];
  logic [DPUS-1:0] dram_wr_valid;
  logic [DPUS-1:0] dram_wr_ready;
  logic [63:0]     dram_wr_data [DPUS];
  logic [DPUS-1:0] dram_wr_last;
  logic [DPUS-1:0] dram_rd_valid;
  logic [DPUS-1:0] dram_rd_ready;
  logic [63:0]     dram_rd_data [DPUS];
  logic [DPUS-1:0] dram_rd_last;

  for (genvar d = 0; d < DPUS; d++) begin : g_dpu
    localparam int COLUMN = d % COLUMNS;
    localparam int POSITION = CHAIN_POSITION[d];

    dpu u_dpu (
      .clk(dpu_clk[d]),
      .rst_n(column_rst_n[COLUMN]),
      .ring_clk(ring_clk),
      .ring_rst_n(ring_reset_n),
      .dpu_id(3'(d)),
      .host_req_valid(dpu_req_valid[d]),
      .host_req_ready(dpu_req_ready[d]),
      .host_req_op(column_req_op[COLUMN]),
      .host_req_addr(column_req_addr[COLUMN]),
      .host_req_data(column_req_data[COLUMN]),
      .host_rsp_valid(dpu_rsp_valid[d]),
      .host_rsp_ready(dpu_rsp_ready[d]),
      .host_rsp_data(dpu_rsp_data[d]),
      .ring_in_valid(ring_link_valid[POSITION]),
      .ring_in_last(ring_link_last[POSITION]),
      .ring_in_data(ring_link_data[POSITION]),
      .ring_out_valid(ring_link_valid[POSITION + 1]),
      .ring_out_last(ring_link_last[POSITION + 1]),
      .ring_out_data(ring_link_data[POSITION + 1]),
      .dram_cmd_valid(dram_cmd_valid[d]),
      .dram_cmd_ready(dram_cmd_ready[d]),
      .dram_cmd_write(dram_cmd_write[d]),
      .dram_cmd_addr(dram_cmd_addr[d]),
      .dram_cmd_len(dram_cmd_len[d]),
      .dram_wr_valid(dram_wr_valid[d]),
      .dram_wr_ready(dram_wr_ready[d]),
      .dram_wr_data(dram_wr_data[d]),
      .dram_wr_last(dram_wr_last[d]),
      .dram_rd_valid(dram_rd_valid[d]),
      .dram_rd_ready(dram_rd_ready[d]),
      .dram_rd_data(dram_rd_data[d]),
      .dram_rd_last(dram_rd_last[d]),
      .bist_active(column_bist_active[COLUMN]),
      .bist_cmd_valid(column_bist_valid[COLUMN]),
      .bist_cmd_write(column_bist_write[COLUMN]),
      .bist_cmd_addr(column_bist_addr[COLUMN]),
      .bist_cmd_data(column_bist_data[COLUMN]),
      .bist_cmd_shift(column_bist_shift[COLUMN]),
      .bist_cmd_clear(column_bist_clear[COLUMN]),
      .bist_status_in(status_link[POSITION]),
      .bist_status_out(status_link[POSITION + 1]),
      .idle(dpu_idle[d]),
      .scan_mode(scan_mode),
      .scan_en(scan_en),
      .scan_in(scan_link[POSITION]),
      .scan_out(scan_link[POSITION + 1])
    );
  end

  // Register ring master
  logic ring_busy;

  cluster_ring_master u_ring_master (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n),
    .ring_req_valid(ring_req_valid),
    .ring_req_ready(ring_req_ready),
    .ring_req_write(ring_req_write),
    .ring_req_dpu(ring_req_dpu),
    .ring_req_addr(ring_req_addr),
    .ring_req_data(ring_req_data),
    .ring_rsp_valid(ring_rsp_valid),
    .ring_rsp_ready(ring_rsp_ready),
    .ring_rsp_data(ring_rsp_data),
    .ring_rsp_status(ring_rsp_status),
    .ring_out_valid(ring_link_valid[0]),
    .ring_out_last(ring_link_last[0]),
    .ring_out_data(ring_link_data[0]),
    .ring_in_valid(ring_link_valid[DPUS]),
    .ring_in_last(ring_link_last[DPUS]),
    .ring_in_data(ring_link_data[DPUS]),
    .hold_off(hold_off),
    .busy(ring_busy),
    .wake(ring_wake)
  );

  // TAP and BIST sequencer
  logic        bist_start_toggle;
  logic        bist_done;
  logic        bist_busy;
  logic        bist_refused;
  logic [95:0] bist_fail;
  logic        bist_active;
  logic        bist_cmd_valid;
  logic        bist_cmd_write;
  logic [7:0]  bist_cmd_addr;
  logic        bist_cmd_data;
  logic        bist_cmd_shift;
  logic        bist_cmd_clear;

  cluster_tap u_tap (
    .tck(tck),
    .trst_n(tck_reset_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .bist_start_toggle(bist_start_toggle),
    .bist_done(bist_done),
    .bist_busy(bist_busy),
    .bist_refused(bist_refused),
    .bist_fail(bist_fail)
  );

  cluster_bist_seq #(
    .COMMAND_DELAY(COLUMNS)
  ) u_bist_seq (
    .clk(clk),
    .rst_n(clk_reset_n),
    .start_toggle(bist_start_toggle),
    .tap_rst_n(tck_reset_n),
    .cluster_quiet(link_quiet[0]),
    .west_empty(west_empty),
    .ring_busy(ring_busy),
    .hold_off(hold_off),
    .bist_active(bist_active),
    .bist_cmd_valid(bist_cmd_valid),
    .bist_cmd_write(bist_cmd_write),
    .bist_cmd_addr(bist_cmd_addr),
    .bist_cmd_data(bist_cmd_data),
    .bist_cmd_shift(bist_cmd_shift),
    .bist_cmd_clear(bist_cmd_clear),
    .bist_status_in(status_link[0]),
    .bist_status_out(status_link[DPUS]),
    .done(bist_done),
    .busy(bist_busy),
    .refused(bist_refused),
    .fail(bist_fail)
  );

  assign link_bist[0] = {bist_active, bist_cmd_valid, bist_cmd_write, bist_cmd_addr, bist_cmd_data, bist_cmd_shift,
                         bist_cmd_clear};

  // DPU 0 DRAM bank port
  assign dram0_cmd_valid = dram_cmd_valid[0];
  assign dram_cmd_ready[0] = dram0_cmd_ready;
  assign dram0_cmd_write = dram_cmd_write[0];
  assign dram0_cmd_addr = dram_cmd_addr[0];
  assign dram0_cmd_len = dram_cmd_len[0];
  assign dram0_wr_valid = dram_wr_valid[0];
  assign dram_wr_ready[0] = dram0_wr_ready;
  assign dram0_wr_data = dram_wr_data[0];
  assign dram0_wr_last = dram_wr_last[0];
  assign dram_rd_valid[0] = dram0_rd_valid;
  assign dram0_rd_ready = dram_rd_ready[0];
  assign dram_rd_data[0] = dram0_rd_data;
  assign dram_rd_last[0] = dram0_rd_last;

  // DPU 1 DRAM bank port
  assign dram1_cmd_valid = dram_cmd_valid[1];
  assign dram_cmd_ready[1] = dram1_cmd_ready;
  assign dram1_cmd_write = dram_cmd_write[1];
  assign dram1_cmd_addr = dram_cmd_addr[1];
  assign dram1_cmd_len = dram_cmd_len[1];
  assign dram1_wr_valid = dram_wr_valid[1];
  assign dram_wr_ready[1] = dram1_wr_ready;
  assign dram1_wr_data = dram_wr_data[1];
  assign dram1_wr_last = dram_wr_last[1];
  assign dram_rd_valid[1] = dram1_rd_valid;
  assign dram1_rd_ready = dram_rd_ready[1];
  assign dram_rd_data[1] = dram1_rd_data;
  assign dram_rd_last[1] = dram1_rd_last;

  // DPU 2 DRAM bank port
  assign dram2_cmd_valid = dram_cmd_valid[2];
  assign dram_cmd_ready[2] = dram2_cmd_ready;
  assign dram2_cmd_write = dram_cmd_write[2];
  assign dram2_cmd_addr = dram_cmd_addr[2];
  assign dram2_cmd_len = dram_cmd_len[2];
  assign dram2_wr_valid = dram_wr_valid[2];
  assign dram_wr_ready[2] = dram2_wr_ready;
  assign dram2_wr_data = dram_wr_data[2];
  assign dram2_wr_last = dram_wr_last[2];
  assign dram_rd_valid[2] = dram2_rd_valid;
  assign dram2_rd_ready = dram_rd_ready[2];
  assign dram_rd_data[2] = dram2_rd_data;
  assign dram_rd_last[2] = dram2_rd_last;

  // DPU 3 DRAM bank port
  assign dram3_cmd_valid = dram_cmd_valid[3];
  assign dram_cmd_ready[3] = dram3_cmd_ready;
  assign dram3_cmd_write = dram_cmd_write[3];
  assign dram3_cmd_addr = dram_cmd_addr[3];
  assign dram3_cmd_len = dram_cmd_len[3];
  assign dram3_wr_valid = dram_wr_valid[3];
  assign dram_wr_ready[3] = dram3_wr_ready;
  assign dram3_wr_data = dram_wr_data[3];
  assign dram3_wr_last = dram_wr_last[3];
  assign dram_rd_valid[3] = dram3_rd_valid;
  assign dram3_rd_ready = dram_rd_ready[3];
  assign dram_rd_data[3] = dram3_rd_data;
  assign dram_rd_last[3] = dram3_rd_last;

  // DPU 4 DRAM bank port
  assign dram4_cmd_valid = dram_cmd_valid[4];
  assign dram_cmd_ready[4] = dram4_cmd_ready;
  assign dram4_cmd_write = dram_cmd_write[4];
  assign dram4_cmd_addr = dram_cmd_addr[4];
  assign dram4_cmd_len = dram_cmd_len[4];
  assign dram4_wr_valid = dram_wr_valid[4];
  assign dram_wr_ready[4] = dram4_wr_ready;
  assign dram4_wr_data = dram_wr_data[4];
  assign dram4_wr_last = dram_wr_last[4];
  assign dram_rd_valid[4] = dram4_rd_valid;
  assign dram4_rd_ready = dram_rd_ready[4];
  assign dram_rd_data[4] = dram4_rd_data;
  assign dram_rd_last[4] = dram4_rd_last;

  // DPU 5 DRAM bank port
  assign dram5_cmd_valid = dram_cmd_valid[5];
  assign dram_cmd_ready[5] = dram5_cmd_ready;
  assign dram5_cmd_write = dram_cmd_write[5];
  assign dram5_cmd_addr = dram_cmd_addr[5];
  assign dram5_cmd_len = dram_cmd_len[5];
  assign dram5_wr_valid = dram_wr_valid[5];
  assign dram_wr_ready[5] = dram5_wr_ready;
  assign dram5_wr_data = dram_wr_data[5];
  assign dram5_wr_last = dram_wr_last[5];
  assign dram_rd_valid[5] = dram5_rd_valid;
  assign dram5_rd_ready = dram_rd_ready[5];
  assign dram_rd_data[5] = dram5_rd_data;
  assign dram_rd_last[5] = dram5_rd_last;

  // DPU 6 DRAM bank port
  assign dram6_cmd_valid = dram_cmd_valid[6];
  assign dram_cmd_ready[6] = dram6_cmd_ready;
  assign dram6_cmd_write = dram_cmd_write[6];
  assign dram6_cmd_addr = dram_cmd_addr[6];
  assign dram6_cmd_len = dram_cmd_len[6];
  assign dram6_wr_valid = dram_wr_valid[6];
  assign dram_wr_ready[6] = dram6_wr_ready;
  assign dram6_wr_data = dram_wr_data[6];
  assign dram6_wr_last = dram_wr_last[6];
  assign dram_rd_valid[6] = dram6_rd_valid;
  assign dram6_rd_ready = dram_rd_ready[6];
  assign dram_rd_data[6] = dram6_rd_data;
  assign dram_rd_last[6] = dram6_rd_last;

  // DPU 7 DRAM bank port
  assign dram7_cmd_valid = dram_cmd_valid[7];
  assign dram_cmd_ready[7] = dram7_cmd_ready;
  assign dram7_cmd_write = dram_cmd_write[7];
  assign dram7_cmd_addr = dram_cmd_addr[7];
  assign dram7_cmd_len = dram_cmd_len[7];
  assign dram7_wr_valid = dram_wr_valid[7];
  assign dram_wr_ready[7] = dram7_wr_ready;
  assign dram7_wr_data = dram_wr_data[7];
  assign dram7_wr_last = dram_wr_last[7];
  assign dram_rd_valid[7] = dram7_rd_valid;
  assign dram7_rd_ready = dram_rd_ready[7];
  assign dram_rd_data[7] = dram7_rd_data;
  assign dram_rd_last[7] = dram7_rd_last;

endmodule
