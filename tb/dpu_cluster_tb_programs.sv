`timescale 1ns/1ps
// Program library and memory map of the cluster testbench

package dpu_cluster_tb_programs_pkg;

  import dpu_pkg::*;
  import dpu_ref_pkg::*;

  // Program entry points, byte addresses in instruction memory
  localparam int PC_DMA_WRITE = 'h000;
  localparam int PC_DMA_READ = 'h020;
  localparam int PC_COUNT = 'h040;
  localparam int PC_ILLEGAL = 'h050;
  localparam int PC_SPIN = 'h060;
  localparam int PC_HALT = 'h070;
  localparam int PC_STORE_LOOP = 'h080;
  localparam int PC_DMA_LOOP = 'h0c0;
  localparam int PC_FILL = 'h140;
  localparam int PC_DUMP = 'h180;
  localparam int PC_LOAD_LOOP = 'h1c0;
  localparam int PC_WORKLOAD = 'h200;
  localparam int PC_ISA = 'h400;

  // Working memory words used by the library
  localparam logic [10:0] WORD_DMA_SOURCE = 11'h010;
  localparam logic [10:0] WORD_DMA_TARGET = 11'h020;
  localparam logic [10:0] WORD_DUMP = 11'h030;
  localparam logic [10:0] WORD_GO = 11'h070;
  localparam logic [10:0] WORD_ISA = 11'h500;
  localparam logic [10:0] WORD_HOST = 11'h600;
  localparam logic [10:0] WORD_EACH = 11'h640;
  localparam logic [10:0] WORD_LOADED = 11'h300;

  // DRAM beat addresses used by the library
  localparam logic [28:0] BEAT_DMA_WRITE = 29'h0000_8000;
  localparam logic [28:0] BEAT_DMA_READ = 29'h0000_a000;
  localparam logic [28:0] BEAT_EACH_IN = 29'h0014_0000;
  localparam logic [28:0] BEAT_EACH_OUT = 29'h0016_0000;

  // Workload shape
  localparam int DMA_THREADS = 3;
  localparam int DMA_ROUNDS = 2;
  localparam int COMPUTE_STEPS = 28;

  // The library is built by a class method, which the simulator keeps as
  // one function instead of copying it into every caller
  class dpu_cluster_tb_library;

    static function void pad_to(dpu_prog image, int address);
      if (image.here() > address) $fatal(1, "program library overlaps at %h", address);
      while (image.here() < address) image.emit(enc_halt());
    endfunction

    static function dpu_prog build();
      dpu_prog image;
      int section [16];
      int jump_table;
      int loop;
      int branch;
      int role;
      image = new(0);

      // one word from working memory to DRAM, then halt
      image.li(1, 32'(BEAT_DMA_WRITE) << 3);
      image.li(2, dma_desc(WORD_DMA_SOURCE, 1, 1));
      image.emit(enc_dma(1, 2));
      image.emit(enc_halt());

      // eight words from DRAM to working memory, then halt
      pad_to(image, PC_DMA_READ);
      image.li(1, 32'(BEAT_DMA_READ) << 3);
      image.li(2, dma_desc(WORD_DMA_TARGET, 8, 0));
      image.emit(enc_dma(1, 2));
      image.emit(enc_halt());

      // short count, then halt
      pad_to(image, PC_COUNT);
      image.emit(enc_addi(1, 0, 20));
      loop = image.here();
      image.emit(enc_addi(1, 1, -1));
      image.emit(enc_bne(1, 0, loop - image.here()));
      image.emit(enc_halt());

      pad_to(image, PC_ILLEGAL);
      image.emit(enc_ecall());

      pad_to(image, PC_SPIN);
      image.emit(enc_jal(0, 0));

      pad_to(image, PC_HALT);
      image.emit(enc_halt());

      // endless store and load on the thread's own word at 0x3000
      pad_to(image, PC_STORE_LOOP);
      image.emit(enc_csrr_mhartid(1));
      image.emit(enc_andi(1, 1, 15));
      image.emit(enc_slli(1, 1, 4));
      image.li(2, 32'h3000);
      image.emit(enc_add(2, 2, 1));
      loop = image.here();
      image.emit(enc_sw(3, 2, 0));
      image.emit(enc_addi(3, 3, 1));
      image.emit(enc_lw(4, 2, 0));
      image.emit(enc_jal(0, loop - image.here()));

      // endless 2 KB transfers in and out of words 0x400 to 0x47f
      pad_to(image, PC_DMA_LOOP);
      image.li(9, 32'h0006_0000);
      image.li(6, dma_desc(11'h400, 128, 0));
      image.li(10, 32'h0007_0000);
      image.li(7, dma_desc(11'h400, 128, 1));
      loop = image.here();
      image.emit(enc_dma(9, 6));
      image.emit(enc_dma(10, 7));
      image.emit(enc_jal(0, loop - image.here()));

      // every register to all ones
      pad_to(image, PC_FILL);
      for (int r = 1; r < 16; r++) image.emit(enc_addi(r, 0, -1));
      image.emit(enc_halt());

      // every register to working memory from byte 0x300
      pad_to(image, PC_DUMP);
      for (int r = 1; r < 16; r++) image.emit(enc_sw(r, 0, 32'(WORD_DUMP) * 16 + 4 * (r - 1)));
      image.emit(enc_halt());

      // endless loads from one working memory word, seven instructions in
      // every eight
      pad_to(image, PC_LOAD_LOOP);
      loop = image.here();
      for (int i = 0; i < 7; i++) image.emit(enc_lw(1, 0, 32'(WORD_LOADED) * 16));
      image.emit(enc_jal(0, loop - image.here()));

      // Workload: the first DMA_THREADS threads stream 2 KB transfers, the
      // others run a load, store and arithmetic loop. Every thread waits for
      // the host to write the go word.
      pad_to(image, PC_WORKLOAD);
      image.emit(enc_csrr_mhartid(1));
      image.emit(enc_andi(2, 1, 15));
      loop = image.here();
      image.emit(enc_lw(3, 0, 32'(WORD_GO) * 16));
      image.emit(enc_beq(3, 0, loop - image.here()));
      image.emit(enc_addi(4, 0, DMA_THREADS));
      branch = image.here();
      image.emit(enc_nop());

      image.emit(enc_slli(5, 2, 8));
      image.li(6, 32'h4000);
      image.emit(enc_add(5, 5, 6));
      image.emit(enc_addi(6, 1, 0));
      image.emit(enc_addi(7, 0, COMPUTE_STEPS));
      image.emit(enc_addi(8, 0, 0));
      loop = image.here();
      image.emit(enc_slli(9, 6, 1));
      image.emit(enc_xor(6, 6, 9));
      image.emit(enc_addi(6, 6, 32'h35));
      image.emit(enc_sw(6, 5, 0));
      image.emit(enc_lw(10, 5, 0));
      image.emit(enc_add(8, 8, 10));
      image.emit(enc_addi(5, 5, 4));
      image.emit(enc_addi(7, 7, -1));
      image.emit(enc_bne(7, 0, loop - image.here()));
      image.emit(enc_sw(8, 5, 0));
      image.emit(enc_halt());

      role = image.here();
      image.patch(branch, enc_blt(2, 4, role - branch));
      image.emit(enc_slli(5, 2, 7));
      image.emit(enc_addi(5, 5, 32'h100));
      image.li(6, dma_desc(0, 128, 0));
      image.emit(enc_or(6, 6, 5));
      image.li(7, 32'h8000_0000);
      image.emit(enc_or(7, 7, 6));
      image.emit(enc_slli(8, 2, 14));
      image.li(9, 32'h0010_0000);
      image.emit(enc_add(9, 9, 8));
      image.li(10, 32'h0020_0000);
      image.emit(enc_add(10, 10, 8));
      image.emit(enc_addi(11, 0, DMA_ROUNDS));
      image.li(12, 32'h800);
      loop = image.here();
      image.emit(enc_dma(9, 6));
      image.emit(enc_dma(10, 7));
      image.emit(enc_add(9, 9, 12));
      image.emit(enc_add(10, 10, 12));
      image.emit(enc_addi(11, 11, -1));
      image.emit(enc_bne(11, 0, loop - image.here()));
      image.emit(enc_halt());


      // Instruction set: thread t runs section t on its own 256 bytes at
      // 0x5000 + 256 t. Sections 0 to 4 compute, store and stop on ebreak,
      // the others fault on the instruction under test, so that no thread
      // ends with the cause that reset leaves.
      // First every thread moves two words in from DRAM and out again, all
      // at once, so that the DMA engine has a descriptor waiting in every slot.
      pad_to(image, PC_ISA);
      image.emit(enc_csrr_mhartid(1));
      image.emit(enc_andi(2, 1, 15));
      image.emit(enc_slli(3, 2, 5));
      image.emit(enc_slli(4, 2, 1));
      image.li(5, 32'(BEAT_EACH_IN) << 3);
      image.emit(enc_add(5, 5, 3));
      image.li(6, dma_desc(WORD_EACH, 2, 0));
      image.emit(enc_add(6, 6, 4));
      image.emit(enc_dma(5, 6));
      image.li(7, 32'(BEAT_EACH_OUT) << 3);
      image.emit(enc_add(7, 7, 3));
      image.li(8, dma_desc(WORD_EACH, 2, 1));
      image.emit(enc_add(8, 8, 4));
      image.emit(enc_dma(7, 8));

      image.emit(enc_csrr_mhartid(1));
      image.emit(enc_andi(2, 1, 15));
      image.emit(enc_slli(3, 2, 8));
      image.emit(enc_lui(4, 5));
      image.emit(enc_add(3, 3, 4));
      image.emit(enc_slli(5, 2, 2));
      image.emit(enc_auipc(6, 0));
      image.emit(enc_add(6, 6, 5));
      image.emit(enc_jalr(0, 6, 12));
      jump_table = image.here();
      for (int t = 0; t < 16; t++) image.emit(enc_nop());

      // register arithmetic
      section[0] = image.here();
      image.li(7, 32'h8000_0001);
      image.li(8, 32'h7fff_fff3);
      image.li(9, 32'hffff_fffe);
      image.emit(enc_addi(10, 0, 5));
      image.emit(enc_add(11, 7, 8));
      image.emit(enc_sw(11, 3, 0));
      image.emit(enc_sub(11, 7, 8));
      image.emit(enc_sw(11, 3, 4));
      image.emit(enc_sll(11, 8, 10));
      image.emit(enc_sw(11, 3, 8));
      image.emit(enc_slt(11, 7, 8));
      image.emit(enc_sw(11, 3, 12));
      image.emit(enc_sltu(11, 7, 8));
      image.emit(enc_sw(11, 3, 16));
      image.emit(enc_xor(11, 7, 9));
      image.emit(enc_sw(11, 3, 20));
      image.emit(enc_srl(11, 7, 10));
      image.emit(enc_sw(11, 3, 24));
      image.emit(enc_sra(11, 7, 10));
      image.emit(enc_sw(11, 3, 28));
      image.emit(enc_or(11, 7, 8));
      image.emit(enc_sw(11, 3, 32));
      image.emit(enc_and(11, 8, 9));
      image.emit(enc_sw(11, 3, 36));
      image.emit(enc_slt(11, 8, 9));
      image.emit(enc_sw(11, 3, 40));
      image.emit(enc_sltu(11, 9, 8));
      image.emit(enc_sw(11, 3, 44));
      image.emit(enc_sll(11, 7, 9));
      image.emit(enc_sw(11, 3, 48));
      image.emit(enc_srl(11, 9, 9));
      image.emit(enc_sw(11, 3, 52));
      image.emit(enc_sra(11, 9, 9));
      image.emit(enc_sw(11, 3, 56));
      image.emit(enc_add(0, 7, 8));
      image.emit(enc_sw(0, 3, 60));
      image.emit(enc_ebreak());

      // immediate arithmetic
      section[1] = image.here();
      image.li(7, 32'h8000_0001);
      image.emit(enc_addi(11, 7, -2048));
      image.emit(enc_sw(11, 3, 0));
      image.emit(enc_slti(11, 7, -1));
      image.emit(enc_sw(11, 3, 4));
      image.emit(enc_sltiu(11, 7, -1));
      image.emit(enc_sw(11, 3, 8));
      image.emit(enc_xori(11, 7, -1));
      image.emit(enc_sw(11, 3, 12));
      image.emit(enc_ori(11, 7, 32'h7f0));
      image.emit(enc_sw(11, 3, 16));
      image.emit(enc_andi(11, 7, -16));
      image.emit(enc_sw(11, 3, 20));
      image.emit(enc_slli(11, 7, 31));
      image.emit(enc_sw(11, 3, 24));
      image.emit(enc_srli(11, 7, 31));
      image.emit(enc_sw(11, 3, 28));
      image.emit(enc_srai(11, 7, 31));
      image.emit(enc_sw(11, 3, 32));
      image.emit(enc_lui(11, 32'hfffff));
      image.emit(enc_sw(11, 3, 36));
      image.emit(enc_auipc(11, 32'h12345));
      image.emit(enc_sw(11, 3, 40));
      image.emit(enc_addi(11, 0, 2047));
      image.emit(enc_sw(11, 3, 44));
      image.emit(enc_sltiu(11, 0, 1));
      image.emit(enc_sw(11, 3, 48));
      image.emit(enc_ebreak());

      // byte, halfword and word loads and stores
      section[2] = image.here();
      image.li(7, 32'h80ff_7f01);
      image.li(8, 32'hffff_8086);
      image.emit(enc_sw(7, 3, 0));
      image.emit(enc_sb(7, 3, 5));
      image.emit(enc_sh(8, 3, 10));
      image.emit(enc_sb(8, 3, 15));
      image.emit(enc_lb(11, 3, 3));
      image.emit(enc_sw(11, 3, 16));
      image.emit(enc_lbu(11, 3, 3));
      image.emit(enc_sw(11, 3, 20));
      image.emit(enc_lh(11, 3, 10));
      image.emit(enc_sw(11, 3, 24));
      image.emit(enc_lhu(11, 3, 10));
      image.emit(enc_sw(11, 3, 28));
      image.emit(enc_lh(11, 3, 2));
      image.emit(enc_sw(11, 3, 32));
      image.emit(enc_lw(11, 3, 0));
      image.emit(enc_sw(11, 3, 36));
      image.emit(enc_lb(11, 3, 15));
      image.emit(enc_sw(11, 3, 40));
      image.emit(enc_lbu(11, 3, 1));
      image.emit(enc_sw(11, 3, 44));
      image.emit(enc_lw(11, 3, 8));
      image.emit(enc_sw(11, 3, 48));
      image.emit(enc_sh(7, 3, 50));
      image.emit(enc_lw(11, 3, 48));
      image.emit(enc_sw(11, 3, 52));
      image.emit(enc_ebreak());

      // branches taken and not, jumps and their links
      section[3] = image.here();
      image.emit(enc_addi(7, 0, -5));
      image.emit(enc_addi(8, 0, 3));
      for (int b = 0; b < 7; b++) begin
        image.emit(enc_addi(11, 0, 0));
        case (b)
          0: image.emit(enc_beq(7, 7, 8));
          1: image.emit(enc_beq(7, 8, 8));
          2: image.emit(enc_bne(7, 8, 8));
          3: image.emit(enc_blt(7, 8, 8));
          4: image.emit(enc_bge(7, 8, 8));
          5: image.emit(enc_bltu(7, 8, 8));
          default: image.emit(enc_bgeu(7, 8, 8));
        endcase
        image.emit(enc_addi(11, 11, 1));
        image.emit(enc_sw(11, 3, 4 * b));
      end
      image.emit(enc_jal(12, 8));
      image.emit(enc_addi(12, 0, 0));
      image.emit(enc_sw(12, 3, 28));
      image.emit(enc_auipc(13, 0));
      image.emit(enc_jalr(14, 13, 12));
      image.emit(enc_addi(14, 0, 0));
      image.emit(enc_sw(14, 3, 32));
      image.emit(enc_addi(15, 0, 5));
      image.emit(enc_addi(11, 0, 0));
      loop = image.here();
      image.emit(enc_addi(11, 11, 3));
      image.emit(enc_addi(15, 15, -1));
      image.emit(enc_bne(15, 0, loop - image.here()));
      image.emit(enc_sw(11, 3, 36));
      image.emit(enc_auipc(13, 0));
      image.emit(enc_jalr(0, 13, 13));
      image.emit(enc_addi(11, 0, 77));
      image.emit(enc_sw(11, 3, 40));
      image.emit(enc_ebreak());

      // identity, fences and DMA, zero-length included
      section[4] = image.here();
      image.emit(enc_sw(1, 3, 0));
      image.emit(enc_fence());
      image.emit(enc_fence_i());
      image.emit(enc_addi(12, 0, 0));
      image.li(13, dma_desc(11'h7ff, 0, 0));
      image.emit(enc_dma(12, 13));
      image.li(12, 32'h0008_0000);
      image.li(13, dma_desc(WORD_ISA + 11'h48, 4, 0));
      image.emit(enc_dma(12, 13));
      image.li(12, 32'h0009_0000);
      image.li(13, dma_desc(WORD_ISA + 11'h48, 4, 1));
      image.emit(enc_dma(12, 13));
      image.emit(enc_lw(11, 3, 32'h84));
      image.emit(enc_sw(11, 3, 4));
      image.emit(enc_ebreak());

      // faults, each after a marker store
      for (int t = 5; t < 16; t++) begin
        section[t] = image.here();
        image.emit(enc_sw(1, 3, 0));
        case (t)
          5: image.emit(enc_lw(11, 3, 2));
          6: image.emit(enc_sh(1, 3, 1));
          7: begin
            image.li(15, 32'h7900);
            image.emit(enc_lw(11, 15, 32'h700));
          end
          8: image.emit(enc_sw(1, 0, -4));
          9: begin
            image.emit(enc_auipc(11, 0));
            image.emit(enc_jalr(0, 11, 6));
          end
          10: image.emit(enc_jal(0, 32'h2000 - image.here()));
          11: image.emit(enc_beq(0, 0, 6));
          12: begin
            image.li(12, 32'h0010_0008);
            image.li(13, dma_desc(WORD_ISA + 11'hc0, 1, 0));
            image.emit(enc_dma(12, 13));
          end
          13: begin
            image.li(12, 32'h0010_0000);
            image.li(13, dma_desc(2040, 16, 0));
            image.emit(enc_dma(12, 13));
          end
          14: image.emit(enc_add(16, 1, 2));
          default: image.emit(enc_i(32'h300, 0, 3'b010, 1, 7'b1110011));
        endcase
        image.emit(enc_sw(1, 3, 4));
        image.emit(enc_halt());
      end
      for (int t = 0; t < 16; t++) image.patch(jump_table + 4 * t, enc_jal(0, section[t] - (jump_table + 4 * t)));

      while (image.code.size() % 4 != 0) image.emit(enc_halt());
      return image;
    endfunction

  endclass

endpackage
