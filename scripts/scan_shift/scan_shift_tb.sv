// Scan shift through every chain of a netlist
`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD = 10.0;
  localparam int PREAMBLE_BITS = 64;

  // Settings
  int max_length = 2000;
  int random_bits = 512;
  int expected_total = 0;
  int balance_permille = 50;
  int seed = 1;
  int cycles;

  // Tester pins
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

`ifdef CLUSTER
  dpu_cluster dut (
    .clk(clk),
    .rst_n(1'b1),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .tck(1'b0),
    .trst_n(1'b0),
    .tms(1'b1),
    .tdi(1'b0),
    .tdo(),
    .host_req_valid(1'b0),
    .host_req_ready(),
    .host_req_dpu(8'd0),
    .host_req_op(1'b0),
    .host_req_addr(12'd0),
    .host_req_data(128'd0),
    .host_rsp_valid(),
    .host_rsp_ready(1'b1),
    .host_rsp_data(),
    .host_rsp_dpu(),
    .host_rsp_error(),
    .ring_req_valid(1'b0),
    .ring_req_ready(),
    .ring_req_write(1'b0),
    .ring_req_dpu(3'd0),
    .ring_req_addr(8'd0),
    .ring_req_data(32'd0),
    .ring_rsp_valid(),
    .ring_rsp_ready(1'b1),
    .ring_rsp_data(),
    .ring_rsp_status(),
    `include "cluster_dram_idle.svh"
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Each DPU's own scan outputs, to place the partitions along the chains
  localparam int DPUS = 8;
  localparam int CHAIN_ORDER [DPUS] = '{0, 1, 2, 3, 7, 6, 5, 4};

  wire [CHAINS-1:0] dpu_scan_out [DPUS];

  assign dpu_scan_out[0] = dut.\g_dpu[0].u_dpu .scan_out;
  assign dpu_scan_out[1] = dut.\g_dpu[1].u_dpu .scan_out;
  assign dpu_scan_out[2] = dut.\g_dpu[2].u_dpu .scan_out;
  assign dpu_scan_out[3] = dut.\g_dpu[3].u_dpu .scan_out;
  assign dpu_scan_out[4] = dut.\g_dpu[4].u_dpu .scan_out;
  assign dpu_scan_out[5] = dut.\g_dpu[5].u_dpu .scan_out;
  assign dpu_scan_out[6] = dut.\g_dpu[6].u_dpu .scan_out;
  assign dpu_scan_out[7] = dut.\g_dpu[7].u_dpu .scan_out;

  int dpu_known [DPUS][CHAINS];
`else
  dpu dut (
    .clk(clk),
    .rst_n(1'b1),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .dpu_id(3'd0),
    .host_req_valid(1'b0),
    .host_req_ready(),
    .host_req_op(1'b0),
    .host_req_addr(12'd0),
    .host_req_data(128'd0),
    .host_rsp_valid(),
    .host_rsp_ready(1'b1),
    .host_rsp_data(),
    .ring_in_valid(1'b0),
    .ring_in_last(1'b0),
    .ring_in_data(8'd0),
    .ring_out_valid(),
    .ring_out_last(),
    .ring_out_data(),
    .dram_cmd_valid(),
    .dram_cmd_ready(1'b1),
    .dram_cmd_write(),
    .dram_cmd_addr(),
    .dram_cmd_len(),
    .dram_wr_valid(),
    .dram_wr_ready(1'b1),
    .dram_wr_data(),
    .dram_wr_last(),
    .dram_rd_valid(1'b0),
    .dram_rd_ready(),
    .dram_rd_data(64'd0),
    .dram_rd_last(1'b0),
    .bist_active(1'b0),
    .bist_cmd_valid(1'b0),
    .bist_cmd_write(1'b0),
    .bist_cmd_addr(8'd0),
    .bist_cmd_data(1'b0),
    .bist_cmd_shift(1'b0),
    .bist_cmd_clear(1'b0),
    .bist_status_in(1'b0),
    .bist_status_out(),
    .idle(),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // Shift clock
  // Both clocks change in the same process, so no flop sees one edge before the other.
  initial begin
    forever begin
      #(PERIOD / 2);
      clk = 1'b1;
      ring_clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
      ring_clk = 1'b0;
    end
  end

  // Patterns and samples
  // pattern[e] is at scan_in when edge e rises, sample[e] is read at scan_out just before edge e + 1.
  bit   pattern [CHAINS][];
  logic sample [CHAINS][];

  function automatic void make_patterns();
    int unsigned state = seed;
    for (int k = 0; k < CHAINS; k++) begin
      pattern[k] = new[cycles + 1];
      for (int e = 1; e <= cycles; e++) begin
        if (e <= max_length + PREAMBLE_BITS) begin
          pattern[k][e] = ((e - 1 + k) % 4) >= 2;
        end else begin
          state = state * 1103515245 + 12345;
          pattern[k][e] = state[16];
        end
      end
      sample[k] = new[cycles + 1];
    end
  endfunction

  // Chain measurement
  // The chain starts all X, so the first known sample gives the length in flops. Every later sample must
  // then equal the bit shifted in that many edges earlier, inverted once for each SDFHx1 (only QN).
  int lengths [CHAINS];
  int errors = 0;

  function automatic int first_known(int k);
    for (int e = 1; e <= cycles; e++) begin
      if (!$isunknown(sample[k][e])) begin
        return e;
      end
    end
    return 0;
  endfunction

  // Samples from edge `from` on that disagree with a delay of `delay` flops and inversion `invert`,
  // counted up to `limit`
  function automatic int misses(int k, int delay, bit invert, int from, int limit);
    int count = 0;
    for (int e = from; e <= cycles && count < limit; e++) begin
      if (e - delay + 1 < 1) begin
        continue;
      end
      if ($isunknown(sample[k][e]) || sample[k][e] !== (pattern[k][e - delay + 1] ^ invert)) begin
        count++;
      end
    end
    return count;
  endfunction

  // The delay and inversion that the random part of the pattern fits, or 0
  function automatic int fitted_delay(int k, int guess, output bit invert);
    int random_from = max_length + PREAMBLE_BITS + 1;
    for (int step = 0; step <= max_length; step++) begin
      int delay = (step == 0) ? guess : step;
      if (delay < 1 || (step != 0 && step == guess)) begin
        continue;
      end
      for (int polarity = 0; polarity < 2; polarity++) begin
        if (misses(k, delay, polarity[0], random_from + delay - 1, 1) == 0) begin
          invert = polarity[0];
          return delay;
        end
      end
    end
    invert = 1'b0;
    return 0;
  endfunction

  task automatic check_chain(int k);
    int known;
    int delay;
    bit invert;
    int wrong;

    known = first_known(k);
    delay = fitted_delay(k, known, invert);
    lengths[k] = delay;
    if (known == 0) begin
      $error("chain %0d: scan_out stays unknown for %0d edges (broken or longer than max_length)", k, cycles);
      errors++;
      return;
    end
    if (delay == 0) begin
      $error("chain %0d: no delay up to %0d flops fits the random pattern (first known sample at edge %0d)",
             k, max_length, known);
      errors++;
      return;
    end
    wrong = misses(k, delay, invert, delay, cycles);
    $display("SCAN chain %0d length %0d inverted %0d first_known %0d mismatches %0d", k, delay, invert, known, wrong);
    if (known != delay) begin
      $error("chain %0d: first known sample at edge %0d, but the pattern fits a delay of %0d flops", k, known, delay);
      errors++;
    end
    if (invert != delay[0]) begin
      $error("chain %0d: %0d flops should %0s the data, but scan_out is %0s", k, delay,
             delay[0] ? "invert" : "keep", invert ? "inverted" : "not inverted");
      errors++;
    end
    if (wrong != 0) begin
      $error("chain %0d: %0d samples after the first known one disagree with a delay of %0d (bit lost or doubled)",
             k, wrong, delay);
      errors++;
    end
  endtask

  task automatic check_balance();
    int shortest = lengths[0];
    int longest = lengths[0];
    int total = 0;
    for (int k = 0; k < CHAINS; k++) begin
      shortest = (lengths[k] < shortest) ? lengths[k] : shortest;
      longest = (lengths[k] > longest) ? lengths[k] : longest;
      total += lengths[k];
    end
    $display("SCAN total %0d shortest %0d longest %0d expected_total %0d", total, shortest, longest, expected_total);
    if (shortest == 0 || (longest - shortest) * 1000 > balance_permille * shortest) begin
      $error("chains differ by more than %0d permille: %0d to %0d flops", balance_permille, shortest, longest);
      errors++;
    end
    if (expected_total != 0 && total != expected_total) begin
      $error("chains hold %0d flops in all, the netlist has %0d scan flops", total, expected_total);
      errors++;
    end
  endtask

`ifdef CLUSTER
  // Chain order through the partitions
  // Every DPU runs the same netlist, so chain k is equally long in each of them. The edge at which a DPU's
  // scan output first becomes known then grows by that length from one DPU to the next in chain order, and
  // what the chain holds beyond the last DPU is the top's segment.
  task automatic check_order(int k);
    int span;
    int top_segment;
    string order = "";
    span = dpu_known[CHAIN_ORDER[1]][k] - dpu_known[CHAIN_ORDER[0]][k];
    top_segment = lengths[k] - dpu_known[CHAIN_ORDER[DPUS-1]][k];
    for (int p = 0; p < DPUS; p++) begin
      order = {order, $sformatf(" %0d", dpu_known[CHAIN_ORDER[p]][k])};
    end
    $display("SCAN chain %0d top segment %0d flops, %0d flops a DPU, DPU 0 1 2 3 7 6 5 4 end at edges%0s",
             k, top_segment, span, order);
    for (int p = 1; p < DPUS; p++) begin
      if (dpu_known[CHAIN_ORDER[p]][k] - dpu_known[CHAIN_ORDER[p - 1]][k] != span) begin
        $error("chain %0d: DPU %0d does not follow DPU %0d with %0d flops", k, CHAIN_ORDER[p], CHAIN_ORDER[p - 1],
               span);
        errors++;
      end
    end
    if (span <= 0 || top_segment < 0 || dpu_known[CHAIN_ORDER[0]][k] != span) begin
      $error("chain %0d: the partitions are not in the order 0 1 2 3 7 6 5 4 from scan_in", k);
      errors++;
    end
  endtask
`endif

  // Run
  initial begin
    void'($value$plusargs("max_length=%d", max_length));
    void'($value$plusargs("random_bits=%d", random_bits));
    void'($value$plusargs("expected_total=%d", expected_total));
    void'($value$plusargs("balance_permille=%d", balance_permille));
    void'($value$plusargs("seed=%d", seed));
    cycles = 2 * max_length + PREAMBLE_BITS + random_bits;
    make_patterns();

    for (int e = 1; e <= cycles; e++) begin
      for (int k = 0; k < CHAINS; k++) begin
        scan_in[k] = pattern[k][e];
      end
      @(posedge clk);
      #(PERIOD * 0.8);
      for (int k = 0; k < CHAINS; k++) begin
        sample[k][e] = scan_out[k];
`ifdef CLUSTER
        for (int d = 0; d < DPUS; d++) begin
          if (dpu_known[d][k] == 0 && !$isunknown(dpu_scan_out[d][k])) begin
            dpu_known[d][k] = e;
          end
        end
`endif
      end
    end

    for (int k = 0; k < CHAINS; k++) begin
      check_chain(k);
`ifdef CLUSTER
      check_order(k);
`endif
    end
    check_balance();
    $display("SCAN %0s after %0d shift cycles", errors == 0 ? "PASS" : "FAIL", cycles);
    $finish;
  end

endmodule
