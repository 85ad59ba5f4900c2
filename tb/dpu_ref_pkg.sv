// Untimed reference model of one DPU and instruction encoders for test programs

package dpu_ref_pkg;

  import dpu_pkg::*;

  // Ring register addresses
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_RUN = 8'h01;
  localparam logic [7:0] REG_START = 8'h02;
  localparam logic [7:0] REG_STOP = 8'h03;
  localparam logic [7:0] REG_DMA_WAIT = 8'h04;
  localparam logic [7:0] REG_ERROR = 8'h05;
  localparam logic [7:0] REG_STATUS = 8'h06;
  localparam logic [7:0] REG_CYCLES = 8'h08;
  localparam logic [7:0] REG_RETIRED = 8'h09;
  localparam logic [7:0] REG_REPLAYS = 8'h0a;
  localparam logic [7:0] REG_DMA_WORDS = 8'h0b;
  localparam logic [7:0] REG_PC = 8'h10;
  localparam logic [7:0] REG_CAUSE = 8'h20;

  // Ring answer status
  localparam logic [1:0] RING_OK = 2'd0;
  localparam logic [1:0] RING_UNMAPPED = 2'd1;
  localparam logic [1:0] RING_RESET = 2'd2;

  // Host address of instruction memory word w
  function automatic logic [11:0] imem_host_addr(int unsigned word);
    return 12'h800 | 12'(word & 9'h1ff);
  endfunction

  // Default DRAM contents, a hash of the beat address
  function automatic logic [63:0] dram_pattern(logic [28:0] beat, int unsigned salt);
    logic [63:0] value;
    value = {35'd0, beat} ^ {salt, 32'h5d50_0000};
    value = value * 64'h9e37_79b9_7f4a_7c15;
    value = value ^ (value >> 29);
    value = value * 64'hbf58_476d_1ce4_e5b9;
    value = value ^ (value >> 32);
    return value;
  endfunction

  // DMA descriptor second operand
  function automatic logic [31:0] dma_desc(int unsigned word, int unsigned words, bit to_dram);
    return {to_dram, 8'd0, 12'(words), 11'(word)};
  endfunction

  // Encoding formats
  function automatic logic [31:0] enc_r(logic [6:0] funct7, int rs2, int rs1, logic [2:0] funct3, int rd, logic [6:0] opcode);
    return {funct7, 5'(rs2), 5'(rs1), funct3, 5'(rd), opcode};
  endfunction

  function automatic logic [31:0] enc_i(logic [31:0] imm, int rs1, logic [2:0] funct3, int rd, logic [6:0] opcode);
    return {imm[11:0], 5'(rs1), funct3, 5'(rd), opcode};
  endfunction

  function automatic logic [31:0] enc_s(logic [31:0] imm, int rs2, int rs1, logic [2:0] funct3, logic [6:0] opcode);
    return {imm[11:5], 5'(rs2), 5'(rs1), funct3, imm[4:0], opcode};
  endfunction

  function automatic logic [31:0] enc_b(logic [31:0] offset, int rs2, int rs1, logic [2:0] funct3);
    return {offset[12], offset[10:5], 5'(rs2), 5'(rs1), funct3, offset[4:1], offset[11], 7'b1100011};
  endfunction

  function automatic logic [31:0] enc_u(logic [31:0] imm20, int rd, logic [6:0] opcode);
    return {imm20[19:0], 5'(rd), opcode};
  endfunction

  function automatic logic [31:0] enc_j(logic [31:0] offset, int rd);
    return {offset[20], offset[10:1], offset[11], offset[19:12], 5'(rd), 7'b1101111};
  endfunction

  // Upper immediates and jumps
  function automatic logic [31:0] enc_lui(int rd, logic [31:0] imm20);
    return enc_u(imm20, rd, 7'b0110111);
  endfunction

  function automatic logic [31:0] enc_auipc(int rd, logic [31:0] imm20);
    return enc_u(imm20, rd, 7'b0010111);
  endfunction

  function automatic logic [31:0] enc_jal(int rd, logic [31:0] offset);
    return enc_j(offset, rd);
  endfunction

  function automatic logic [31:0] enc_jalr(int rd, int rs1, logic [31:0] imm);
    return enc_i(imm, rs1, 3'b000, rd, 7'b1100111);
  endfunction

  // Branches, offset in bytes from the branch
  function automatic logic [31:0] enc_beq(int rs1, int rs2, logic [31:0] offset);
    return enc_b(offset, rs2, rs1, 3'b000);
  endfunction

  function automatic logic [31:0] enc_bne(int rs1, int rs2, logic [31:0] offset);
    return enc_b(offset, rs2, rs1, 3'b001);
  endfunction

  function automatic logic [31:0] enc_blt(int rs1, int rs2, logic [31:0] offset);
    return enc_b(offset, rs2, rs1, 3'b100);
  endfunction

  function automatic logic [31:0] enc_bge(int rs1, int rs2, logic [31:0] offset);
    return enc_b(offset, rs2, rs1, 3'b101);
  endfunction

  function automatic logic [31:0] enc_bltu(int rs1, int rs2, logic [31:0] offset);
    return enc_b(offset, rs2, rs1, 3'b110);
  endfunction

  function automatic logic [31:0] enc_bgeu(int rs1, int rs2, logic [31:0] offset);
    return enc_b(offset, rs2, rs1, 3'b111);
  endfunction

  // Loads and stores, in assembler operand order
  function automatic logic [31:0] enc_lb(int rd, int rs1, logic [31:0] imm);
    return enc_i(imm, rs1, 3'b000, rd, 7'b0000011);
  endfunction

  function automatic logic [31:0] enc_lh(int rd, int rs1, logic [31:0] imm);
    return enc_i(imm, rs1, 3'b001, rd, 7'b0000011);
  endfunction

  function automatic logic [31:0] enc_lw(int rd, int rs1, logic [31:0] imm);
    return enc_i(imm, rs1, 3'b010, rd, 7'b0000011);
  endfunction

  function automatic logic [31:0] enc_lbu(int rd, int rs1, logic [31:0] imm);
    return enc_i(imm, rs1, 3'b100, rd, 7'b0000011);
  endfunction

  function automatic logic [31:0] enc_lhu(int rd, int rs1, logic [31:0] imm);
    return enc_i(imm, rs1, 3'b101, rd, 7'b0000011);
  endfunction

  function automatic logic [31:0] enc_sb(int rs2, int rs1, logic [31:0] imm);
    return enc_s(imm, rs2, rs1, 3'b000, 7'b0100011);
  endfunction

  function automatic logic [31:0] enc_sh(int rs2, int rs1, logic [31:0] imm);
    return enc_s(imm, rs2, rs1, 3'b001, 7'b0100011);
  endfunction

  function automatic logic [31:0] enc_sw(int rs2, int rs1, logic [31:0] imm);
    return enc_s(imm, rs2, rs1, 3'b010, 7'b0100011);
  endfunction

  // Immediate arithmetic
  function automatic logic [31:0] enc_addi(int rd, int rs1, logic [31:0] imm);
    return enc_i(imm, rs1, 3'b000, rd, 7'b0010011);
  endfunction

  function automatic logic [31:0] enc_slti(int rd, int rs1, logic [31:0] imm);
    return enc_i(imm, rs1, 3'b010, rd, 7'b0010011);
  endfunction

  function automatic logic [31:0] enc_sltiu(int rd, int rs1, logic [31:0] imm);
    return enc_i(imm, rs1, 3'b011, rd, 7'b0010011);
  endfunction

  function automatic logic [31:0] enc_xori(int rd, int rs1, logic [31:0] imm);
    return enc_i(imm, rs1, 3'b100, rd, 7'b0010011);
  endfunction

  function automatic logic [31:0] enc_ori(int rd, int rs1, logic [31:0] imm);
    return enc_i(imm, rs1, 3'b110, rd, 7'b0010011);
  endfunction

  function automatic logic [31:0] enc_andi(int rd, int rs1, logic [31:0] imm);
    return enc_i(imm, rs1, 3'b111, rd, 7'b0010011);
  endfunction

  function automatic logic [31:0] enc_slli(int rd, int rs1, int shamt);
    return enc_r(7'b0000000, shamt & 31, rs1, 3'b001, rd, 7'b0010011);
  endfunction

  function automatic logic [31:0] enc_srli(int rd, int rs1, int shamt);
    return enc_r(7'b0000000, shamt & 31, rs1, 3'b101, rd, 7'b0010011);
  endfunction

  function automatic logic [31:0] enc_srai(int rd, int rs1, int shamt);
    return enc_r(7'b0100000, shamt & 31, rs1, 3'b101, rd, 7'b0010011);
  endfunction

  // Register arithmetic
  function automatic logic [31:0] enc_add(int rd, int rs1, int rs2);
    return enc_r(7'b0000000, rs2, rs1, 3'b000, rd, 7'b0110011);
  endfunction

  function automatic logic [31:0] enc_sub(int rd, int rs1, int rs2);
    return enc_r(7'b0100000, rs2, rs1, 3'b000, rd, 7'b0110011);
  endfunction

  function automatic logic [31:0] enc_sll(int rd, int rs1, int rs2);
    return enc_r(7'b0000000, rs2, rs1, 3'b001, rd, 7'b0110011);
  endfunction

  function automatic logic [31:0] enc_slt(int rd, int rs1, int rs2);
    return enc_r(7'b0000000, rs2, rs1, 3'b010, rd, 7'b0110011);
  endfunction

  function automatic logic [31:0] enc_sltu(int rd, int rs1, int rs2);
    return enc_r(7'b0000000, rs2, rs1, 3'b011, rd, 7'b0110011);
  endfunction

  function automatic logic [31:0] enc_xor(int rd, int rs1, int rs2);
    return enc_r(7'b0000000, rs2, rs1, 3'b100, rd, 7'b0110011);
  endfunction

  function automatic logic [31:0] enc_srl(int rd, int rs1, int rs2);
    return enc_r(7'b0000000, rs2, rs1, 3'b101, rd, 7'b0110011);
  endfunction

  function automatic logic [31:0] enc_sra(int rd, int rs1, int rs2);
    return enc_r(7'b0100000, rs2, rs1, 3'b101, rd, 7'b0110011);
  endfunction

  function automatic logic [31:0] enc_or(int rd, int rs1, int rs2);
    return enc_r(7'b0000000, rs2, rs1, 3'b110, rd, 7'b0110011);
  endfunction

  function automatic logic [31:0] enc_and(int rd, int rs1, int rs2);
    return enc_r(7'b0000000, rs2, rs1, 3'b111, rd, 7'b0110011);
  endfunction

  // System, fences and the custom instructions
  function automatic logic [31:0] enc_csrr_mhartid(int rd);
    return enc_i(32'hf14, 0, 3'b010, rd, 7'b1110011);
  endfunction

  function automatic logic [31:0] enc_fence();
    return 32'h0ff0_000f;
  endfunction

  function automatic logic [31:0] enc_fence_i();
    return 32'h0000_100f;
  endfunction

  function automatic logic [31:0] enc_ecall();
    return 32'h0000_0073;
  endfunction

  function automatic logic [31:0] enc_ebreak();
    return 32'h0010_0073;
  endfunction

  function automatic logic [31:0] enc_nop();
    return enc_addi(0, 0, 0);
  endfunction

  function automatic logic [31:0] enc_dma(int rs1, int rs2);
    return enc_r(7'b0000000, rs2, rs1, 3'b000, 0, 7'b0001011);
  endfunction

  function automatic logic [31:0] enc_halt();
    return 32'h0000_100b;
  endfunction

  // A program placed at a byte address of instruction memory. li always
  // takes two instructions, so branch offsets can be counted ahead.
  class dpu_prog;
    logic [31:0] code[$];
    int unsigned base;

    function new(int unsigned base = 0);
      this.base = base;
    endfunction

    function int unsigned here();
      return base + 4 * code.size();
    endfunction

    function void emit(logic [31:0] instruction);
      code.push_back(instruction);
    endfunction

    function void li(int rd, logic [31:0] value);
      logic [31:0] upper;
      upper = (value + 32'h800) >> 12;
      emit(enc_lui(rd, upper));
      emit(enc_addi(rd, rd, {{20{value[11]}}, value[11:0]}));
    endfunction

    function void patch(int unsigned address, logic [31:0] instruction);
      code[(address - base) / 4] = instruction;
    endfunction
  endclass

  // The model executes one instruction of one thread per step, with DMA as
  // an immediate copy against its own sparse DRAM, so it is exact whenever
  // the order of threads does not matter. Programs go in with load_program or
  // host_write, threads start through ring_access as at the port, and run or
  // step executes them; reset stands for rst_n, and CYCLES and REPLAYS read 0.
  class dpu_ref;
    logic [2:0] dpu_id;
    logic [127:0] wmem[WMEM_WORDS];
    logic [127:0] imem[IMEM_WORDS];
    logic [63:0] dram[logic [28:0]];
    int unsigned dram_salt;
    logic [31:0] x[THREADS][16];
    logic [12:0] pc[THREADS];
    bit running[THREADS];
    cause_t cause[THREADS];
    logic [31:0] retired;
    logic [31:0] dma_words;

    function new(logic [2:0] dpu_id = 0, int unsigned dram_salt = 0);
      this.dpu_id = dpu_id;
      this.dram_salt = dram_salt;
      foreach (wmem[i]) wmem[i] = '0;
      foreach (imem[i]) imem[i] = '0;
      foreach (x[t, r]) x[t][r] = '0;
      reset();
    endfunction

    // rst_n: memories and register file keep their contents
    function void reset();
      foreach (running[t]) begin
        running[t] = 0;
        cause[t] = CAUSE_NONE;
        pc[t] = '0;
      end
      retired = '0;
      dma_words = '0;
    endfunction

    function logic [63:0] dram_read(logic [28:0] beat);
      if (dram.exists(beat)) return dram[beat];
      return dram_pattern(beat, dram_salt);
    endfunction

    function void dram_write(logic [28:0] beat, logic [63:0] data);
      dram[beat] = data;
    endfunction

    // Host link
    function void host_write(logic [11:0] addr, logic [127:0] data);
      if (addr[11]) imem[addr[8:0]] = data;
      else wmem[addr[10:0]] = data;
    endfunction

    function logic [127:0] host_read(logic [11:0] addr);
      return wmem[addr[10:0]];
    endfunction

    function void load_program(dpu_prog code);
      foreach (code.code[i]) begin
        int unsigned address;
        address = (code.base + 4 * i) & 32'h1fff;
        imem[address[12:4]][32 * address[3:2] +: 32] = code.code[i];
      end
    endfunction

    function logic [31:0] fetch(logic [12:0] address);
      return imem[address[12:4]][32 * address[3:2] +: 32];
    endfunction

    // Register ring
    function void ring_access(bit write, logic [7:0] addr, logic [31:0] wdata, output logic [31:0] rdata, output logic [1:0] status);
      rdata = '0;
      status = RING_OK;
      if (addr >= REG_PC && addr < REG_PC + 16) begin
        int t;
        t = addr - REG_PC;
        if (t < THREADS) begin
          if (write && !running[t]) pc[t] = {wdata[12:2], 2'b00};
          if (!write) rdata = {19'd0, pc[t][12:2], 2'b00};
        end
      end else if (addr >= REG_CAUSE && addr < REG_CAUSE + 16) begin
        int t;
        t = addr - REG_CAUSE;
        if (t < THREADS && !write) rdata = {29'd0, cause[t]};
      end else begin
        case (addr)
          REG_ID: rdata = {16'h5d50, 8'(THREADS), 5'd0, dpu_id};
          REG_RUN: for (int t = 0; t < THREADS; t++) rdata[t] = running[t];
          REG_START:
            if (write) begin
              for (int t = 0; t < THREADS; t++) begin
                if (wdata[t] && !running[t]) begin
                  running[t] = 1;
                  cause[t] = CAUSE_NONE;
                end
              end
            end
          REG_STOP:
            if (write) begin
              for (int t = 0; t < THREADS; t++) begin
                if (wdata[t]) running[t] = 0;
              end
            end
          REG_DMA_WAIT: rdata = '0;
          REG_ERROR: for (int t = 0; t < THREADS; t++) rdata[t] = (cause[t] != CAUSE_NONE);
          REG_STATUS: rdata = {31'd0, !any_running()};
          REG_CYCLES, REG_REPLAYS: rdata = '0;
          REG_RETIRED: rdata = retired;
          REG_DMA_WORDS: rdata = dma_words;
          default: status = RING_UNMAPPED;
        endcase
      end
      if (write) rdata = '0;
    endfunction

    function bit any_running();
      foreach (running[t]) if (running[t]) return 1;
      return 0;
    endfunction

    function logic [31:0] run_mask();
      logic [31:0] mask;
      mask = '0;
      foreach (running[t]) mask[t] = running[t];
      return mask;
    endfunction

    function logic [31:0] error_mask();
      logic [31:0] mask;
      mask = '0;
      foreach (cause[t]) mask[t] = (cause[t] != CAUSE_NONE);
      return mask;
    endfunction

    local function void fault(int t, cause_t code);
      running[t] = 0;
      cause[t] = code;
    endfunction

    local function void write_reg(int t, logic [4:0] rd, logic [31:0] value);
      if (rd != 0) x[t][rd[3:0]] = value;
    endfunction

    local function logic [31:0] wmem_read32(logic [31:0] address);
      return wmem[address[14:4]][32 * address[3:2] +: 32];
    endfunction

    // One instruction of thread t; returns 1 when it retired
    function bit step(int t);
      logic [31:0] instr;
      logic [6:0] opcode;
      logic [2:0] funct3;
      logic [6:0] funct7;
      logic [4:0] rd;
      logic [4:0] rs1;
      logic [4:0] rs2;
      logic [31:0] a;
      logic [31:0] b;
      logic [31:0] imm_i;
      logic [31:0] imm_s;
      logic [31:0] imm_b;
      logic [31:0] imm_u;
      logic [31:0] imm_j;
      logic [31:0] pc32;
      logic [31:0] next_pc;
      logic [31:0] address;
      logic [31:0] word;
      logic [31:0] result;
      bit illegal;

      if (!running[t]) return 0;
      pc32 = {19'd0, pc[t]};
      instr = fetch(pc[t]);
      opcode = instr[6:0];
      funct3 = instr[14:12];
      funct7 = instr[31:25];
      rd = instr[11:7];
      rs1 = instr[19:15];
      rs2 = instr[24:20];
      a = rs1[4] ? '0 : x[t][rs1[3:0]];
      b = rs2[4] ? '0 : x[t][rs2[3:0]];
      if (rs1 == 0) a = '0;
      if (rs2 == 0) b = '0;
      imm_i = {{20{instr[31]}}, instr[31:20]};
      imm_s = {{20{instr[31]}}, instr[31:25], instr[11:7]};
      imm_b = {{19{instr[31]}}, instr[31], instr[7], instr[30:25], instr[11:8], 1'b0};
      imm_u = {instr[31:12], 12'd0};
      imm_j = {{11{instr[31]}}, instr[31], instr[19:12], instr[20], instr[30:21], 1'b0};
      next_pc = pc32 + 4;
      illegal = 0;

      case (opcode)
        7'b0110111: begin
          if (rd[4]) illegal = 1;
          else write_reg(t, rd, imm_u);
        end
        7'b0010111: begin
          if (rd[4]) illegal = 1;
          else write_reg(t, rd, pc32 + imm_u);
        end
        7'b1101111: begin
          if (rd[4]) illegal = 1;
          else begin
            logic [31:0] target;
            target = pc32 + imm_j;
            if (target[1:0] != 0 || target >= 32'h2000) begin
              fault(t, CAUSE_JUMP);
              return 0;
            end
            write_reg(t, rd, next_pc);
            next_pc = target;
          end
        end
        7'b1100111: begin
          if (rd[4] || rs1[4] || funct3 != 0) illegal = 1;
          else begin
            logic [31:0] target;
            target = (a + imm_i) & ~32'd1;
            if (target[1:0] != 0 || target >= 32'h2000) begin
              fault(t, CAUSE_JUMP);
              return 0;
            end
            write_reg(t, rd, next_pc);
            next_pc = target;
          end
        end
        7'b1100011: begin
          if (rs1[4] || rs2[4] || funct3 == 3'b010 || funct3 == 3'b011) illegal = 1;
          else begin
            bit taken;
            case (funct3)
              3'b000: taken = (a == b);
              3'b001: taken = (a != b);
              3'b100: taken = ($signed(a) < $signed(b));
              3'b101: taken = ($signed(a) >= $signed(b));
              3'b110: taken = (a < b);
              default: taken = (a >= b);
            endcase
            if (taken) begin
              logic [31:0] target;
              target = pc32 + imm_b;
              if (target[1:0] != 0 || target >= 32'h2000) begin
                fault(t, CAUSE_JUMP);
                return 0;
              end
              next_pc = target;
            end
          end
        end
        7'b0000011: begin
          if (rd[4] || rs1[4] || funct3 == 3'b011 || funct3 == 3'b110 || funct3 == 3'b111) illegal = 1;
          else begin
            address = a + imm_i;
            if ((funct3[1:0] == 2'b01 && address[0]) || (funct3[1:0] == 2'b10 && address[1:0] != 0)) begin
              fault(t, CAUSE_MISALIGNED);
              return 0;
            end
            if (address >= 32'h8000) begin
              fault(t, CAUSE_RANGE);
              return 0;
            end
            word = wmem_read32(address);
            case (funct3)
              3'b000: result = {{24{word[8 * address[1:0] + 7]}}, word[8 * address[1:0] +: 8]};
              3'b001: result = {{16{word[16 * address[1] + 15]}}, word[16 * address[1] +: 16]};
              3'b100: result = {24'd0, word[8 * address[1:0] +: 8]};
              3'b101: result = {16'd0, word[16 * address[1] +: 16]};
              default: result = word;
            endcase
            write_reg(t, rd, result);
          end
        end
        7'b0100011: begin
          if (rs1[4] || rs2[4] || funct3 > 3'b010) illegal = 1;
          else begin
            address = a + imm_s;
            if ((funct3 == 3'b001 && address[0]) || (funct3 == 3'b010 && address[1:0] != 0)) begin
              fault(t, CAUSE_MISALIGNED);
              return 0;
            end
            if (address >= 32'h8000) begin
              fault(t, CAUSE_RANGE);
              return 0;
            end
            word = wmem_read32(address);
            case (funct3)
              3'b000: word[8 * address[1:0] +: 8] = b[7:0];
              3'b001: word[16 * address[1] +: 16] = b[15:0];
              default: word = b;
            endcase
            wmem[address[14:4]][32 * address[3:2] +: 32] = word;
          end
        end
        7'b0010011: begin
          if (rd[4] || rs1[4]) illegal = 1;
          else begin
            case (funct3)
              3'b000: result = a + imm_i;
              3'b010: result = {31'd0, $signed(a) < $signed(imm_i)};
              3'b011: result = {31'd0, a < imm_i};
              3'b100: result = a ^ imm_i;
              3'b110: result = a | imm_i;
              3'b111: result = a & imm_i;
              3'b001: begin
                if (funct7 != 0) illegal = 1;
                result = a << instr[24:20];
              end
              default: begin
                if (funct7 == 7'b0000000) result = a >> instr[24:20];
                else if (funct7 == 7'b0100000) result = $signed(a) >>> instr[24:20];
                else illegal = 1;
              end
            endcase
            if (!illegal) write_reg(t, rd, result);
          end
        end
        7'b0110011: begin
          if (rd[4] || rs1[4] || rs2[4]) illegal = 1;
          else if (funct7 == 7'b0100000 && (funct3 == 3'b000 || funct3 == 3'b101)) begin
            if (funct3 == 3'b000) result = a - b;
            else result = $signed(a) >>> b[4:0];
            write_reg(t, rd, result);
          end else if (funct7 == 7'b0000000) begin
            case (funct3)
              3'b000: result = a + b;
              3'b001: result = a << b[4:0];
              3'b010: result = {31'd0, $signed(a) < $signed(b)};
              3'b011: result = {31'd0, a < b};
              3'b100: result = a ^ b;
              3'b101: result = a >> b[4:0];
              3'b110: result = a | b;
              default: result = a & b;
            endcase
            write_reg(t, rd, result);
          end else illegal = 1;
        end
        7'b0001111: begin
          if (funct3 > 3'b001) illegal = 1;
        end
        7'b1110011: begin
          if (funct3 == 3'b010 && instr[31:20] == 12'hf14 && rs1 == 0 && !rd[4])
            write_reg(t, rd, {25'd0, dpu_id, 4'(t)});
          else illegal = 1;
        end
        7'b0001011: begin
          if (instr == enc_halt()) begin
            running[t] = 0;
            cause[t] = CAUSE_NONE;
          end else if (funct3 == 3'b000 && rd == 0 && !rs1[4] && !rs2[4]) begin
            int unsigned first;
            int unsigned words;
            first = b[10:0];
            words = b[22:11];
            if (a[3:0] != 0 || first + words > WMEM_WORDS) begin
              fault(t, CAUSE_DMA);
              return 0;
            end
            for (int unsigned k = 0; k < words; k++) begin
              logic [28:0] beat;
              beat = a[31:3] + 2 * k;
              if (b[31]) begin
                dram_write(beat, wmem[first + k][63:0]);
                dram_write(beat + 1, wmem[first + k][127:64]);
              end else begin
                wmem[first + k] = {dram_read(beat + 1), dram_read(beat)};
              end
            end
            dma_words += words;
          end else illegal = 1;
        end
        default: illegal = 1;
      endcase

      if (illegal) begin
        fault(t, CAUSE_ILLEGAL);
        return 0;
      end
      pc[t] = next_pc[12:0];
      retired += 1;
      return 1;
    endfunction

    // Runs every thread, round robin, until all stop or the steps run out;
    // returns the steps taken
    function int run(int max_steps = 1000000);
      int steps;
      steps = 0;
      while (any_running() && steps < max_steps) begin
        for (int t = 0; t < THREADS; t++) begin
          if (running[t]) begin
            void'(step(t));
            steps++;
          end
        end
      end
      return steps;
    endfunction
  endclass

endpackage
