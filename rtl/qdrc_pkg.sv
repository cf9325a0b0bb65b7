// Kinnow-QDRC shared sizes

package qdrc_pkg;

  // sizing
  localparam int QUEUE_DEPTH  = 16;
  localparam int FIFO_DEPTH   = 32;
  localparam int WINDOW       = 24;
  localparam int STARVE_LIMIT = 128;

  // widths
  localparam int ADDR_BITS  = 21;
  localparam int SLOT_BITS  = 6;
  localparam int DATA_BITS  = 64;
  localparam int CHECK_BITS = 8;
  localparam int WORD_BITS  = 72;
  localparam int DINV_BITS  = 4;
  localparam int TAG_BITS   = 6;

  // replay and reset
  localparam int RESET_STRETCH = 24;
  localparam int CLEAR_WAIT    = 10;
  localparam int CLEAR_TIMEOUT = 64;
  localparam int RETURN_TIMEOUT = 64;
  localparam int FATAL_CLEARS  = 4;
  localparam int FATAL_REPLAYS = 4;

  // scan chains
  localparam int CHANNEL_SCAN_CHAINS = 24;
  localparam int TOP_OWN_SCAN_CHAINS = 24;
  localparam int TOP_SCAN_CHAINS     = 8 * CHANNEL_SCAN_CHAINS + TOP_OWN_SCAN_CHAINS;

  // response status
  localparam logic [1:0] STATUS_OK            = 2'd0;
  localparam logic [1:0] STATUS_CORRECTED     = 2'd1;
  localparam logic [1:0] STATUS_UNCORRECTABLE = 2'd2;
  localparam logic [1:0] STATUS_FAILED        = 2'd3;

  // poisoned write word after DBI
  localparam logic [WORD_BITS-1:0] POISON_WORD = 72'hFC_FFFF_FFFF_FFFF_FFFF;
  localparam logic [DINV_BITS-1:0] POISON_DINV = 4'hF;

endpackage
