// Reset synchronizer

module qdrc_reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic srst_n
);

  logic meta;

  // Assertion also waits for two edges, because every register resets synchronously
  // and the flops have no asynchronous clear.
  always_ff @(posedge clk) begin
    meta   <= arst_n;
    srst_n <= meta;
  end

endmodule
