// Read data DBI and SEC-DED decode

module qdrc_rdata_decode
  import qdrc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 in_valid,
  input  logic [WORD_BITS-1:0] in_word,
  input  logic [DINV_BITS-1:0] in_dinv,
  output logic                 out_valid,
  output logic [DATA_BITS-1:0] out_data,
  output logic [1:0]           out_status
);

  localparam int GROUP_BITS = WORD_BITS / DINV_BITS;

  function automatic logic [WORD_BITS-1:0][CHECK_BITS-1:0] h_matrix();
    for (int i = 0; i < WORD_BITS; i++) begin
      h_matrix[i] = h_column(i);
    end
  endfunction

  localparam logic [WORD_BITS-1:0][CHECK_BITS-1:0] H = h_matrix();

  logic [WORD_BITS-1:0]  plain;
  logic [CHECK_BITS-1:0] syndrome;
  logic                  stage_valid;
  logic [DATA_BITS-1:0]  stage_data;
  logic [CHECK_BITS-1:0] stage_syndrome;
  logic [WORD_BITS-1:0]  flip;

  // undo bus inversion
  always_comb begin
    for (int g = 0; g < DINV_BITS; g++) begin
      plain[g*GROUP_BITS +: GROUP_BITS] = in_word[g*GROUP_BITS +: GROUP_BITS] ^ {GROUP_BITS{in_dinv[g]}};
    end
  end

  // compute the syndrome
  always_comb begin
    syndrome = '0;
    for (int i = 0; i < WORD_BITS; i++) begin
      syndrome = syndrome ^ (H[i] & {CHECK_BITS{plain[i]}});
    end
  end

  // register word and syndrome
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= in_valid;
    end
    stage_data     <= plain[DATA_BITS-1:0];
    stage_syndrome <= syndrome;
  end

  // locate a single-bit error
  always_comb begin
    for (int i = 0; i < WORD_BITS; i++) begin
      flip[i] = (stage_syndrome == H[i]);
    end
  end

  // correct and classify
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage_valid;
    end
    out_data <= stage_data ^ flip[DATA_BITS-1:0];
    if (stage_syndrome == '0) begin
      out_status <= STATUS_OK;
    end else if (|flip) begin
      out_status <= STATUS_CORRECTED;
    end else begin
      out_status <= STATUS_UNCORRECTABLE;
    end
  end

endmodule
