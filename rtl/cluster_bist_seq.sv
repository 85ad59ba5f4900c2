// Memory BIST sequencer on clk.
// A start from the TAP first holds off the host link and the ring, then is accepted only if every DPU is idle and
// both are empty; otherwise the sticky refused flag is set. An accepted run raises bist_active, clears the collars,
// sends March C- over 256 addresses to all collars at once, and then shifts the 96 fail bits out of the status
// chain, taking each bit in the cycle that the collars shift, into a status register ordered by DPU number.
module cluster_bist_seq #(
  parameter int COMMAND_DELAY = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  // Start request from the TAP, on tck
  input  logic        start_toggle,
  input  logic        tap_rst_n,

  // Conditions for a start
  input  logic        cluster_quiet,
  input  logic        west_empty,
  input  logic        ring_busy,

  // To the host link, the ring master and the collars
  output logic        hold_off,
  output logic        bist_active,
  output logic        bist_cmd_valid,
  output logic        bist_cmd_write,
  output logic [7:0]  bist_cmd_addr,
  output logic        bist_cmd_data,
  output logic        bist_cmd_shift,
  output logic        bist_cmd_clear,
  output logic        bist_status_in,
  input  logic        bist_status_out,

  // Status for the TAP
  output logic        done,
  output logic        busy,
  output logic        refused,
  output logic [95:0] fail
);

  // The hold-off must outlast the ring master seeing it (up to three ring_clk cycles), one more access being
  // taken there, and its busy flag crossing back into clk: about 45 ns, so we wait 48 cycles (60 ns)
  localparam int HOLD_CYCLES = 48;
  localparam int OPEN_CYCLES = 8;
  localparam int DRAIN_CYCLES = 8;
  localparam int FINISH_CYCLES = COMMAND_DELAY + 2;
  localparam int CHAIN_LENGTH = 96;
  localparam int MACROS = 12;
  localparam int START_SETTLE = 7;

  // Position of each DPU in the status chain
  localparam int CHAIN_POSITION [8] = '{0, 1, 2, 3, 7, 6, 5, 4};

  typedef enum logic [2:0] {
    IDLE,
    HOLD,
    OPEN,
    CLEAR,
    MARCH,
    DRAIN,
    SHIFT,
    FINISH
  } state_t;

  // Start detection
  // A reset of the TAP also resets the toggle. The TAP's reset is synchronized beside it and the toggle is
  // delayed by two more flops, so a toggle change caused by trst_n always meets the blocking reset first.
  logic       toggle_sync;
  logic       tap_running;
  logic [1:0] toggle_delay;
  logic       toggle_seen;
  logic [2:0] settle_count;
  logic       settled;
  logic       start_request;

  sync_bit #(
    .RESET_VALUE(1'b0)
  ) u_toggle_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(start_toggle),
    .q(toggle_sync)
  );

  sync_bit #(
    .RESET_VALUE(1'b0)
  ) u_tap_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(tap_rst_n),
    .q(tap_running)
  );

  // After rst_n the synchronizer refills from the toggle, which must not count as a start
  assign settled = (settle_count == 3'(START_SETTLE));
  assign start_request = (toggle_delay[1] != toggle_seen) && tap_running && settled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      toggle_delay <= '0;
      toggle_seen <= 1'b0;
      settle_count <= '0;
    end else begin
      toggle_delay <= {toggle_delay[0], toggle_sync};
      toggle_seen <= toggle_delay[1];
      if (!settled) begin
        settle_count <= settle_count + 1'b1;
      end
    end
  end

  // Ring state into clk
  logic ring_busy_sync;

  sync_bit #(
    .RESET_VALUE(1'b0)
  ) u_ring_busy_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(ring_busy),
    .q(ring_busy_sync)
  );

  // March C- operation of an element
  logic [2:0] element;
  logic       second_op;
  logic       op_write;
  logic       op_data;
  logic       two_ops;
  logic       down;

  always_comb begin
    two_ops = (element >= 3'd1) && (element <= 3'd4);
    down = (element == 3'd3) || (element == 3'd4);
    case ({element, second_op})
      {3'd0, 1'b0}: {op_write, op_data} = 2'b10;
      {3'd1, 1'b0}: {op_write, op_data} = 2'b00;
      {3'd1, 1'b1}: {op_write, op_data} = 2'b11;
      {3'd2, 1'b0}: {op_write, op_data} = 2'b01;
      {3'd2, 1'b1}: {op_write, op_data} = 2'b10;
      {3'd3, 1'b0}: {op_write, op_data} = 2'b00;
      {3'd3, 1'b1}: {op_write, op_data} = 2'b11;
      {3'd4, 1'b0}: {op_write, op_data} = 2'b01;
      {3'd4, 1'b1}: {op_write, op_data} = 2'b10;
      default: {op_write, op_data} = 2'b00;
    endcase
  end

  // Sequence
  state_t     state;
  logic [5:0] wait_count;
  logic [7:0] address;
  logic [6:0] shift_count;
  logic       shift_gap;
  logic       element_end;
  logic       environment_quiet;

  // Down elements walk the same count with the address inverted
  assign element_end = (address == 8'd255);
  assign environment_quiet = cluster_quiet && west_empty && !ring_busy_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= '0;
      element <= '0;
      second_op <= 1'b0;
      address <= '0;
      shift_count <= '0;
      shift_gap <= 1'b0;
      hold_off <= 1'b0;
      bist_active <= 1'b0;
      bist_cmd_valid <= 1'b0;
      bist_cmd_write <= 1'b0;
      bist_cmd_addr <= '0;
      bist_cmd_data <= 1'b0;
      bist_cmd_shift <= 1'b0;
      bist_cmd_clear <= 1'b0;
      done <= 1'b0;
      busy <= 1'b0;
      refused <= 1'b0;
    end else begin
      bist_cmd_valid <= 1'b0;
      bist_cmd_write <= 1'b0;
      bist_cmd_data <= 1'b0;
      bist_cmd_shift <= 1'b0;
      bist_cmd_clear <= 1'b0;
      wait_count <= wait_count + 1'b1;

      // A start that arrives during a run is refused, one during the hold-off joins it
      if (start_request && (state != IDLE) && (state != HOLD)) begin
        refused <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (start_request) begin
            state <= HOLD;
            hold_off <= 1'b1;
            wait_count <= '0;
          end
        end

        HOLD: begin
          if (wait_count == 6'(HOLD_CYCLES - 1)) begin
            if (environment_quiet) begin
              state <= OPEN;
              wait_count <= '0;
              bist_active <= 1'b1;
              busy <= 1'b1;
              done <= 1'b0;
              refused <= 1'b0;
            end else begin
              state <= IDLE;
              hold_off <= 1'b0;
              refused <= 1'b1;
            end
          end
        end

        // Root and memory clock gates open before the first command
        OPEN: begin
          if (wait_count == 6'(OPEN_CYCLES - 1)) begin
            state <= CLEAR;
          end
        end

        CLEAR: begin
          bist_cmd_clear <= 1'b1;
          state <= MARCH;
          element <= '0;
          second_op <= 1'b0;
          address <= '0;
        end

        MARCH: begin
          bist_cmd_valid <= 1'b1;
          bist_cmd_write <= op_write;
          bist_cmd_data <= op_data;
          bist_cmd_addr <= down ? ~address : address;
          if (two_ops && !second_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            address <= address + 1'b1;
            if (element_end && (element == 3'd5)) begin
              state <= DRAIN;
              wait_count <= '0;
            end else if (element_end) begin
              element <= element + 1'b1;
            end
          end
        end

        // Let the last compare reach the fail bits
        DRAIN: begin
          if (wait_count == 6'(DRAIN_CYCLES - 1)) begin
            state <= SHIFT;
            shift_count <= '0;
            shift_gap <= 1'b0;
          end
        end

        // One shift every second cycle, so a collar that acts one cycle late still shifts once per bit taken
        SHIFT: begin
          shift_gap <= !shift_gap;
          if (!shift_gap) begin
            bist_cmd_shift <= 1'b1;
            shift_count <= shift_count + 1'b1;
            if (shift_count == 7'(CHAIN_LENGTH - 1)) begin
              state <= FINISH;
              wait_count <= '0;
            end
          end
        end

        default: begin
          if (wait_count == 6'(FINISH_CYCLES - 1)) begin
            state <= IDLE;
            hold_off <= 1'b0;
            bist_active <= 1'b0;
            busy <= 1'b0;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

  // Status chain
  // The bit leaving DPU 4 is taken in the cycle that the collars see the shift, before the shift moves it.
  logic [COMMAND_DELAY-1:0] shift_delay;
  logic [CHAIN_LENGTH-1:0]  chain;

  assign bist_status_in = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_delay <= '0;
      chain <= '0;
    end else begin
      shift_delay <= {shift_delay[COMMAND_DELAY-2:0], bist_cmd_shift};
      if (shift_delay[COMMAND_DELAY-1]) begin
        chain <= {chain[CHAIN_LENGTH-2:0], bist_status_out};
      end
    end
  end

  // chain[p] holds chain position p, counted from the sequencer's output
  for (genvar d = 0; d < 8; d++) begin : g_fail_map
    for (genvar m = 0; m < MACROS; m++) begin : g_macro
      assign fail[MACROS * d + m] = chain[MACROS * CHAIN_POSITION[d] + m];
    end
  end

endmodule
