// Kinnow-QDRC shared sizes

package qdrc_pkg;

  // sizing
  localparam int QUEUE_DEPTH  = 8;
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
  localparam int CHANNEL_SCAN_CHAINS = 28;
  localparam int TOP_OWN_SCAN_CHAINS = 32;
  localparam int TOP_SCAN_CHAINS     = 8 * CHANNEL_SCAN_CHAINS + TOP_OWN_SCAN_CHAINS;

  // response status
  localparam logic [1:0] STATUS_OK            = 2'd0;
  localparam logic [1:0] STATUS_CORRECTED     = 2'd1;
  localparam logic [1:0] STATUS_UNCORRECTABLE = 2'd2;
  localparam logic [1:0] STATUS_FAILED        = 2'd3;

  // poisoned write word after DBI
  localparam logic [WORD_BITS-1:0] POISON_WORD = 72'hFC_FFFF_FFFF_FFFF_FFFF;
  localparam logic [DINV_BITS-1:0] POISON_DINV = 4'hF;

  // Data bits take the weight-3 values in increasing order, then the first eight of
  // weight 5. The columns of each DBI group then XOR to a non-zero even value, so a
  // flipped DINV line reads back as uncorrectable.
  function automatic logic [CHECK_BITS-1:0] h_column(input int position);
    int weight;
    int wanted;
    int rank;
    int seen;
    logic [CHECK_BITS-1:0] value;
    h_column = '0;
    if (position >= DATA_BITS) begin
      h_column[position-DATA_BITS] = 1'b1;
    end else begin
      wanted = (position < 56) ? 3 : 5;
      rank = (position < 56) ? position : position - 56;
      seen = 0;
      for (int v = 0; v < 256; v++) begin
        value = CHECK_BITS'(v);
        weight = 0;
        for (int k = 0; k < CHECK_BITS; k++) begin
          weight += int'(value[k]);
        end
        if (weight == wanted) begin
          if (seen == rank) begin
            h_column = value;
          end
          seen++;
        end
      end
    end
  endfunction

endpackage
