// Channel error log

module qdrc_error_log
  import qdrc_pkg::*;
(
  input  logic                 clk,
  input  logic                 core_rst_n,

  // channel events
  input  logic                 log_a_ecc_valid,
  input  logic                 log_a_ecc_double,
  input  logic [ADDR_BITS-1:0] log_a_ecc_addr,
  input  logic                 log_b_ecc_valid,
  input  logic                 log_b_ecc_double,
  input  logic [ADDR_BITS-1:0] log_b_ecc_addr,
  input  logic                 log_parity,
  input  logic                 log_clear_fail,
  input  logic                 log_replay_done,
  input  logic                 log_fatal,

  // register access
  input  logic                 clear_counters,
  input  logic [2:0]           read_index,
  output logic [31:0]          read_data,
  output logic                 fatal
);

  localparam logic [2:0] INDEX_CORRECTED     = 3'd0;
  localparam logic [2:0] INDEX_UNCORRECTABLE = 3'd1;
  localparam logic [2:0] INDEX_PARITY        = 3'd2;
  localparam logic [2:0] INDEX_CLEAR_FAIL    = 3'd3;
  localparam logic [2:0] INDEX_LAST_ECC      = 3'd4;
  localparam logic [2:0] INDEX_STATUS        = 3'd5;

  logic                 rst;

  logic                 a_valid;
  logic                 a_double;
  logic [ADDR_BITS-1:0] a_addr;
  logic                 b_valid;
  logic                 b_double;
  logic [ADDR_BITS-1:0] b_addr;
  logic                 parity;
  logic                 clear_fail;
  logic                 replay_done;

  logic                 a_corrected;
  logic                 b_corrected;
  logic                 a_uncorrectable;
  logic                 b_uncorrectable;
  logic [1:0]           corrected_events;
  logic [1:0]           uncorrectable_events;
  logic [16:0]          corrected_sum;
  logic [16:0]          uncorrectable_sum;
  logic [16:0]          parity_sum;
  logic [8:0]           clear_fail_sum;

  logic [15:0]          corrected;
  logic [15:0]          uncorrectable;
  logic [15:0]          parity_count;
  logic [7:0]           clear_fail_count;
  logic                 last_valid;
  logic                 last_double;
  logic                 last_port;
  logic [ADDR_BITS-1:0] last_addr;
  logic                 replay_active;

  // Re-register the core reset
  always_ff @(posedge clk) begin
    rst <= ~core_rst_n;
  end

  // Register the channel's events
  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid     <= 1'b0;
      b_valid     <= 1'b0;
      parity      <= 1'b0;
      clear_fail  <= 1'b0;
      replay_done <= 1'b0;
      fatal       <= 1'b0;
    end else begin
      a_valid     <= log_a_ecc_valid;
      b_valid     <= log_b_ecc_valid;
      parity      <= log_parity;
      clear_fail  <= log_clear_fail;
      replay_done <= log_replay_done;
      fatal       <= log_fatal;
    end
  end

  always_ff @(posedge clk) begin
    a_double <= log_a_ecc_double;
    a_addr   <= log_a_ecc_addr;
    b_double <= log_b_ecc_double;
    b_addr   <= log_b_ecc_addr;
  end

  // Add this cycle's events to the counts left after a clear
  assign a_corrected          = a_valid & ~a_double;
  assign b_corrected          = b_valid & ~b_double;
  assign a_uncorrectable      = a_valid & a_double;
  assign b_uncorrectable      = b_valid & b_double;
  assign corrected_events     = 2'(a_corrected) + 2'(b_corrected);
  assign uncorrectable_events = 2'(a_uncorrectable) + 2'(b_uncorrectable);

  assign corrected_sum     = (clear_counters ? 17'd0 : {1'b0, corrected})
                             + 17'(corrected_events);
  assign uncorrectable_sum = (clear_counters ? 17'd0 : {1'b0, uncorrectable})
                             + 17'(uncorrectable_events);
  assign parity_sum        = (clear_counters ? 17'd0 : {1'b0, parity_count}) + 17'(parity);
  assign clear_fail_sum    = (clear_counters ? 9'd0 : {1'b0, clear_fail_count}) + 9'(clear_fail);

  // Saturate the counters
  always_ff @(posedge clk) begin
    if (rst) begin
      corrected        <= '0;
      uncorrectable    <= '0;
      parity_count     <= '0;
      clear_fail_count <= '0;
    end else begin
      corrected        <= corrected_sum[16] ? '1 : corrected_sum[15:0];
      uncorrectable    <= uncorrectable_sum[16] ? '1 : uncorrectable_sum[15:0];
      parity_count     <= parity_sum[16] ? '1 : parity_sum[15:0];
      clear_fail_count <= clear_fail_sum[8] ? '1 : clear_fail_sum[7:0];
    end
  end

  // Record the last ECC event, taking port b when both ports report in one cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      last_valid <= 1'b0;
    end else if (a_valid || b_valid) begin
      last_valid <= 1'b1;
    end else if (clear_counters) begin
      last_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (b_valid) begin
      last_double <= b_double;
      last_port   <= 1'b1;
      last_addr   <= b_addr;
    end else if (a_valid) begin
      last_double <= a_double;
      last_port   <= 1'b0;
      last_addr   <= a_addr;
    end
  end

  // Track the replay state
  always_ff @(posedge clk) begin
    if (rst) begin
      replay_active <= 1'b0;
    end else begin
      if (parity) begin
        replay_active <= 1'b1;
      end else if (replay_done || fatal) begin
        replay_active <= 1'b0;
      end
    end
  end

  // Select the register to read
  always_ff @(posedge clk) begin
    if (rst) begin
      read_data <= '0;
    end else begin
      case (read_index)
        INDEX_CORRECTED:     read_data <= {16'd0, corrected};
        INDEX_UNCORRECTABLE: read_data <= {16'd0, uncorrectable};
        INDEX_PARITY:        read_data <= {16'd0, parity_count};
        INDEX_CLEAR_FAIL:    read_data <= {24'd0, clear_fail_count};
        INDEX_LAST_ECC: begin
          if (last_valid) begin
            read_data <= {1'b1, 5'd0, last_double, last_port, 3'd0, last_addr};
          end else begin
            read_data <= '0;
          end
        end
        INDEX_STATUS:        read_data <= {30'd0, replay_active, fatal};
        default:             read_data <= '0;
      endcase
    end
  end

endmodule
