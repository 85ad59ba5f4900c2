// DRAM bank model for the DPU testbench

module dpu_tb_dram (
  input  logic        clk,
  input  logic        rst_n,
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
  output logic        rd_last
);

  import dpu_ref_pkg::*;

  // Settings, written by the bench
  int unsigned salt = 0;
  int stall_permille = 0;

  // Contents written by the DPU; everything else reads dram_pattern
  logic [63:0] mem[logic [28:0]];

  // Command log
  longint unsigned log_cycle[$];
  bit log_write[$];
  logic [28:0] log_addr[$];
  logic [7:0] log_len[$];

  // Totals since time zero
  int errors = 0;
  longint unsigned cycle = 0;
  longint unsigned read_beats = 0;
  longint unsigned write_beats = 0;
  longint unsigned commands = 0;

  // Outstanding commands
  bit read_busy = 0;
  logic [28:0] read_addr = '0;
  int read_index = 0;
  int read_total = 0;
  bit read_next = 0;
  logic [28:0] read_next_addr = '0;
  int read_next_total = 0;
  bit write_busy = 0;
  logic [28:0] write_addr = '0;
  int write_index = 0;
  int write_total = 0;

  // Handshake state of the previous edge
  bit reset_seen = 0;
  bit cmd_wait = 0;
  logic [37:0] cmd_held = '0;
  bit wr_wait = 0;
  logic [64:0] wr_held = '0;
  bit read_hold = 0;

  function automatic logic [63:0] read_beat(logic [28:0] beat);
    if (mem.exists(beat)) return mem[beat];
    return dram_pattern(beat, salt);
  endfunction

  function automatic void error(string message);
    errors++;
    if (errors <= 20) $display("ERROR %0t dram cycle %0d: %s", $time, cycle, message);
  endfunction

  function automatic void write_beat();
    logic [28:0] beat;
    write_beats++;
    beat = write_addr + write_index;
    mem[beat] = wr_data;
    write_index++;
    if (wr_last != (write_index == write_total))
      error($sformatf("dram_wr_last %b on beat %0d of %0d", wr_last, write_index, write_total));
    if (write_index == write_total) write_busy = 0;
  endfunction

  function automatic bit chance(int permille);
    return ($urandom_range(999) < permille);
  endfunction

  initial begin
    cmd_ready = 0;
    wr_ready = 0;
    rd_valid = 0;
    rd_data = '0;
    rd_last = 0;
  end

  // Transfers and checks at the rising edge
  always @(posedge clk) begin
    bit read_fire;
    bit write_fire;
    bit cmd_fire;
    cycle++;
    read_fire = rd_valid && rd_ready;
    write_fire = wr_valid && wr_ready;
    cmd_fire = cmd_valid && cmd_ready;
    read_hold = rst_n && rd_valid && !rd_ready;

    if (!rst_n) begin
      if (reset_seen && (cmd_valid || wr_valid || rd_ready))
        error($sformatf("DPU drives cmd_valid %b wr_valid %b rd_ready %b during rst_n", cmd_valid, wr_valid, rd_ready));
      reset_seen = 1;
      read_busy = 0;
      read_next = 0;
      write_busy = 0;
      cmd_wait = 0;
      wr_wait = 0;
    end else begin
      reset_seen = 0;

      // Held payloads
      if (cmd_wait) begin
        if (!cmd_valid) error("dram_cmd_valid dropped before ready");
        else if ({cmd_write, cmd_addr, cmd_len} != cmd_held) error("dram_cmd payload changed before ready");
      end
      if (wr_wait) begin
        if (!wr_valid) error("dram_wr_valid dropped before ready");
        else if ({wr_last, wr_data} != wr_held) error("dram_wr payload changed before ready");
      end
      cmd_wait = cmd_valid && !cmd_ready;
      cmd_held = {cmd_write, cmd_addr, cmd_len};
      wr_wait = wr_valid && !wr_ready;
      wr_held = {wr_last, wr_data};
      if ($isunknown({cmd_valid, wr_valid, rd_ready}))
        error("unknown handshake output on the DRAM port");

      // Read beat
      if (read_fire) begin
        read_beats++;
        read_index++;
        if (read_index == read_total) begin
          read_busy = 0;
          if (read_next) begin
            read_busy = 1;
            read_addr = read_next_addr;
            read_total = read_next_total;
            read_index = 0;
            read_next = 0;
          end
        end
      end

      // A write beat goes to the command in progress, or else to the one
      // arriving with it
      if (write_fire && write_busy) begin
        write_beat();
        write_fire = 0;
      end
      if (write_fire && !(cmd_fire && cmd_write))
        error($sformatf("write beat %h without a write command", wr_data));

      // Command
      if (cmd_fire) begin
        commands++;
        log_cycle.push_back(cycle);
        log_write.push_back(cmd_write);
        log_addr.push_back(cmd_addr);
        log_len.push_back(cmd_len);
        if (cmd_write) begin
          if (write_busy) error("second write command before the first one's data is complete");
          write_busy = 1;
          write_addr = cmd_addr;
          write_index = 0;
          write_total = cmd_len + 1;
        end else begin
          if (read_busy) begin
            error("second read command before the first one's data is complete");
            read_next = 1;
            read_next_addr = cmd_addr;
            read_next_total = cmd_len + 1;
          end else begin
            read_busy = 1;
            read_addr = cmd_addr;
            read_index = 0;
            read_total = cmd_len + 1;
          end
        end
      end
      if (write_fire && write_busy) write_beat();
    end
  end

  // Bank side outputs change at the falling edge
  always @(negedge clk) begin
    if (!rst_n) begin
      cmd_ready = 0;
      wr_ready = 0;
      rd_valid = 0;
      rd_last = 0;
    end else begin
      cmd_ready = !chance(stall_permille);
      wr_ready = !chance(stall_permille);
      if (read_hold) begin
        // a beat on offer stays until taken
      end else if (read_busy && !chance(stall_permille)) begin
        rd_valid = 1;
        rd_data = read_beat(read_addr + read_index);
        rd_last = (read_index == read_total - 1);
      end else begin
        rd_valid = 0;
        rd_last = 0;
      end
    end
  end

endmodule
