// Parity error replay

module qdrc_replay
  import qdrc_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 scan_en,
  input  logic                                 phy_pe_n,

  // issue register and pipeline state
  input  logic                                 iss_a_valid,
  input  logic                                 iss_a_write,
  input  logic [ADDR_BITS-1:0]                 iss_a_addr,
  input  logic [SLOT_BITS-1:0]                 iss_a_slot,
  input  logic                                 iss_a_ainv,
  input  logic                                 iss_a_ap,
  input  logic                                 iss_b_valid,
  input  logic                                 iss_b_write,
  input  logic [ADDR_BITS-1:0]                 iss_b_addr,
  input  logic [SLOT_BITS-1:0]                 iss_b_slot,
  input  logic                                 iss_b_ainv,
  input  logic                                 iss_b_ap,
  input  logic                                 phy_busy,
  input  logic                                 reads_outstanding,

  // pick control
  output logic                                 stop,
  output logic                                 window_shift,
  output logic [WINDOW-1:0]                    win_a_read,
  output logic [WINDOW-1:0][ADDR_BITS-1:0]     win_a_addr,
  output logic [WINDOW-1:0]                    win_b_read,
  output logic [WINDOW-1:0][ADDR_BITS-1:0]     win_b_addr,

  // reissue
  output logic                                 reissue,
  output logic                                 reissue_a_valid,
  output logic                                 reissue_a_write,
  output logic [ADDR_BITS-1:0]                 reissue_a_addr,
  output logic [SLOT_BITS-1:0]                 reissue_a_slot,
  output logic                                 reissue_a_ainv,
  output logic                                 reissue_a_ap,
  output logic                                 reissue_b_valid,
  output logic                                 reissue_b_write,
  output logic [ADDR_BITS-1:0]                 reissue_b_addr,
  output logic [SLOT_BITS-1:0]                 reissue_b_slot,
  output logic                                 reissue_b_ainv,
  output logic                                 reissue_b_ap,

  // pair leaving the window
  output logic                                 retire_a_valid,
  output logic                                 retire_a_write,
  output logic [ADDR_BITS-1:0]                 retire_a_addr,
  output logic [SLOT_BITS-1:0]                 retire_a_slot,
  output logic                                 retire_b_valid,
  output logic                                 retire_b_write,
  output logic [ADDR_BITS-1:0]                 retire_b_addr,
  output logic [SLOT_BITS-1:0]                 retire_b_slot,

  // channel state
  output logic                                 discard,
  output logic                                 fatal,
  output logic                                 clear_send,
  output logic                                 log_parity,
  output logic                                 log_clear_fail,
  output logic                                 log_replay_done
);

  typedef struct packed {
    logic                 valid;
    logic                 write;
    logic [ADDR_BITS-1:0] addr;
    logic [SLOT_BITS-1:0] slot;
    logic                 ainv;
    logic                 ap;
  } access_t;

  typedef enum logic [2:0] {
    STATE_RUN,
    STATE_DRAIN,
    STATE_CLEAR,
    STATE_REISSUE,
    STATE_FATAL
  } state_t;

  localparam int INDEX_BITS = $clog2(WINDOW);
  localparam int WAIT_BITS  = $clog2((RETURN_TIMEOUT > CLEAR_TIMEOUT) ? RETURN_TIMEOUT : CLEAR_TIMEOUT);
  localparam int CLEAR_BITS = $clog2(FATAL_CLEARS);
  localparam int TRY_BITS   = $clog2(FATAL_REPLAYS);

  access_t [WINDOW-1:0]  window_a;
  access_t [WINDOW-1:0]  window_b;
  access_t               reissue_a;
  access_t               reissue_b;
  state_t                state;
  logic                  pe_n_sync;
  logic                  parity_error;
  logic                  stop_last;
  logic                  pipe_busy;
  logic                  retired;
  logic                  rotate;
  logic                  window_clk;
  logic [INDEX_BITS-1:0] rotation;
  logic [WAIT_BITS-1:0]  wait_count;
  logic [CLEAR_BITS-1:0] failed_clears;
  logic [TRY_BITS-1:0]   replays;
  logic [TRY_BITS-1:0]   replays_since_progress;

  // synchronize PE#
  qdrc_sync u_pe_sync (
    .clk (clk),
    .d   (phy_pe_n),
    .q   (pe_n_sync)
  );

  assign parity_error = !pe_n_sync;

  // The issue register holds a picked cycle exactly when picks ran in the cycle before, so
  // the window advances one cycle after stop and never takes a reissued pair.
  always_ff @(posedge clk) begin
    if (rst) begin
      stop_last <= 1'b0;
    end else begin
      stop_last <= stop;
    end
  end

  assign window_shift = !stop_last;

  // The window turns round once during a reissue, handing its oldest pair to the issue
  // register in each cycle, and is back in place when the last pair has gone. A reissue cut
  // short by PE# finishes the turn while the channel drains and clears.
  assign rotate = ((state == STATE_REISSUE) && !parity_error) ||
                  ((state == STATE_DRAIN || state == STATE_CLEAR) && rotation != '0);

  // clock the window only when it moves
  qdrc_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_shift || rotate),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  // shift in the issue register, or turn the window
  always_ff @(posedge window_clk) begin
    if (rotate) begin
      window_a[0] <= window_a[WINDOW-1];
      window_b[0] <= window_b[WINDOW-1];
    end else begin
      window_a[0] <= '{iss_a_valid, iss_a_write, iss_a_addr, iss_a_slot, iss_a_ainv, iss_a_ap};
      window_b[0] <= '{iss_b_valid, iss_b_write, iss_b_addr, iss_b_slot, iss_b_ainv, iss_b_ap};
    end
    for (int i = 1; i < WINDOW; i++) begin
      window_a[i] <= window_a[i-1];
      window_b[i] <= window_b[i-1];
    end
    if (rst) begin
      for (int i = 0; i < WINDOW; i++) begin
        window_a[i].valid <= 1'b0;
        window_b[i].valid <= 1'b0;
      end
    end
  end

  // export reads in the window
  always_comb begin
    for (int i = 0; i < WINDOW; i++) begin
      win_a_read[i] = window_a[i].valid && !window_a[i].write;
      win_a_addr[i] = window_a[i].addr;
      win_b_read[i] = window_b[i].valid && !window_b[i].write;
      win_b_addr[i] = window_b[i].addr;
    end
  end

  // hand the oldest pair to the return path
  assign retire_a_valid = window_a[WINDOW-1].valid;
  assign retire_a_write = window_a[WINDOW-1].write;
  assign retire_a_addr  = window_a[WINDOW-1].addr;
  assign retire_a_slot  = window_a[WINDOW-1].slot;
  assign retire_b_valid = window_b[WINDOW-1].valid;
  assign retire_b_write = window_b[WINDOW-1].write;
  assign retire_b_addr  = window_b[WINDOW-1].addr;
  assign retire_b_slot  = window_b[WINDOW-1].slot;

  assign retired   = (state == STATE_RUN) && window_shift && (retire_a_valid || retire_b_valid);
  assign pipe_busy = iss_a_valid || iss_b_valid || reissue || phy_busy;

  // Count replays with no pair retired since the one before. The window's last shift after
  // a stop retires a pair issued long before the error, so only retirements while running
  // count as progress.
  assign replays_since_progress = retired ? '0 : replays;

  // sequence stop, drain, clear and reissue
  always_ff @(posedge clk) begin
    if (rst) begin
      state           <= STATE_RUN;
      stop            <= 1'b0;
      fatal           <= 1'b0;
      reissue         <= 1'b0;
      clear_send      <= 1'b0;
      log_parity      <= 1'b0;
      log_clear_fail  <= 1'b0;
      log_replay_done <= 1'b0;
      rotation        <= '0;
      wait_count      <= '0;
      failed_clears   <= '0;
      replays         <= '0;
    end else begin
      reissue         <= 1'b0;
      clear_send      <= 1'b0;
      log_parity      <= 1'b0;
      log_clear_fail  <= 1'b0;
      log_replay_done <= 1'b0;
      replays         <= replays_since_progress;

      if (rotate) begin
        rotation <= (rotation == INDEX_BITS'(WINDOW - 1)) ? '0 : rotation + 1'b1;
      end

      if ((state == STATE_RUN || state == STATE_REISSUE) && parity_error) begin
        log_parity <= 1'b1;
        wait_count <= '0;
        if (replays_since_progress == TRY_BITS'(FATAL_REPLAYS - 1)) begin
          state <= STATE_FATAL;
          stop  <= 1'b0;
          fatal <= 1'b1;
        end else begin
          state   <= STATE_DRAIN;
          stop    <= 1'b1;
          replays <= replays_since_progress + 1'b1;
        end
      end else begin
        case (state)
          STATE_RUN: begin
            stop <= 1'b0;
          end

          // wait for the pipeline to empty and every read to return
          STATE_DRAIN: begin
            if (pipe_busy) begin
              wait_count <= '0;
            end else if (!reads_outstanding && wait_count >= WAIT_BITS'(CLEAR_WAIT)) begin
              state      <= STATE_CLEAR;
              clear_send <= 1'b1;
              wait_count <= '0;
            end else if (wait_count == WAIT_BITS'(RETURN_TIMEOUT - 1)) begin
              state <= STATE_FATAL;
              stop  <= 1'b0;
              fatal <= 1'b1;
            end else begin
              wait_count <= wait_count + 1'b1;
            end
          end

          // wait for PE# to rise after the configuration write
          STATE_CLEAR: begin
            if (!parity_error && rotation == '0) begin
              state         <= STATE_REISSUE;
              failed_clears <= '0;
            end else if (parity_error && wait_count == WAIT_BITS'(CLEAR_TIMEOUT - 1)) begin
              log_clear_fail <= 1'b1;
              wait_count     <= '0;
              if (failed_clears == CLEAR_BITS'(FATAL_CLEARS - 1)) begin
                state <= STATE_FATAL;
                stop  <= 1'b0;
                fatal <= 1'b1;
              end else begin
                failed_clears <= failed_clears + 1'b1;
                clear_send    <= 1'b1;
              end
            end else begin
              wait_count <= wait_count + 1'b1;
            end
          end

          // reissue the pairs oldest first, keeping stop for the last one
          STATE_REISSUE: begin
            reissue <= 1'b1;
            if (rotation == INDEX_BITS'(WINDOW - 1)) begin
              state           <= STATE_RUN;
              log_replay_done <= 1'b1;
            end
          end

          default: begin
            stop <= 1'b0;
          end
        endcase
      end
    end
  end

  // The reissue pair is read only while reissue is high, so it follows the window's end
  // in every cycle.
  always_ff @(posedge clk) begin
    reissue_a <= window_a[WINDOW-1];
    reissue_b <= window_b[WINDOW-1];
  end

  assign discard = (state == STATE_DRAIN) || (state == STATE_CLEAR) || fatal;

  assign reissue_a_valid = reissue_a.valid;
  assign reissue_a_write = reissue_a.write;
  assign reissue_a_addr  = reissue_a.addr;
  assign reissue_a_slot  = reissue_a.slot;
  assign reissue_a_ainv  = reissue_a.ainv;
  assign reissue_a_ap    = reissue_a.ap;
  assign reissue_b_valid = reissue_b.valid;
  assign reissue_b_write = reissue_b.write;
  assign reissue_b_addr  = reissue_b.addr;
  assign reissue_b_slot  = reissue_b.slot;
  assign reissue_b_ainv  = reissue_b.ainv;
  assign reissue_b_ap    = reissue_b.ap;

  // Arm the checks after a whole reset
  // From a random start the state holds any value, and the reset itself can
  // pulse for a cycle or two before the real one arrives, which leaves the read
  // clock domains behind. The checks therefore wait for 8 cycles of reset.
  logic [3:0] reset_cycles;
  logic       checks_on;
  initial begin
    reset_cycles = '0;
    checks_on = 1'b0;
  end
  always @(posedge clk) begin
    reset_cycles <= rst !== 1'b1 ? '0 : reset_cycles + {3'b0, !reset_cycles[3]};
    if (reset_cycles[3]) checks_on <= 1'b1;
  end

  // reissue only while picks are stopped, and never shift a turning window
  assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) reissue |-> stop);
  assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) !(window_shift && rotate));

endmodule
