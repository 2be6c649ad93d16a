// ============================================================================
// nhe_pkg.sv
// Histogram engine widths and constants
// ============================================================================

`ifndef NHE_KEY_LANES
`define NHE_KEY_LANES 4
`endif

package nhe_pkg;

  // ------------------------------------------------------------------------
  // Sizing
  // ------------------------------------------------------------------------
  localparam int  KEY_LANES          = `NHE_KEY_LANES;
  localparam int  BEAT_KEYS          = 4;
  localparam int  BANKS              = 4;
  localparam int  SLICES             = 2;

  // ------------------------------------------------------------------------
  // Keys and DFI
  // ------------------------------------------------------------------------
  localparam int  KEY_WIDTH          = 32;
  localparam int  DFI_WIDTH          = BEAT_KEYS * KEY_WIDTH;
  localparam int  KEY_COUNT_WIDTH    = 32;
  localparam int  HASH_SHIFT         = 23;

  // ------------------------------------------------------------------------
  // Bins and bank words
  // ------------------------------------------------------------------------
  localparam int  BINS               = 512;
  localparam int  BIN_WIDTH          = 9;
  localparam int  WORDS              = 128;
  localparam int  WORD_ADDR_WIDTH    = 7;
  localparam int  SUB_SELECT_WIDTH   = 2;
  localparam int  COUNTER_WIDTH      = 16;
  localparam int  WORD_WIDTH         = 64;
  localparam int  UPDATE_COUNT_WIDTH = 3;

  // ------------------------------------------------------------------------
  // Spill queue
  // ------------------------------------------------------------------------
  localparam int  SPILL_SHIFT        = 15;
  localparam int  SPILL_UNIT         = 1 << SPILL_SHIFT;
  localparam int  SPILL_DEPTH        = 16;
  localparam int  SPILL_COUNT_WIDTH  = 16;

  // ------------------------------------------------------------------------
  // Sequencer command
  // ------------------------------------------------------------------------
  localparam int  CMD_ADDR_WIDTH     = 11;
  localparam int  CMD_DATA_WIDTH     = 64;
  localparam int  CMD_TABLE_BIT      = 10;
  localparam int  CMD_PC_BIT         = 9;
  localparam bit  TABLE_SPILL        = 1'b0;
  localparam bit  TABLE_RESULT       = 1'b1;
  localparam int  ZERO_COMMANDS      = SLICES * BINS;

  // ------------------------------------------------------------------------
  // Merge and write-back words
  // ------------------------------------------------------------------------
  localparam int  TOTAL_WIDTH        = 32;
  localparam int  WB_BIN_LSB         = 55;
  localparam int  WB_TOTAL_WIDTH     = 21;

endpackage
