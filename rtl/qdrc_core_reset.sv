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
  logic                  sync_n;
  logic                  early_q;

  // The synchronized reset asserts two cycles ahead of the stretched one. A port on the
  // AXI clock, at half the core rate, then closes at its first edge after the synchronized
  // reset, before the logic behind it enters reset, whichever core edge that reset falls at.
  qdrc_reset_sync u_sync (
    .clk    (clk),
    .arst_n (arst_n),
    .srst_n (sync_n)
  );

  always_ff @(posedge clk) begin
    early_q <= sync_n;
  end

  // The early reset also covers the cycle after a one-cycle synchronized pulse, so that it
  // lasts until the stretched reset has started.
  assign early_rst_n = sync_n & early_q;

  // Count RESET_STRETCH cycles from the synchronized release, so that read data of commands
  // issued before the reset lands while the capture FIFOs are still reset.
  always_ff @(posedge clk) begin
    if (!sync_n) begin
      count <= '0;
    end else if (count != COUNT_LAST) begin
      count <= count + 1'b1;
    end
  end

  // The stretched reset asserts one cycle after early_q, two after the synchronized reset,
  // and releases RESET_STRETCH cycles after the synchronized release.
  always_ff @(posedge clk) begin
    if (!early_q) begin
      rst_n <= 1'b0;
    end else if (count == COUNT_LAST) begin
      rst_n <= 1'b1;
    end
  end

endmodule
