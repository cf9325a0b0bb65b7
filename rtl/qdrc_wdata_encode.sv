// Write data SEC-DED and DBI

module qdrc_wdata_encode
  import qdrc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic [DATA_BITS-1:0] data,
  output logic [WORD_BITS-1:0] word,
  output logic [DINV_BITS-1:0] dinv
);

  localparam int GROUP_BITS = WORD_BITS / DINV_BITS;

  // Check bits 8'h03 on zero data give syndrome 0x03, which no column matches, so a
  // write cut off by a core reset reads back as uncorrectable.
  localparam logic [CHECK_BITS-1:0] POISON_CHECK = 8'h03;

  // list the data bits of each check bit
  function automatic logic [CHECK_BITS-1:0][DATA_BITS-1:0] check_masks();
    logic [CHECK_BITS-1:0] column;
    check_masks = '0;
    for (int j = 0; j < DATA_BITS; j++) begin
      column = h_column(j);
      for (int k = 0; k < CHECK_BITS; k++) begin
        check_masks[k][j] = column[k];
      end
    end
  endfunction

  localparam logic [CHECK_BITS-1:0][DATA_BITS-1:0] CHECK_MASK = check_masks();

  logic [CHECK_BITS-1:0] check;
  logic [WORD_BITS-1:0]  code;
  logic [DINV_BITS-1:0]  invert;

  // compute check bits
  always_comb begin
    for (int k = 0; k < CHECK_BITS; k++) begin
      check[k] = ^(data & CHECK_MASK[k]);
    end
  end

  // register the codeword
  always_ff @(posedge clk) begin
    if (rst) begin
      code <= {POISON_CHECK, {DATA_BITS{1'b0}}};
    end else begin
      code <= {check, data};
    end
  end

  // invert groups with more than nine zeros
  always_comb begin
    for (int g = 0; g < DINV_BITS; g++) begin
      int ones;
      ones = 0;
      for (int i = 0; i < GROUP_BITS; i++) begin
        ones += int'(code[g*GROUP_BITS+i]);
      end
      invert[g] = (ones < GROUP_BITS / 2);
    end
  end

  // register the bus word
  always_ff @(posedge clk) begin
    if (rst) begin
      word <= POISON_WORD;
      dinv <= POISON_DINV;
    end else begin
      for (int g = 0; g < DINV_BITS; g++) begin
        word[g*GROUP_BITS +: GROUP_BITS] <= code[g*GROUP_BITS +: GROUP_BITS] ^ {GROUP_BITS{invert[g]}};
      end
      dinv <= invert;
    end
  end

endmodule
