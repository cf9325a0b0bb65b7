// Read data capture FIFO

module qdrc_capture_fifo
  import qdrc_pkg::*;
(
  // read clock side
  input  logic                 rclk,
  input  logic                 rclk_rst_n,
  input  logic                 qvld,
  input  logic [WORD_BITS-1:0] rdata,
  input  logic [DINV_BITS-1:0] rdinv,

  // core side
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  output logic                 out_valid,
  output logic [WORD_BITS-1:0] out_word,
  output logic [DINV_BITS-1:0] out_dinv
);

  // The device cannot be held off, so there is no full flag and the read pointer never
  // crosses back. The core side takes one entry every cycle, and an entry is read about
  // four cycles after it is written, well before the writer comes round to it again.
  localparam int DEPTH      = 8;
  localparam int INDEX_BITS = 3;
  localparam int ENTRY_BITS = DINV_BITS + WORD_BITS;

  logic [INDEX_BITS:0]   write_count;
  logic [INDEX_BITS:0]   write_gray;
  logic [INDEX_BITS:0]   write_gray_sync;
  logic [INDEX_BITS:0]   read_count;
  logic [INDEX_BITS:0]   read_count_next;
  logic [INDEX_BITS:0]   read_gray;
  logic [DEPTH-1:0]      entry_clk;
  logic [DEPTH-1:0][ENTRY_BITS-1:0] entry;
  logic                  not_empty;
  logic                  out_clk;

  function automatic logic [INDEX_BITS:0] to_gray(input logic [INDEX_BITS:0] count);
    return count ^ (count >> 1);
  endfunction

  // advance the write pointer
  always_ff @(posedge rclk) begin
    if (!rclk_rst_n) begin
      write_count <= '0;
      write_gray  <= '0;
    end else if (qvld) begin
      write_count <= write_count + 1'b1;
      write_gray  <= to_gray(write_count + 1'b1);
    end
  end

  // write one entry per returned word
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    qdrc_clock_gate u_gate (
      .clk         (rclk),
      .enable      (qvld && (write_count[INDEX_BITS-1:0] == INDEX_BITS'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [ENTRY_BITS-1:0] stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= {rdinv, rdata};
    end

    assign entry[i] = stored;
  end

  // bring the write pointer across
  qdrc_sync #(.WIDTH(INDEX_BITS + 1)) u_write_sync (
    .clk (clk),
    .d   (write_gray),
    .q   (write_gray_sync)
  );

  assign not_empty       = (write_gray_sync != read_gray);
  assign read_count_next = read_count + 1'b1;

  // drain one entry per cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      read_count <= '0;
      read_gray  <= '0;
      out_valid  <= 1'b0;
    end else begin
      out_valid <= not_empty;
      if (not_empty) begin
        read_count <= read_count_next;
        read_gray  <= to_gray(read_count_next);
      end
    end
  end

  // take the word only when the synchronized pointer shows it written
  qdrc_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (not_empty),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    {out_dinv, out_word} <= entry[read_count[INDEX_BITS-1:0]];
  end

endmodule
