// Core reset synchronizer and stretch

module qdrc_core_reset
  import qdrc_pkg::*;
(
  input  logic clk,
  input  logic arst_n,
  output logic rst_n,
  output logic early_rst_n
);

  localparam int COUNT_BITS = $clog2(RESET_STRETCH);
  localparam logic [COUNT_BITS-1:0] COUNT_LAST = COUNT_BITS'(RESET_STRETCH - 1);

  logic [COUNT_BITS-1:0] count;

  // The synchronized reset asserts one cycle ahead of the stretched one, so that a port on
  // the slower AXI clock can close before the logic behind it enters reset.
  qdrc_reset_sync u_sync (
    .clk    (clk),
    .arst_n (arst_n),
    .srst_n (early_rst_n)
  );

  // Hold the reset for RESET_STRETCH cycles after the synchronized release, so that read
  // data of commands issued before the reset lands while the capture FIFOs are still reset.
  always_ff @(posedge clk) begin
    if (!early_rst_n) begin
      count <= '0;
      rst_n <= 1'b0;
    end else if (count == COUNT_LAST) begin
      rst_n <= 1'b1;
    end else begin
      count <= count + 1'b1;
    end
  end

endmodule
