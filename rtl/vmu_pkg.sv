package vmu_pkg;

  localparam int LANES = 16;
  localparam int BANKS = 32;
  localparam int BANK_BITS = 5;
  localparam int LANE_BITS = 4;
  localparam int ADDR_BITS = 13;
  localparam int ROW_BITS = 8;
  localparam int WORD_BITS = 64;
  localparam int ELEMENTS = 4;
  localparam int TAG_BITS = 6;
  localparam int MATRIX_BITS = 40;
  localparam int ENTRIES = 4;
  localparam int ENTRY_BITS = 2;
  localparam int ROB_ENTRIES = 4;
  localparam int ROB_BITS = 2;
  localparam int SLICES = 8;
  localparam int SLICE_BANKS = 4;
  localparam int SLICE_LANES = 2;

endpackage
