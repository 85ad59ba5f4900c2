// Execute stage (EX).
// The ALU, the branch compare, the effective address and the branch and jump targets are computed
// from the registered operands, and every fault is found here, so MA only arbitrates. A faulting
// instruction leaves with its cause and no register or memory access, and MA writes back its own PC.
// The working memory bank is decoded and registered here, so that MA arbitrates on registered
// requests, and a good DMA descriptor of non-zero length is registered for the engine.
module dpu_execute
  import dpu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // RR stage controls
  input  logic rr_valid,
  input  logic [TID_W-1:0] rr_thread,
  input  logic [PC_W-1:2] rr_pc,
  input  logic rr_marked,
  input  logic [3:0] rr_rd,
  input  logic rr_rd_write,
  input  logic [31:0] rr_imm,
  input  logic [2:0] rr_funct3,
  input  logic rr_alt,
  input  logic rr_use_imm,
  input  logic rr_auipc,
  input  logic rr_jal,
  input  logic rr_jalr,
  input  logic rr_branch,
  input  logic rr_load,
  input  logic rr_store,
  input  logic rr_dma,
  input  logic rr_halt,
  input  logic rr_illegal,

  // operands, registered in the register file
  input  logic [31:0] rs1_value,
  input  logic [31:0] rs2_value,

  // MA stage
  output logic ma_valid,
  output logic [TID_W-1:0] ma_thread,
  output logic ma_marked,
  output logic [PC_W-1:2] ma_pc,
  output logic [PC_W-1:2] ma_next_pc,
  output logic ma_fault,
  output logic ma_stop,
  output cause_t ma_cause,
  output logic ma_sleep,
  output logic ma_mem_req,
  output logic ma_mem_write,
  output logic [WMEM_BANKS-1:0] ma_mem_bank,
  output logic [WMEM_ROW_W-1:0] ma_mem_row,
  output logic [1:0] ma_mem_lane,
  output logic [1:0] ma_mem_offset,
  output logic [1:0] ma_mem_size,
  output logic ma_mem_unsigned,
  output logic [31:0] ma_store_data,
  output logic [3:0] ma_store_mask,
  output logic ma_rd_write,
  output logic [3:0] ma_rd,
  output logic [31:0] ma_result,

  // DMA start
  output logic dma_start_valid,
  output logic [TID_W-1:0] dma_start_thread,
  output logic [31:0] dma_start_dram_addr,
  output logic [31:0] dma_start_ctrl
);

  logic ex_valid;
  logic [TID_W-1:0] ex_thread;
  logic [PC_W-1:2] ex_pc;
  logic ex_marked;
  logic [3:0] ex_rd;
  logic ex_rd_write;
  logic [31:0] ex_imm;
  logic [2:0] ex_funct3;
  logic ex_alt;
  logic ex_use_imm;
  logic ex_auipc;
  logic ex_jal;
  logic ex_jalr;
  logic ex_branch;
  logic ex_load;
  logic ex_store;
  logic ex_dma;
  logic ex_halt;
  logic ex_illegal;

  logic [31:0] operand_b;
  logic [31:0] sum;
  logic [31:0] shifted;
  logic equal;
  logic less_signed;
  logic less_unsigned;
  logic [31:0] alu_result;
  logic [31:0] pc_byte;
  logic [31:0] pc_target;
  logic [31:0] address;
  logic [PC_W-1:2] pc_sequential;
  logic [31:0] link;
  logic branch_taken;
  logic jump;
  logic [31:0] jump_target;
  logic jump_bad;
  logic memory;
  logic misaligned;
  logic out_of_range;
  logic [12:0] dma_end;
  logic dma_bad;
  logic dma_empty;
  logic fault;
  cause_t cause;
  logic [31:0] result;
  logic [31:0] store_data;
  logic [3:0] store_mask;

  // RR to EX
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ex_valid <= 1'b0;
      ex_thread <= '0;
      ex_pc <= '0;
      ex_marked <= 1'b0;
      ex_rd <= '0;
      ex_rd_write <= 1'b0;
      ex_imm <= '0;
      ex_funct3 <= '0;
      ex_alt <= 1'b0;
      ex_use_imm <= 1'b0;
      ex_auipc <= 1'b0;
      ex_jal <= 1'b0;
      ex_jalr <= 1'b0;
      ex_branch <= 1'b0;
      ex_load <= 1'b0;
      ex_store <= 1'b0;
      ex_dma <= 1'b0;
      ex_halt <= 1'b0;
      ex_illegal <= 1'b0;
    end else begin
      ex_valid <= rr_valid;
      ex_thread <= rr_thread;
      ex_pc <= rr_pc;
      ex_marked <= rr_marked;
      ex_rd <= rr_rd;
      ex_rd_write <= rr_rd_write;
      ex_imm <= rr_imm;
      ex_funct3 <= rr_funct3;
      ex_alt <= rr_alt;
      ex_use_imm <= rr_use_imm;
      ex_auipc <= rr_auipc;
      ex_jal <= rr_jal;
      ex_jalr <= rr_jalr;
      ex_branch <= rr_branch;
      ex_load <= rr_load;
      ex_store <= rr_store;
      ex_dma <= rr_dma;
      ex_halt <= rr_halt;
      ex_illegal <= rr_illegal;
    end
  end

  // ALU
  assign operand_b = ex_use_imm ? ex_imm : rs2_value;
  assign sum = ex_alt && ex_funct3 == 3'b000 ? rs1_value - operand_b : rs1_value + operand_b;
  assign equal = rs1_value == operand_b;
  assign less_signed = $signed(rs1_value) < $signed(operand_b);
  assign less_unsigned = rs1_value < operand_b;

  always_comb begin
    if (ex_funct3 == 3'b001) begin
      shifted = rs1_value << operand_b[4:0];
    end else if (ex_alt) begin
      shifted = 32'($signed(rs1_value) >>> operand_b[4:0]);
    end else begin
      shifted = rs1_value >> operand_b[4:0];
    end
  end

  always_comb begin
    case (ex_funct3)
      3'b000: alu_result = sum;
      3'b010: alu_result = {31'b0, less_signed};
      3'b011: alu_result = {31'b0, less_unsigned};
      3'b100: alu_result = rs1_value ^ operand_b;
      3'b110: alu_result = rs1_value | operand_b;
      3'b111: alu_result = rs1_value & operand_b;
      default: alu_result = shifted;
    endcase
  end

  // branch compare
  always_comb begin
    case (ex_funct3)
      3'b000: branch_taken = equal;
      3'b001: branch_taken = !equal;
      3'b100: branch_taken = less_signed;
      3'b101: branch_taken = !less_signed;
      3'b110: branch_taken = less_unsigned;
      default: branch_taken = !less_unsigned;
    endcase
  end

  // Sequential execution wraps at the end of instruction memory, but the link value is pc + 4
  // unwrapped, as RISC-V defines it, so a jal at 0x1ffc links to 0x2000.
  assign pc_byte = 32'({ex_pc, 2'b00});
  assign pc_target = pc_byte + ex_imm;
  assign address = rs1_value + ex_imm;
  assign pc_sequential = ex_pc + 1'b1;
  assign link = pc_byte + 32'd4;
  assign jump = ex_jal || ex_jalr || (ex_branch && branch_taken);
  assign jump_target = ex_jalr ? {address[31:1], 1'b0} : pc_target;
  assign jump_bad = jump && (jump_target[1:0] != 2'b00 || jump_target[31:PC_W] != '0);

  // load and store checks
  assign memory = ex_load || ex_store;
  assign misaligned = (ex_funct3[1:0] == 2'b01 && address[0]) || (ex_funct3[1:0] == 2'b10 && address[1:0] != 2'b00);
  assign out_of_range = address[31:WMEM_BYTE_W] != '0;

  // DMA descriptor checks
  assign dma_end = 13'(rs2_value[10:0]) + 13'(rs2_value[22:11]);
  assign dma_bad = rs1_value[3:0] != 4'd0 || dma_end > 13'(WMEM_WORDS);
  assign dma_empty = rs2_value[22:11] == '0;

  // fault and cause
  always_comb begin
    fault = 1'b1;
    cause = CAUSE_NONE;
    if (ex_illegal) begin
      cause = CAUSE_ILLEGAL;
    end else if (memory && misaligned) begin
      cause = CAUSE_MISALIGNED;
    end else if (memory && out_of_range) begin
      cause = CAUSE_RANGE;
    end else if (jump_bad) begin
      cause = CAUSE_JUMP;
    end else if (ex_dma && dma_bad) begin
      cause = CAUSE_DMA;
    end else begin
      fault = 1'b0;
    end
  end

  // result
  always_comb begin
    if (ex_jal || ex_jalr) begin
      result = link;
    end else if (ex_auipc) begin
      result = pc_target;
    end else begin
      result = alu_result;
    end
  end

  // store data and byte mask
  always_comb begin
    case (ex_funct3[1:0])
      2'b00: begin
        store_data = {4{rs2_value[7:0]}};
        store_mask = 4'b0001 << address[1:0];
      end
      2'b01: begin
        store_data = {2{rs2_value[15:0]}};
        store_mask = address[1] ? 4'b1100 : 4'b0011;
      end
      default: begin
        store_data = rs2_value;
        store_mask = 4'b1111;
      end
    endcase
  end

  // EX to MA
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ma_valid <= 1'b0;
      ma_thread <= '0;
      ma_marked <= 1'b0;
      ma_pc <= '0;
      ma_next_pc <= '0;
      ma_fault <= 1'b0;
      ma_stop <= 1'b0;
      ma_cause <= CAUSE_NONE;
      ma_sleep <= 1'b0;
      ma_mem_req <= 1'b0;
      ma_mem_write <= 1'b0;
      ma_mem_bank <= '0;
      ma_mem_row <= '0;
      ma_mem_lane <= '0;
      ma_mem_offset <= '0;
      ma_mem_size <= '0;
      ma_mem_unsigned <= 1'b0;
      ma_store_data <= '0;
      ma_store_mask <= '0;
      ma_rd_write <= 1'b0;
      ma_rd <= '0;
      ma_result <= '0;
      dma_start_valid <= 1'b0;
      dma_start_thread <= '0;
      dma_start_dram_addr <= '0;
      dma_start_ctrl <= '0;
    end else begin
      ma_valid <= ex_valid;
      ma_thread <= ex_thread;
      ma_marked <= ex_marked;
      ma_pc <= ex_pc;
      ma_next_pc <= jump ? jump_target[PC_W-1:2] : pc_sequential;
      ma_fault <= ex_valid && fault;
      ma_stop <= ex_valid && (fault || ex_halt);
      ma_cause <= cause;
      ma_sleep <= ex_valid && ex_dma && !fault && !dma_empty;
      ma_mem_req <= ex_valid && memory && !fault;
      ma_mem_write <= ex_store;
      ma_mem_bank <= WMEM_BANKS'(1) << address[6:4];
      ma_mem_row <= address[14:7];
      ma_mem_lane <= address[3:2];
      ma_mem_offset <= address[1:0];
      ma_mem_size <= ex_funct3[1:0];
      ma_mem_unsigned <= ex_funct3[2];
      ma_store_data <= store_data;
      ma_store_mask <= store_mask;
      ma_rd_write <= ex_valid && ex_rd_write && !fault;
      ma_rd <= ex_rd;
      ma_result <= result;
      dma_start_valid <= ex_valid && ex_dma && !fault && !dma_empty;
      dma_start_thread <= ex_thread;
      dma_start_dram_addr <= rs1_value;
      dma_start_ctrl <= rs2_value;
    end
  end

endmodule
