package dpu_pkg;

  // Thread count; the size of the partition follows it
  localparam int THREADS = 16;
  localparam int TID_W = $clog2(THREADS);

  // Pipeline
  localparam int REISSUE_CYCLES = 11;

  // Instruction memory: 512 words of 128 bits, four instructions a word
  localparam int IMEM_WORDS = 512;
  localparam int IMEM_WORD_W = 9;
  localparam int PC_W = 13;

  // Working memory: eight banks of 256 words of 128 bits
  localparam int WMEM_BANKS = 8;
  localparam int WMEM_BANK_W = 3;
  localparam int WMEM_ROW_W = 8;
  localparam int WMEM_WORD_W = 11;
  localparam int WMEM_BYTE_W = 15;
  localparam int WMEM_WORDS = 2048;

  // Host link
  localparam int HOST_ADDR_W = 12;
  localparam int HOST_DATA_W = 128;

  // DRAM bank port
  localparam int DRAM_ADDR_W = 29;
  localparam int DRAM_DATA_W = 64;
  localparam int DRAM_LEN_W = 8;
  localparam int DMA_LEN_W = 12;

  // Register ring and its registers
  localparam int RING_W = 8;
  localparam int CSR_ADDR_W = 8;

  // Memory BIST: 8 working memory banks, 2 instruction memory macros, 2 register file macros
  localparam int BIST_MACROS = 12;

  // Scan chains per partition
  localparam int SCAN_CHAINS = 16;

  // Thread error causes
  typedef enum logic [2:0] {
    CAUSE_NONE = 3'd0,
    CAUSE_ILLEGAL = 3'd1,
    CAUSE_MISALIGNED = 3'd2,
    CAUSE_RANGE = 3'd3,
    CAUSE_JUMP = 3'd4,
    CAUSE_DMA = 3'd5
  } cause_t;

endpackage
