`timescale 1ns/1ps
// DRAM bank model for one DPU port of the cluster testbench

module dpu_cluster_tb_dram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  port,
  input  logic        checks_on,
  input  logic        cmd_hold,
  input  logic        wr_hold,
  input  logic        rd_hold,
  input  int          stall_permille,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic        cmd_write,
  input  logic [28:0] cmd_addr,
  input  logic [7:0]  cmd_len,
  input  logic        wr_valid,
  output logic        wr_ready,
  input  logic [63:0] wr_data,
  input  logic        wr_last,
  output logic        rd_valid,
  input  logic        rd_ready,
  output logic [63:0] rd_data,
  output logic        rd_last,
  output int          errors,
  output int          read_beats,
  output int          write_beats,
  output int          read_commands,
  output int          write_commands,
  output int          dropped_beats
);

  import dpu_ref_pkg::dram_pattern;

  logic [63:0] store [logic [28:0]];

  logic        rd_valid_q;
  logic [28:0] read_next;
  int          read_left;
  logic [28:0] write_next;
  int          write_left;
  int          reset_edges;
  logic [31:0] lfsr;
  logic        rd_stall;
  logic        wr_stall;

  logic        cmd_waiting;
  logic [37:0] cmd_seen;
  logic        wr_waiting;
  logic [64:0] wr_seen;

  function automatic logic [63:0] peek(logic [28:0] beat);
    if (store.exists(beat)) return store[beat];
    return dram_pattern(beat, 32'(port));
  endfunction

  function automatic void complain(string message);
    errors++;
    $display("[%0t] ERROR: dram%0d %s", $time, port, message);
  endfunction

  function automatic logic [31:0] next_random(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // Ready and valid fall with the pin reset at once, not at the next edge
  assign cmd_ready = rst_n && !cmd_hold;
  assign wr_ready = rst_n && !wr_hold && !wr_stall;
  assign rd_valid = rst_n && rd_valid_q;

  initial begin
    errors = 0;
    read_beats = 0;
    write_beats = 0;
    read_commands = 0;
    write_commands = 0;
    dropped_beats = 0;
    rd_valid_q = 0;
    rd_data = '0;
    rd_last = 0;
    read_left = 0;
    write_left = 0;
    read_next = '0;
    write_next = '0;
    reset_edges = 0;
    lfsr = 32'h1234_5678;
    rd_stall = 0;
    wr_stall = 0;
    cmd_waiting = 0;
    wr_waiting = 0;
    cmd_seen = '0;
    wr_seen = '0;
  end

  always @(posedge clk) begin
    lfsr = next_random(lfsr ^ 32'(port));
    if (!rst_n) begin
      reset_edges++;
      dropped_beats += read_left + write_left;
      read_left = 0;
      write_left = 0;
      rd_valid_q <= 0;
      rd_stall <= 0;
      wr_stall <= 0;
      cmd_waiting = 0;
      wr_waiting = 0;

      // The partitions see the reset one stage after the pins
      if (checks_on && reset_edges > 4 && (cmd_valid || wr_valid || rd_ready))
        complain($sformatf("valid or ready high during rst_n (cmd %b wr %b rd_ready %b)", cmd_valid, wr_valid, rd_ready));
    end else begin
      reset_edges = 0;

      // payload held until the transfer
      if (checks_on && cmd_waiting && (!cmd_valid || {cmd_write, cmd_addr, cmd_len} != cmd_seen))
        complain("command dropped or changed before it was accepted");
      if (checks_on && wr_waiting && (!wr_valid || {wr_last, wr_data} != wr_seen))
        complain("write beat dropped or changed before it was accepted");
      if (checks_on && $isunknown({cmd_valid, wr_valid, rd_ready}))
        complain("unknown valid or ready");

      // read beat taken
      if (rd_valid_q && rd_ready) begin
        read_beats++;
        rd_valid_q <= 0;
      end

      // command
      if (cmd_valid && cmd_ready) begin
        if (checks_on && (cmd_addr[0] || !cmd_len[0]))
          complain($sformatf("command not whole 16-byte words: addr %h len %0d", cmd_addr, cmd_len));
        if (cmd_write) begin
          write_commands++;
          if (write_left > 0)
            complain("second write command before the first one's data was complete");
          write_next = cmd_addr;
          write_left = int'(cmd_len) + 1;
        end else begin
          read_commands++;
          if (read_left > 0 || (rd_valid_q && !rd_ready))
            complain("second read command before the first one's data was complete");
          read_next = cmd_addr;
          read_left = int'(cmd_len) + 1;
        end
      end

      // write beat
      if (wr_valid && wr_ready) begin
        if (write_left == 0) begin
          complain("write beat without a command");
        end else begin
          store[write_next] = wr_data;
          if (checks_on && wr_last != (write_left == 1))
            complain($sformatf("wr_last %b with %0d beats left", wr_last, write_left));
          write_next++;
          write_left--;
          write_beats++;
        end
      end

      // next read beat
      if ((!rd_valid_q || rd_ready) && read_left > 0 && !rd_hold && !rd_stall) begin
        rd_valid_q <= 1;
        rd_data <= peek(read_next);
        rd_last <= (read_left == 1);
        read_next++;
        read_left--;
      end

      rd_stall <= stall_permille > 0 && (lfsr % 1000) < 32'(stall_permille);
      wr_stall <= stall_permille > 0 && ((lfsr >> 12) % 1000) < 32'(stall_permille);
      cmd_waiting = cmd_valid && !cmd_ready;
      cmd_seen = {cmd_write, cmd_addr, cmd_len};
      wr_waiting = wr_valid && !wr_ready;
      wr_seen = {wr_last, wr_data};
    end
  end

endmodule
