// Address parity and inversion

module qdrc_cmd_encode
  import qdrc_pkg::*;
(
  input  logic [ADDR_BITS-1:0] addr,
  output logic                 ap,
  output logic                 ainv
);

  logic [4:0] ones;

  // make the ones of A[20:0] and AP even
  assign ap = ^addr;

  // count the ones of A[20:0]
  always_comb begin
    ones = '0;
    for (int k = 0; k < ADDR_BITS; k++) begin
      ones = ones + {4'd0, addr[k]};
    end
  end

  // Invert when more than 11 of the 22 bits A[20:0] and AP are zero. AP makes the ones
  // even, so that holds exactly when A[20:0] has at most 10 ones, and the count can
  // start without waiting for the parity tree.
  assign ainv = ones <= 5'd10;

endmodule
