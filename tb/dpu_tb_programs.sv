// Test programs of the DPU testbench

package dpu_tb_programs_pkg;

  import dpu_pkg::*;
  import dpu_ref_pkg::*;

  // Instruction memory map (bytes)
  localparam int unsigned DUMP_CODE = 32'h1800;
  localparam int unsigned CODE_END = 32'h1800;
  localparam int unsigned HIGH_CODE = 32'h1c00;

  // Working memory map (bytes)
  localparam int unsigned SCRATCH = 32'h0000;
  localparam int unsigned DUMP_DATA = 32'h0400;
  localparam int unsigned REGION = 32'h1000;
  localparam int unsigned DMA_WORD = 1280;
  localparam int unsigned DMA_WORDS_PER_THREAD = 48;

  function automatic int unsigned region(int t);
    return REGION + 32'h400 * t;
  endfunction

  function automatic int unsigned dma_word(int t);
    return DMA_WORD + DMA_WORDS_PER_THREAD * t;
  endfunction

  // Thread DRAM areas lie above every fixed address that the runs use
  function automatic int unsigned dram_base(int t);
    return 32'h4000_0000 + 32'h0010_0000 * t;
  endfunction

  // Each builder returns a program placed at `next`; the bench moves `next`
  // on when it loads the program
  class dpu_tb_programs;
    int unsigned next;

    // Programs are placed one after another below the dump routines
    function dpu_prog new_program();
      dpu_prog code;
      code = new(next);
      return code;
    endfunction

    function logic [31:0] random_alu(int rd_max);
      int rd;
      int rs1;
      int rs2;
      logic [31:0] imm;
      rd = $urandom_range(rd_max, 1);
      rs1 = $urandom_range(15, 0);
      rs2 = $urandom_range(15, 0);
      imm = {{20{1'b0}}, 12'($urandom())};
      imm = {{20{imm[11]}}, imm[11:0]};
      case ($urandom_range(18, 0))
        0: return enc_add(rd, rs1, rs2);
        1: return enc_sub(rd, rs1, rs2);
        2: return enc_sll(rd, rs1, rs2);
        3: return enc_slt(rd, rs1, rs2);
        4: return enc_sltu(rd, rs1, rs2);
        5: return enc_xor(rd, rs1, rs2);
        6: return enc_srl(rd, rs1, rs2);
        7: return enc_sra(rd, rs1, rs2);
        8: return enc_or(rd, rs1, rs2);
        9: return enc_and(rd, rs1, rs2);
        10: return enc_addi(rd, rs1, imm);
        11: return enc_slti(rd, rs1, imm);
        12: return enc_sltiu(rd, rs1, imm);
        13: return enc_xori(rd, rs1, imm);
        14: return enc_ori(rd, rs1, imm);
        15: return enc_andi(rd, rs1, imm);
        16: return enc_slli(rd, rs1, $urandom_range(31, 0));
        17: return enc_srli(rd, rs1, $urandom_range(31, 0));
        default: return enc_srai(rd, rs1, $urandom_range(31, 0));
      endcase
    endfunction

    // A thread's random program: x15 holds its region, x14 counts loops, and
    // loads and stores stay in the region, so threads never share a word
    function void random_program(dpu_prog code, int t, int length, bit may_fault);
      for (int r = 1; r < 14; r++) code.li(r, $urandom());
      code.li(15, region(t));
      while (code.code.size() < length) begin
        int kind;
        int skip;
        int width;
        int offset;
        kind = $urandom_range(99, 0);
        if (kind < 30) begin
          code.emit(random_alu(13));
        end else if (kind < 45) begin
          code.emit(random_alu(13));
          code.emit(random_alu(13));
        end else if (kind < 50) begin
          if ($urandom_range(1, 0)) code.emit(enc_lui($urandom_range(13, 1), $urandom()));
          else code.emit(enc_auipc($urandom_range(13, 1), $urandom()));
        end else if (kind < 60) begin
          width = $urandom_range(4, 0);
          offset = $urandom_range(1023, 0);
          case (width)
            0: code.emit(enc_lb($urandom_range(13, 0), 15, offset));
            1: code.emit(enc_lbu($urandom_range(13, 0), 15, offset));
            2: code.emit(enc_lh($urandom_range(13, 0), 15, offset & ~1));
            3: code.emit(enc_lhu($urandom_range(13, 0), 15, offset & ~1));
            default: code.emit(enc_lw($urandom_range(13, 0), 15, offset & ~3));
          endcase
        end else if (kind < 70) begin
          width = $urandom_range(2, 0);
          offset = $urandom_range(1023, 0);
          case (width)
            0: code.emit(enc_sb($urandom_range(15, 0), 15, offset));
            1: code.emit(enc_sh($urandom_range(15, 0), 15, offset & ~1));
            default: code.emit(enc_sw($urandom_range(15, 0), 15, offset & ~3));
          endcase
        end else if (kind < 78) begin
          skip = $urandom_range(4, 1);
          case ($urandom_range(5, 0))
            0: code.emit(enc_beq($urandom_range(15, 0), $urandom_range(15, 0), 4 * (skip + 1)));
            1: code.emit(enc_bne($urandom_range(15, 0), $urandom_range(15, 0), 4 * (skip + 1)));
            2: code.emit(enc_blt($urandom_range(15, 0), $urandom_range(15, 0), 4 * (skip + 1)));
            3: code.emit(enc_bge($urandom_range(15, 0), $urandom_range(15, 0), 4 * (skip + 1)));
            4: code.emit(enc_bltu($urandom_range(15, 0), $urandom_range(15, 0), 4 * (skip + 1)));
            default: code.emit(enc_bgeu($urandom_range(15, 0), $urandom_range(15, 0), 4 * (skip + 1)));
          endcase
          for (int i = 0; i < skip; i++) code.emit(random_alu(13));
        end else if (kind < 82) begin
          skip = $urandom_range(3, 1);
          code.emit(enc_jal($urandom_range(13, 0), 4 * (skip + 1)));
          for (int i = 0; i < skip; i++) code.emit(random_alu(13));
        end else if (kind < 86) begin
          skip = $urandom_range(3, 1);
          code.emit(enc_auipc(13, 0));
          code.emit(enc_jalr($urandom_range(13, 0), 13, 4 * (skip + 2) + $urandom_range(1, 0)));
          for (int i = 0; i < skip; i++) code.emit(random_alu(13));
        end else if (kind < 88) begin
          code.emit(enc_csrr_mhartid($urandom_range(13, 1)));
        end else if (kind < 92) begin
          int body;
          body = $urandom_range(3, 1);
          code.emit(enc_addi(14, 0, $urandom_range(4, 1)));
          for (int i = 0; i < body; i++) code.emit(random_alu(13));
          code.emit(enc_addi(14, 14, -1));
          code.emit(enc_bne(14, 0, -4 * (body + 1)));
        end else if (kind < 97) begin
          code.li(12, dram_base(t) + 16 * $urandom_range(63, 0));
          code.li(13, dma_desc(dma_word(t) + $urandom_range(40, 0), $urandom_range(7, 0), $urandom_range(1, 0)));
          code.emit(enc_dma(12, 13));
        end else if (kind < 98) begin
          code.emit(enc_fence());
        end else begin
          code.emit(enc_nop());
        end
      end
      if (may_fault && $urandom_range(99, 0) < 20) begin
        case ($urandom_range(4, 0))
          0: code.emit(enc_ecall());
          1: code.emit(enc_lw(3, 15, 2));
          2: begin
            code.li(12, 32'h8000 + 4 * $urandom_range(100, 0));
            code.emit(enc_sw(3, 12, 0));
          end
          3: code.emit(enc_jal(3, 2));
          default: begin
            code.li(12, dram_base(t) + 8);
            code.li(13, dma_desc(dma_word(t), 1, 0));
            code.emit(enc_dma(12, 13));
          end
        endcase
      end
      code.emit(enc_halt());
    endfunction

    function void operand_values(dpu_prog code);
      code.li(1, 32'h0000_0000);
      code.li(2, 32'h0000_0001);
      code.li(3, 32'hffff_ffff);
      code.li(4, 32'h7fff_ffff);
      code.li(5, 32'h8000_0000);
      code.li(6, 32'h1234_5678);
      code.li(7, 32'hdead_beef);
      code.li(8, 32'h0000_0021);
    endfunction

    function dpu_prog isa_register_ops(int t);
      dpu_prog code;
      int offset;
      int pairs[8][2];
      pairs = '{'{1, 2}, '{3, 4}, '{5, 6}, '{7, 8}, '{4, 3}, '{6, 5}, '{3, 8}, '{2, 2}};
      code = new_program();
      code.li(15, region(t));
      operand_values(code);
      offset = 0;
      for (int op = 0; op < 10; op++) begin
        for (int i = 0; i < 8; i++) begin
          case (op)
            0: code.emit(enc_add(10, pairs[i][0], pairs[i][1]));
            1: code.emit(enc_sub(10, pairs[i][0], pairs[i][1]));
            2: code.emit(enc_sll(10, pairs[i][0], pairs[i][1]));
            3: code.emit(enc_slt(10, pairs[i][0], pairs[i][1]));
            4: code.emit(enc_sltu(10, pairs[i][0], pairs[i][1]));
            5: code.emit(enc_xor(10, pairs[i][0], pairs[i][1]));
            6: code.emit(enc_srl(10, pairs[i][0], pairs[i][1]));
            7: code.emit(enc_sra(10, pairs[i][0], pairs[i][1]));
            8: code.emit(enc_or(10, pairs[i][0], pairs[i][1]));
            default: code.emit(enc_and(10, pairs[i][0], pairs[i][1]));
          endcase
          code.emit(enc_sw(10, 15, offset));
          offset += 4;
        end
      end
      code.emit(enc_add(0, 6, 7));
      code.emit(enc_sw(0, 15, offset));
      code.emit(enc_halt());
      return code;
    endfunction

    function dpu_prog isa_immediate_ops(int t);
      dpu_prog code;
      int offset;
      logic [31:0] immediates[7];
      int shifts[4];
      immediates = '{32'd0, 32'd1, 32'hffff_ffff, 32'd2047, 32'hffff_f800, 32'h555, 32'hffff_faab};
      shifts = '{0, 1, 4, 31};
      code = new_program();
      code.li(15, region(t));
      operand_values(code);
      offset = 0;
      for (int op = 0; op < 6; op++) begin
        for (int i = 0; i < 7; i++) begin
          int rs;
          rs = (i % 2) ? 3 : 6;
          case (op)
            0: code.emit(enc_addi(10, rs, immediates[i]));
            1: code.emit(enc_slti(10, rs, immediates[i]));
            2: code.emit(enc_sltiu(10, rs, immediates[i]));
            3: code.emit(enc_xori(10, rs, immediates[i]));
            4: code.emit(enc_ori(10, rs, immediates[i]));
            default: code.emit(enc_andi(10, rs, immediates[i]));
          endcase
          code.emit(enc_sw(10, 15, offset));
          offset += 4;
        end
      end
      for (int op = 0; op < 3; op++) begin
        for (int i = 0; i < 8; i++) begin
          int rs;
          rs = (i < 4) ? 5 : 7;
          case (op)
            0: code.emit(enc_slli(10, rs, shifts[i % 4]));
            1: code.emit(enc_srli(10, rs, shifts[i % 4]));
            default: code.emit(enc_srai(10, rs, shifts[i % 4]));
          endcase
          code.emit(enc_sw(10, 15, offset));
          offset += 4;
        end
      end
      code.emit(enc_halt());
      return code;
    endfunction

    function dpu_prog isa_jumps(int t);
      dpu_prog code;
      code = new_program();
      code.li(15, region(t));
      code.li(11, 0);
      code.emit(enc_lui(10, 32'hfffff));
      code.emit(enc_sw(10, 15, 0));
      code.emit(enc_lui(10, 32'h80000));
      code.emit(enc_sw(10, 15, 4));
      code.emit(enc_lui(10, 32'h00001));
      code.emit(enc_sw(10, 15, 8));
      code.emit(enc_auipc(10, 0));
      code.emit(enc_sw(10, 15, 12));
      code.emit(enc_auipc(10, 32'hfffff));
      code.emit(enc_sw(10, 15, 16));
      code.emit(enc_auipc(10, 32'h00010));
      code.emit(enc_sw(10, 15, 20));

      // jal over one instruction, links pc + 4
      code.emit(enc_jal(10, 8));
      code.emit(enc_addi(11, 11, 1));
      code.emit(enc_sw(10, 15, 24));
      code.emit(enc_jal(0, 12));
      code.emit(enc_addi(11, 11, 2));
      code.emit(enc_addi(11, 11, 4));

      // jalr clears bit 0 of the target
      code.emit(enc_auipc(12, 0));
      code.emit(enc_jalr(10, 12, 13));
      code.emit(enc_addi(11, 11, 8));
      code.emit(enc_sw(10, 15, 28));

      // jalr with a negative offset
      code.emit(enc_auipc(12, 0));
      code.emit(enc_addi(12, 12, 20));
      code.emit(enc_jalr(10, 12, -4));
      code.emit(enc_addi(11, 11, 16));
      code.emit(enc_sw(10, 15, 32));

      // jalr with rd equal to rs1
      code.emit(enc_auipc(12, 0));
      code.emit(enc_jalr(12, 12, 12));
      code.emit(enc_addi(11, 11, 32));
      code.emit(enc_sw(12, 15, 36));

      // backward jal in a counted loop
      code.emit(enc_addi(13, 0, 0));
      code.emit(enc_addi(14, 0, 3));
      code.emit(enc_addi(13, 13, 1));
      code.emit(enc_bge(13, 14, 8));
      code.emit(enc_jal(0, -8));
      code.emit(enc_sw(13, 15, 40));
      code.emit(enc_sw(11, 15, 44));
      code.emit(enc_halt());
      return code;
    endfunction

    function dpu_prog isa_branches(int t);
      dpu_prog code;
      int pairs[6][2];
      pairs = '{'{1, 2}, '{3, 4}, '{4, 3}, '{5, 6}, '{6, 5}, '{1, 4}};
      code = new_program();
      code.li(15, region(t));
      code.li(1, 5);
      code.li(2, 5);
      code.li(3, 32'hffff_fffd);
      code.li(4, 7);
      code.li(5, 32'h8000_0000);
      code.li(6, 32'h7fff_ffff);
      code.li(11, 0);
      code.li(12, 0);
      for (int op = 0; op < 6; op++) begin
        for (int i = 0; i < 6; i++) begin
          int result;
          result = (op < 3) ? 11 : 12;
          code.emit(enc_slli(result, result, 1));
          case (op)
            0: code.emit(enc_beq(pairs[i][0], pairs[i][1], 8));
            1: code.emit(enc_bne(pairs[i][0], pairs[i][1], 8));
            2: code.emit(enc_blt(pairs[i][0], pairs[i][1], 8));
            3: code.emit(enc_bge(pairs[i][0], pairs[i][1], 8));
            4: code.emit(enc_bltu(pairs[i][0], pairs[i][1], 8));
            default: code.emit(enc_bgeu(pairs[i][0], pairs[i][1], 8));
          endcase
          code.emit(enc_ori(result, result, 1));
        end
      end
      code.emit(enc_sw(11, 15, 0));
      code.emit(enc_sw(12, 15, 4));

      // taken backward branch
      code.emit(enc_addi(13, 0, 5));
      code.emit(enc_addi(14, 0, 0));
      code.emit(enc_addi(14, 14, 3));
      code.emit(enc_addi(13, 13, -1));
      code.emit(enc_bne(13, 0, -8));
      code.emit(enc_sw(14, 15, 8));

      // a branch not taken may have a misaligned offset
      code.emit(enc_bne(0, 0, 6));
      code.emit(enc_beq(1, 4, 6));
      code.emit(enc_bltu(4, 1, 10));
      code.emit(enc_sw(13, 15, 12));
      code.emit(enc_halt());
      return code;
    endfunction

    function dpu_prog isa_memory(int t);
      dpu_prog code;
      code = new_program();
      code.li(15, region(t));
      code.li(1, 32'h1122_3344);
      code.li(2, 32'h5566_7788);
      code.li(3, 32'h99aa_bbcc);
      code.li(4, 32'hddee_ff00);

      // stores of every width and lane
      code.emit(enc_sb(1, 15, 0));
      code.emit(enc_sb(2, 15, 1));
      code.emit(enc_sb(3, 15, 2));
      code.emit(enc_sb(4, 15, 3));
      code.emit(enc_sh(1, 15, 4));
      code.emit(enc_sh(2, 15, 6));
      code.emit(enc_sw(3, 15, 8));
      code.emit(enc_sb(4, 15, 13));
      code.emit(enc_sh(4, 15, 18));
      code.emit(enc_sb(1, 15, 31));
      code.emit(enc_lw(5, 15, 0));
      code.emit(enc_sw(5, 15, 64));
      code.emit(enc_lw(5, 15, 4));
      code.emit(enc_sw(5, 15, 68));

      // loads of every width and alignment from random data
      for (int i = 0; i < 4; i++) begin
        code.emit(enc_lb(5, 15, 128 + i));
        code.emit(enc_sw(5, 15, 256 + 4 * i));
        code.emit(enc_lbu(5, 15, 132 + i));
        code.emit(enc_sw(5, 15, 272 + 4 * i));
      end
      for (int i = 0; i < 2; i++) begin
        code.emit(enc_lh(5, 15, 136 + 2 * i));
        code.emit(enc_sw(5, 15, 288 + 4 * i));
        code.emit(enc_lhu(5, 15, 140 + 2 * i));
        code.emit(enc_sw(5, 15, 296 + 4 * i));
      end
      for (int i = 0; i < 4; i++) begin
        code.emit(enc_lw(5, 15, 144 + 4 * i));
        code.emit(enc_sw(5, 15, 304 + 4 * i));
      end

      // negative offsets, then a load straight after a store to the same word
      code.emit(enc_addi(6, 15, 512));
      code.emit(enc_lw(5, 6, -4));
      code.emit(enc_sw(5, 6, -8));
      code.emit(enc_sb(1, 6, -1));
      code.emit(enc_sw(2, 15, 400));
      code.emit(enc_lw(5, 15, 400));
      code.emit(enc_sw(5, 15, 404));
      code.emit(enc_sb(3, 15, 401));
      code.emit(enc_lh(5, 15, 400));
      code.emit(enc_sw(5, 15, 408));

      // a load into x0 changes nothing
      code.emit(enc_lw(0, 15, 0));
      code.emit(enc_sw(0, 15, 412));

      // bottom of the working memory
      code.emit(enc_lw(5, 0, SCRATCH + 32));
      code.emit(enc_sw(5, 15, 416));
      code.emit(enc_sh(2, 0, SCRATCH + 38));
      code.emit(enc_halt());
      return code;
    endfunction

    function dpu_prog isa_system(int t);
      dpu_prog code;
      code = new_program();
      code.li(15, region(t));
      code.emit(enc_csrr_mhartid(10));
      code.emit(enc_sw(10, 15, 0));
      code.emit(enc_csrr_mhartid(0));
      code.emit(enc_fence());
      code.emit(enc_fence_i());
      code.emit(enc_nop());
      code.emit(enc_addi(0, 0, 5));
      code.emit(enc_sw(0, 15, 4));
      code.emit(enc_lui(0, 5));
      code.emit(enc_sw(0, 15, 8));
      code.emit(enc_csrr_mhartid(11));
      code.emit(enc_srli(11, 11, 4));
      code.emit(enc_sw(11, 15, 12));
      code.emit(enc_halt());
      return code;
    endfunction

    function dpu_prog isa_dma(int t);
      dpu_prog code;
      code = new_program();
      code.li(15, region(t));

      // both directions, a few words
      code.li(1, dram_base(t));
      code.li(2, dma_desc(dma_word(t), 3, 0));
      code.emit(enc_dma(1, 2));
      code.li(1, dram_base(t) + 32'h1000);
      code.li(2, dma_desc(dma_word(t) + 8, 5, 1));
      code.emit(enc_dma(1, 2));

      // length zero in both directions
      code.li(2, dma_desc(dma_word(t) + 20, 0, 0));
      code.emit(enc_dma(1, 2));
      code.li(2, dma_desc(dma_word(t) + 20, 0, 1));
      code.emit(enc_dma(1, 2));

      // bits 30:23 are ignored
      code.li(1, dram_base(t) + 32'h2000);
      code.li(2, dma_desc(dma_word(t) + 24, 2, 0) | 32'h7f80_0000);
      code.emit(enc_dma(1, 2));

      // top of the DRAM address range
      code.li(1, 32'hffff_fff0);
      code.li(2, dma_desc(dma_word(t) + 30, 1, 1));
      code.emit(enc_dma(1, 2));

      // a descriptor ending on the last word
      code.li(1, dram_base(t) + 32'h3000);
      code.li(2, dma_desc(2040, 8, 0));
      code.emit(enc_dma(1, 2));

      // loads see the transferred data
      code.li(7, dma_word(t) * 16);
      code.emit(enc_lw(5, 7, 0));
      code.emit(enc_sw(5, 15, 0));
      code.emit(enc_lw(5, 7, 44));
      code.emit(enc_sw(5, 15, 4));
      code.li(7, 32'h7ffc);
      code.emit(enc_lw(5, 7, 0));
      code.emit(enc_sw(5, 15, 8));
      code.emit(enc_lbu(5, 7, 3));
      code.emit(enc_sw(5, 15, 12));
      code.emit(enc_lh(5, 7, 2));
      code.emit(enc_sw(5, 15, 16));
      code.emit(enc_sw(1, 7, 0));
      code.emit(enc_halt());
      return code;
    endfunction

    function dpu_prog isa_chain(int t);
      dpu_prog code;
      code = new_program();
      code.li(15, region(t));
      code.li(1, 1);
      code.li(2, 32'h0f0f_0f0f);
      for (int i = 0; i < 12; i++) begin
        code.emit(enc_add(1, 1, 2));
        code.emit(enc_xor(2, 2, 1));
        code.emit(enc_sw(1, 15, 8 * i));
        code.emit(enc_lw(3, 15, 8 * i));
        code.emit(enc_add(2, 2, 3));
        code.emit(enc_sw(2, 15, 8 * i + 4));
      end
      code.emit(enc_halt());
      return code;
    endfunction

    function dpu_prog isa_bytes(int t);
      dpu_prog code;
      code = new_program();
      code.li(15, region(t));
      code.li(1, 32'h0102_0304);
      for (int i = 0; i < 16; i++) begin
        code.emit(enc_sb(1, 15, 32 + i));
        code.emit(enc_addi(1, 1, 32'h11));
      end
      for (int i = 0; i < 4; i++) begin
        code.emit(enc_lw(2, 15, 32 + 4 * i));
        code.emit(enc_sw(2, 15, 64 + 4 * i));
      end
      code.emit(enc_halt());
      return code;
    endfunction

    function dpu_prog isa_registers(int t);
      dpu_prog code;
      code = new_program();
      for (int r = 1; r < 16; r++) code.li(r, 32'h0101_0101 * r + 32'h1000_0000 * (r % 3));
      code.emit(enc_halt());
      return code;
    endfunction

    // Fault case `index` for thread t; x9 holds a value that the faulting
    // instruction must not overwrite
    function dpu_prog fault_program(int index, int t);
      dpu_prog code;
      code = new_program();
      code.li(15, region(t));
      code.li(9, 32'h5a5a_0000 + index);
      code.li(1, 32'h0000_0101);
      code.li(2, 32'h0000_8000);
      code.emit(enc_sw(9, 15, 0));
      case (index)
        0: code.emit(enc_ecall());
        1: code.emit(enc_ebreak());
        2: code.emit(enc_i(32'h300, 0, 3'b010, 9, 7'b1110011));
        3: code.emit(enc_i(32'hf14, 0, 3'b001, 9, 7'b1110011));
        4: code.emit(enc_i(32'hf14, 1, 3'b010, 9, 7'b1110011));
        5: code.emit(enc_i(32'hf14, 0, 3'b110, 9, 7'b1110011));
        6: code.emit(enc_add(16, 1, 2));
        7: code.emit(enc_add(9, 17, 2));
        8: code.emit(enc_add(9, 1, 20));
        9: code.emit(enc_r(7'b0000001, 2, 1, 3'b000, 9, 7'b0110011));
        10: code.emit(32'h0000_0000);
        11: code.emit(32'hffff_ffff);
        12: code.emit(32'h0000_200b);
        13: code.emit(32'h0000_108b);
        14: code.emit(enc_r(7'b0000000, 2, 1, 3'b000, 1, 7'b0001011));
        15: code.emit(enc_i(0, 15, 3'b011, 9, 7'b0000011));
        16: code.emit(enc_s(0, 1, 15, 3'b011, 7'b0100011));
        17: code.emit(enc_b(8, 2, 1, 3'b010));
        18: code.emit(enc_i(0, 1, 3'b001, 9, 7'b1100111));
        19: code.emit(enc_r(7'b0000001, 3, 1, 3'b001, 9, 7'b0010011));
        20: code.emit(enc_r(7'b0100001, 3, 1, 3'b101, 9, 7'b0010011));
        21: code.emit(enc_lw(16, 15, 0));
        22: code.emit(32'h0000_0001);
        23: code.emit(32'h0000_202f);
        24: code.emit(32'h0000_200f);
        25: code.emit(enc_lui(16, 1));
        26: code.emit(enc_sw(16, 15, 0));
        27: code.emit(32'h3020_0073);
        28: code.emit(enc_r(7'b0100000, 2, 1, 3'b001, 9, 7'b0110011));
        29: code.emit(enc_lw(9, 0, 14));
        30: code.emit(enc_sw(1, 0, 14));
        31: code.emit(enc_lh(9, 15, 1));
        32: code.emit(enc_lhu(9, 15, 3));
        33: code.emit(enc_sh(1, 15, 5));
        34: code.emit(enc_lw(9, 15, 2));
        35: code.emit(enc_sw(1, 15, 1));
        36: code.emit(enc_lw(9, 15, 3));
        37: code.emit(enc_lw(9, 2, 0));
        38: code.emit(enc_sw(1, 2, 0));
        39: code.emit(enc_lb(9, 0, -1));
        40: code.emit(enc_sb(1, 2, 0));
        41: begin
          code.li(2, 32'h1234_5678);
          code.emit(enc_lbu(9, 2, 0));
        end
        42: code.emit(enc_lhu(9, 2, 2));
        43: code.emit(enc_sh(1, 0, -2));
        44: begin
          code.li(2, 32'h7ffc);
          code.emit(enc_lw(9, 2, 4));
        end
        45: begin
          code.li(2, 32'h1_0000);
          code.emit(enc_sw(1, 2, 0));
        end
        46: code.emit(enc_jal(9, 2));
        47: code.emit(enc_jal(9, -(code.here() + 16)));
        48: begin
          code.emit(enc_auipc(1, 0));
          code.emit(enc_jalr(9, 1, 10));
        end
        49: code.emit(enc_jalr(9, 1, 1));
        50: begin
          code.li(1, 32'h2000);
          code.emit(enc_jalr(9, 1, 0));
        end
        51: code.emit(enc_beq(0, 0, 6));
        52: code.emit(enc_jal(9, 32'h2000 - code.here()));
        53: code.emit(enc_beq(0, 0, -(code.here() + 4)));
        54: begin
          code.li(1, dram_base(t) + 8);
          code.li(2, dma_desc(dma_word(t), 1, 0));
          code.emit(enc_dma(1, 2));
        end
        55: begin
          code.li(1, dram_base(t));
          code.li(2, dma_desc(2047, 2, 0));
          code.emit(enc_dma(1, 2));
        end
        56: begin
          code.li(1, dram_base(t));
          code.li(2, dma_desc(0, 2049, 1));
          code.emit(enc_dma(1, 2));
        end
        57: begin
          code.li(1, dram_base(t));
          code.li(2, dma_desc(0, 4095, 0));
          code.emit(enc_dma(1, 2));
        end
        58: begin
          code.li(1, dram_base(t) + 4);
          code.li(2, dma_desc(dma_word(t), 0, 0));
          code.emit(enc_dma(1, 2));
        end
        default: begin
          code.li(1, dram_base(t));
          code.li(2, dma_desc(2000, 49, 1));
          code.emit(enc_dma(1, 2));
        end
      endcase
      code.emit(enc_sw(9, 15, 4));
      code.emit(enc_addi(9, 9, 1));
      code.emit(enc_halt());
      return code;
    endfunction

    function dpu_prog dma_program(logic [31:0] dram_address, int word, int words, bit to_dram, int repeats);
      dpu_prog code;
      code = new_program();
      code.li(1, dram_address);
      code.li(2, dma_desc(word, words, to_dram));
      for (int i = 0; i < repeats; i++) code.emit(enc_dma(1, 2));
      code.emit(enc_halt());
      return code;
    endfunction

    // The same after a number of nops, so that an earlier thread's
    // descriptor reaches the engine first
    function dpu_prog delayed_dma_program(int nops, logic [31:0] dram_address, int word, int words, bit to_dram);
      dpu_prog code;
      code = new_program();
      for (int i = 0; i < nops; i++) code.emit(enc_nop());
      code.li(1, dram_address);
      code.li(2, dma_desc(word, words, to_dram));
      code.emit(enc_dma(1, 2));
      code.emit(enc_halt());
      return code;
    endfunction

    // Any thread moves 12 words in from its DRAM area and out again, then
    // counts in its region; the areas follow from mhartid
    function dpu_prog check_program();
      dpu_prog code;
      code = new_program();
      code.emit(enc_csrr_mhartid(6));
      code.emit(enc_andi(6, 6, 15));
      code.emit(enc_slli(7, 6, 20));
      code.emit(enc_lui(1, 32'h40000));
      code.emit(enc_add(1, 1, 7));
      code.emit(enc_slli(8, 6, 5));
      code.emit(enc_slli(9, 6, 4));
      code.emit(enc_add(8, 8, 9));
      code.emit(enc_addi(8, 8, DMA_WORD));
      code.li(10, 12 << 11);
      code.emit(enc_add(2, 8, 10));
      code.emit(enc_dma(1, 2));
      code.emit(enc_lui(11, 32'h4));
      code.emit(enc_add(3, 1, 11));
      code.emit(enc_lui(12, 32'h80000));
      code.emit(enc_or(4, 2, 12));
      code.emit(enc_dma(3, 4));
      code.emit(enc_slli(15, 6, 10));
      code.emit(enc_lui(13, 32'h1));
      code.emit(enc_add(15, 15, 13));
      code.emit(enc_lw(5, 15, 0));
      code.emit(enc_addi(5, 5, 1));
      code.emit(enc_sw(5, 15, 0));
      code.emit(enc_halt());
      return code;
    endfunction
  endclass

endpackage
