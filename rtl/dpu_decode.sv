// Instruction decode (DE).
// The register file read addresses are taken straight from the instruction register, so the
// macros capture them at the end of DE. The decoded controls, the immediate and the illegal
// instruction flag are registered for RR. csrr of mhartid is decoded as an add of x0 and an
// immediate that holds dpu_id * 16 + thread.
module dpu_decode
  import dpu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [2:0] dpu_id,

  // instruction register
  input  logic ir_valid,
  input  logic [31:0] ir,
  input  logic [TID_W-1:0] ir_thread,
  input  logic [PC_W-1:2] ir_pc,
  input  logic ir_marked,

  // register file read port addresses
  output logic rf_read_enable,
  output logic [TID_W+2:0] rf_read_addr1,
  output logic [TID_W+2:0] rf_read_addr2,

  // RR stage
  output logic rr_valid,
  output logic [TID_W-1:0] rr_thread,
  output logic [PC_W-1:2] rr_pc,
  output logic rr_marked,
  output logic rr_rs1_zero,
  output logic rr_rs1_high,
  output logic rr_rs2_zero,
  output logic rr_rs2_high,
  output logic [3:0] rr_rd,
  output logic rr_rd_write,
  output logic [31:0] rr_imm,
  output logic [2:0] rr_funct3,
  output logic rr_alt,
  output logic rr_use_imm,
  output logic rr_auipc,
  output logic rr_jal,
  output logic rr_jalr,
  output logic rr_branch,
  output logic rr_load,
  output logic rr_store,
  output logic rr_dma,
  output logic rr_halt,
  output logic rr_illegal
);

  localparam logic [6:0] OPCODE_LOAD = 7'b0000011;
  localparam logic [6:0] OPCODE_CUSTOM0 = 7'b0001011;
  localparam logic [6:0] OPCODE_MISC_MEM = 7'b0001111;
  localparam logic [6:0] OPCODE_OP_IMM = 7'b0010011;
  localparam logic [6:0] OPCODE_AUIPC = 7'b0010111;
  localparam logic [6:0] OPCODE_STORE = 7'b0100011;
  localparam logic [6:0] OPCODE_OP = 7'b0110011;
  localparam logic [6:0] OPCODE_LUI = 7'b0110111;
  localparam logic [6:0] OPCODE_BRANCH = 7'b1100011;
  localparam logic [6:0] OPCODE_JALR = 7'b1100111;
  localparam logic [6:0] OPCODE_JAL = 7'b1101111;
  localparam logic [6:0] OPCODE_SYSTEM = 7'b1110011;
  localparam logic [11:0] CSR_MHARTID = 12'hf14;

  logic [6:0] opcode;
  logic [4:0] rd;
  logic [2:0] funct3;
  logic [4:0] rs1;
  logic [4:0] rs2;
  logic [6:0] funct7;
  logic rd_ok;
  logic rs1_ok;
  logic rs2_ok;
  logic legal;
  logic writes_rd;
  logic rs1_forced_zero;
  logic [31:0] imm;
  logic [2:0] funct3_used;
  logic alt;
  logic use_imm;
  logic is_auipc;
  logic is_jal;
  logic is_jalr;
  logic is_branch;
  logic is_load;
  logic is_store;
  logic is_dma;
  logic is_halt;

  assign opcode = ir[6:0];
  assign rd = ir[11:7];
  assign funct3 = ir[14:12];
  assign rs1 = ir[19:15];
  assign rs2 = ir[24:20];
  assign funct7 = ir[31:25];
  assign rd_ok = !rd[4];
  assign rs1_ok = !rs1[4];
  assign rs2_ok = !rs2[4];

  // register file addresses, {thread, reg[3:1]}
  assign rf_read_enable = ir_valid;
  assign rf_read_addr1 = {ir_thread, rs1[3:1]};
  assign rf_read_addr2 = {ir_thread, rs2[3:1]};

  // decode
  always_comb begin
    legal = 1'b0;
    writes_rd = 1'b0;
    rs1_forced_zero = 1'b0;
    imm = {{20{ir[31]}}, ir[31:20]};
    funct3_used = funct3;
    alt = 1'b0;
    use_imm = 1'b0;
    is_auipc = 1'b0;
    is_jal = 1'b0;
    is_jalr = 1'b0;
    is_branch = 1'b0;
    is_load = 1'b0;
    is_store = 1'b0;
    is_dma = 1'b0;
    is_halt = 1'b0;

    case (opcode)
      OPCODE_LUI: begin
        legal = rd_ok;
        writes_rd = 1'b1;
        rs1_forced_zero = 1'b1;
        imm = {ir[31:12], 12'b0};
        funct3_used = 3'b000;
        use_imm = 1'b1;
      end

      OPCODE_AUIPC: begin
        legal = rd_ok;
        writes_rd = 1'b1;
        imm = {ir[31:12], 12'b0};
        is_auipc = 1'b1;
      end

      OPCODE_JAL: begin
        legal = rd_ok;
        writes_rd = 1'b1;
        imm = {{11{ir[31]}}, ir[31], ir[19:12], ir[20], ir[30:21], 1'b0};
        is_jal = 1'b1;
      end

      OPCODE_JALR: begin
        legal = funct3 == 3'b000 && rd_ok && rs1_ok;
        writes_rd = 1'b1;
        is_jalr = 1'b1;
      end

      OPCODE_BRANCH: begin
        legal = funct3[2:1] != 2'b01 && rs1_ok && rs2_ok;
        imm = {{19{ir[31]}}, ir[31], ir[7], ir[30:25], ir[11:8], 1'b0};
        is_branch = 1'b1;
      end

      OPCODE_LOAD: begin
        legal = funct3 != 3'b011 && funct3[2:1] != 2'b11 && rd_ok && rs1_ok;
        writes_rd = 1'b1;
        is_load = 1'b1;
      end

      OPCODE_STORE: begin
        legal = !funct3[2] && funct3[1:0] != 2'b11 && rs1_ok && rs2_ok;
        imm = {{20{ir[31]}}, ir[31:25], ir[11:7]};
        is_store = 1'b1;
      end

      OPCODE_OP_IMM: begin
        case (funct3)
          3'b001: legal = funct7 == 7'b0000000;
          3'b101: legal = funct7 == 7'b0000000 || funct7 == 7'b0100000;
          default: legal = 1'b1;
        endcase
        legal = legal && rd_ok && rs1_ok;
        writes_rd = 1'b1;
        alt = funct3 == 3'b101 && ir[30];
        use_imm = 1'b1;
      end

      OPCODE_OP: begin
        legal = funct7 == 7'b0000000 || (funct7 == 7'b0100000 && (funct3 == 3'b000 || funct3 == 3'b101));
        legal = legal && rd_ok && rs1_ok && rs2_ok;
        writes_rd = 1'b1;
        alt = ir[30];
      end

      // fence and fence.i do nothing
      OPCODE_MISC_MEM: begin
        legal = funct3[2:1] == 2'b00;
      end

      // only csrr rd, mhartid
      OPCODE_SYSTEM: begin
        legal = funct3 == 3'b010 && ir[31:20] == CSR_MHARTID && rs1 == 5'd0 && rd_ok;
        writes_rd = 1'b1;
        rs1_forced_zero = 1'b1;
        imm = 32'({dpu_id, 4'(ir_thread)});
        funct3_used = 3'b000;
        use_imm = 1'b1;
      end

      OPCODE_CUSTOM0: begin
        if (funct3 == 3'b000) begin
          legal = rd == 5'd0 && rs1_ok && rs2_ok;
          is_dma = 1'b1;
        end else if (funct3 == 3'b001) begin
          legal = ir[31:15] == '0 && rd == 5'd0;
          is_halt = 1'b1;
        end
      end

      default: begin
        legal = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rr_valid <= 1'b0;
      rr_thread <= '0;
      rr_pc <= '0;
      rr_marked <= 1'b0;
      rr_rs1_zero <= 1'b0;
      rr_rs1_high <= 1'b0;
      rr_rs2_zero <= 1'b0;
      rr_rs2_high <= 1'b0;
      rr_rd <= '0;
      rr_rd_write <= 1'b0;
      rr_imm <= '0;
      rr_funct3 <= '0;
      rr_alt <= 1'b0;
      rr_use_imm <= 1'b0;
      rr_auipc <= 1'b0;
      rr_jal <= 1'b0;
      rr_jalr <= 1'b0;
      rr_branch <= 1'b0;
      rr_load <= 1'b0;
      rr_store <= 1'b0;
      rr_dma <= 1'b0;
      rr_halt <= 1'b0;
      rr_illegal <= 1'b0;
    end else begin
      rr_valid <= ir_valid;
      rr_thread <= ir_thread;
      rr_pc <= ir_pc;
      rr_marked <= ir_marked;
      rr_rs1_zero <= rs1_forced_zero || rs1 == 5'd0;
      rr_rs1_high <= rs1[0];
      rr_rs2_zero <= rs2 == 5'd0;
      rr_rs2_high <= rs2[0];
      rr_rd <= rd[3:0];
      rr_rd_write <= legal && writes_rd && rd != 5'd0;
      rr_imm <= imm;
      rr_funct3 <= funct3_used;
      rr_alt <= alt;
      rr_use_imm <= use_imm;
      rr_auipc <= legal && is_auipc;
      rr_jal <= legal && is_jal;
      rr_jalr <= legal && is_jalr;
      rr_branch <= legal && is_branch;
      rr_load <= legal && is_load;
      rr_store <= legal && is_store;
      rr_dma <= legal && is_dma;
      rr_halt <= legal && is_halt;
      rr_illegal <= !legal;
    end
  end

endmodule
