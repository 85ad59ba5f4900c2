// IEEE 1149.1 test access port of the cluster, with IDCODE, BYPASS and the two BIST instructions.
// One 100-bit shift register serves every data register, with tdi entering at the top of the selected length.
// BIST_START flips a toggle that the sequencer detects on clk. BIST_STATUS captures done, busy and refused
// through synchronizers, and takes the fail bits from clk only when the synchronized done says they are stable.
module cluster_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  output logic        bist_start_toggle,
  input  logic        bist_done,
  input  logic        bist_busy,
  input  logic        bist_refused,
  input  logic [95:0] bist_fail
);

  localparam logic [31:0] IDCODE_VALUE = 32'h1d8c_0001;
  localparam int STATUS_LENGTH = 100;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_START = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t state;
  tap_state_t state_next;

  // Controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
      default: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Instruction register
  logic [3:0] ir_shift;
  logic [3:0] ir;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= 4'b0000;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // The instruction and the start request change on the falling edge in their Update states, as the
  // standard asks, so a reset that comes after that edge no longer takes them back.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      ir <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      ir <= ir_shift;
    end
  end

  // BIST state into tck
  logic done_sync;
  logic busy_sync;
  logic refused_sync;

  sync_bit #(
    .RESET_VALUE(1'b0)
  ) u_done_sync (
    .clk(tck),
    .rst_n(trst_n),
    .d(bist_done),
    .q(done_sync)
  );

  sync_bit #(
    .RESET_VALUE(1'b0)
  ) u_busy_sync (
    .clk(tck),
    .rst_n(trst_n),
    .d(bist_busy),
    .q(busy_sync)
  );

  sync_bit #(
    .RESET_VALUE(1'b0)
  ) u_refused_sync (
    .clk(tck),
    .rst_n(trst_n),
    .d(bist_refused),
    .q(refused_sync)
  );

  // The fail bits are held still from done until the next run's shift phase, thousands of clk cycles later
  logic [95:0] fail_stable;

  assign fail_stable = done_sync ? bist_fail : '0;

  // Data registers
  logic                     select_idcode;
  logic                     select_status;
  logic [STATUS_LENGTH-1:0] dr_shift;
  logic [STATUS_LENGTH-1:0] dr_shifted;
  logic [STATUS_LENGTH-1:0] dr_capture;

  assign select_idcode = (ir == IR_IDCODE);
  assign select_status = (ir == IR_BIST_STATUS);

  always_comb begin
    dr_capture = '0;
    if (select_idcode) begin
      dr_capture[31:0] = IDCODE_VALUE;
    end else if (select_status) begin
      dr_capture = {fail_stable, |fail_stable, refused_sync, busy_sync, done_sync};
    end
  end

  // tdi enters at bit 31 for IDCODE, bit 99 for BIST_STATUS and bit 0 for the one-bit registers
  always_comb begin
    dr_shifted = {tdi, dr_shift[STATUS_LENGTH-1:1]};
    if (select_idcode) begin
      dr_shifted[31] = tdi;
    end else if (!select_status) begin
      dr_shifted[0] = tdi;
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      dr_shift <= dr_capture;
    end else if (state == SHIFT_DR) begin
      dr_shift <= dr_shifted;
    end
  end

  // BIST start
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_start_toggle <= 1'b0;
    end else if ((state == UPDATE_DR) && (ir == IR_BIST_START) && dr_shift[0]) begin
      bist_start_toggle <= !bist_start_toggle;
    end
  end

  // Test data out on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
