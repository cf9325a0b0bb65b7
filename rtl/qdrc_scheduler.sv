// Pick of both device ports

module qdrc_scheduler
  import qdrc_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             scan_en,

  // commands of port a
  input  logic                             cmd_a_valid,
  input  logic                             cmd_a_write,
  input  logic [ADDR_BITS-1:0]             cmd_a_addr,
  input  logic [SLOT_BITS-1:0]             cmd_a_slot,
  output logic                             cmd_a_rd_credit,
  output logic                             cmd_a_wr_credit,

  // commands of port b
  input  logic                             cmd_b_valid,
  input  logic                             cmd_b_write,
  input  logic [ADDR_BITS-1:0]             cmd_b_addr,
  input  logic [SLOT_BITS-1:0]             cmd_b_slot,
  output logic                             cmd_b_rd_credit,
  output logic                             cmd_b_wr_credit,

  // replay window
  input  logic                             stop,
  input  logic                             window_shift,
  input  logic [WINDOW-1:0]                win_a_read,
  input  logic [WINDOW-1:0][ADDR_BITS-1:0] win_a_addr,
  input  logic [WINDOW-1:0]                win_b_read,
  input  logic [WINDOW-1:0][ADDR_BITS-1:0] win_b_addr,

  // reissue
  input  logic                             reissue,
  input  logic                             reissue_a_valid,
  input  logic                             reissue_a_write,
  input  logic [ADDR_BITS-1:0]             reissue_a_addr,
  input  logic [SLOT_BITS-1:0]             reissue_a_slot,
  input  logic                             reissue_a_ainv,
  input  logic                             reissue_a_ap,
  input  logic                             reissue_b_valid,
  input  logic                             reissue_b_write,
  input  logic [ADDR_BITS-1:0]             reissue_b_addr,
  input  logic [SLOT_BITS-1:0]             reissue_b_slot,
  input  logic                             reissue_b_ainv,
  input  logic                             reissue_b_ap,

  // issue register of port a
  output logic                             iss_a_valid,
  output logic                             iss_a_write,
  output logic [ADDR_BITS-1:0]             iss_a_addr,
  output logic [SLOT_BITS-1:0]             iss_a_slot,
  output logic                             iss_a_ainv,
  output logic                             iss_a_ap,
  output logic                             stg_a_rd_valid,
  output logic [SLOT_BITS-1:0]             stg_a_rd_slot,
  output logic                             a_idle,

  // issue register of port b
  output logic                             iss_b_valid,
  output logic                             iss_b_write,
  output logic [ADDR_BITS-1:0]             iss_b_addr,
  output logic [SLOT_BITS-1:0]             iss_b_slot,
  output logic                             iss_b_ainv,
  output logic                             iss_b_ap,
  output logic                             stg_b_rd_valid,
  output logic [SLOT_BITS-1:0]             stg_b_rd_slot,
  output logic                             b_idle
);

  localparam int PORTS        = 2;
  localparam int BANKS        = 8;
  localparam int STARVE_BITS  = $clog2(STARVE_LIMIT);

  // port control, index 0 for port a and 1 for port b
  logic [PORTS-1:0]                   direction;
  logic [PORTS-1:0]                   forced;
  logic [STARVE_BITS-1:0]             starve [PORTS];
  logic [PORTS-1:0]                   shadow;
  logic [1:0]                         read_history [PORTS];
  logic                               b_first;

  logic                               halt;
  logic [PORTS-1:0]                   first;
  logic [PORTS-1:0]                   issue_read;
  logic [PORTS-1:0]                   select_write;
  logic [PORTS-1:0]                   select_ready;
  logic [PORTS-1:0]                   candidate_valid;
  logic [QUEUE_DEPTH-1:0]             oldest [PORTS];
  logic [BANKS-1:0]                   oldest_bank [PORTS];
  logic [BANKS-1:0][QUEUE_DEPTH-1:0]  outside [PORTS];
  logic [BANKS-1:0]                   outside_valid [PORTS];
  logic [QUEUE_DEPTH-1:0]             apart [PORTS];
  logic [PORTS-1:0]                   apart_valid;
  logic [QUEUE_DEPTH-1:0]             pick [PORTS];
  logic [PORTS-1:0]                   pick_valid;
  logic [ADDR_BITS-1:0]               pick_addr [PORTS];
  logic [SLOT_BITS-1:0]               pick_slot [PORTS];
  logic [PORTS-1:0]                   pick_ainv;
  logic [PORTS-1:0]                   pick_ap;
  logic [PORTS-1:0]                   read_waiting;
  logic [PORTS-1:0]                   write_waiting;
  logic [PORTS-1:0]                   other_waiting;
  logic [PORTS-1:0]                   turn;

  // hold picks while the issue register takes a reissue
  assign halt = stop | reissue;

  // read history from the issue registers
  assign issue_read[0] = iss_a_valid & ~iss_a_write;
  assign issue_read[1] = iss_b_valid & ~iss_b_write;

  qdrc_cmd_queue u_queue_a (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .cmd_valid       (cmd_a_valid),
    .cmd_write       (cmd_a_write),
    .cmd_addr        (cmd_a_addr),
    .cmd_slot        (cmd_a_slot),
    .rd_credit       (cmd_a_rd_credit),
    .wr_credit       (cmd_a_wr_credit),
    .direction       (direction[0]),
    .shadow          (shadow[0]),
    .stop            (halt),
    .window_shift    (window_shift),
    .win_read        (win_a_read),
    .win_addr        (win_a_addr),
    .issue_read      (issue_read[0]),
    .issue_addr      (iss_a_addr),
    .select_write    (select_write[0]),
    .select_ready    (select_ready[0]),
    .candidate_valid (candidate_valid[0]),
    .oldest          (oldest[0]),
    .oldest_bank     (oldest_bank[0]),
    .outside         (outside[0]),
    .outside_valid   (outside_valid[0]),
    .pick            (pick[0]),
    .pick_addr       (pick_addr[0]),
    .pick_slot       (pick_slot[0]),
    .pick_ainv       (pick_ainv[0]),
    .pick_ap         (pick_ap[0]),
    .read_waiting    (read_waiting[0]),
    .write_waiting   (write_waiting[0]),
    .idle            (a_idle)
  );

  qdrc_cmd_queue u_queue_b (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .cmd_valid       (cmd_b_valid),
    .cmd_write       (cmd_b_write),
    .cmd_addr        (cmd_b_addr),
    .cmd_slot        (cmd_b_slot),
    .rd_credit       (cmd_b_rd_credit),
    .wr_credit       (cmd_b_wr_credit),
    .direction       (direction[1]),
    .shadow          (shadow[1]),
    .stop            (halt),
    .window_shift    (window_shift),
    .win_read        (win_b_read),
    .win_addr        (win_b_addr),
    .issue_read      (issue_read[1]),
    .issue_addr      (iss_b_addr),
    .select_write    (select_write[1]),
    .select_ready    (select_ready[1]),
    .candidate_valid (candidate_valid[1]),
    .oldest          (oldest[1]),
    .oldest_bank     (oldest_bank[1]),
    .outside         (outside[1]),
    .outside_valid   (outside_valid[1]),
    .pick            (pick[1]),
    .pick_addr       (pick_addr[1]),
    .pick_slot       (pick_slot[1]),
    .pick_ainv       (pick_ainv[1]),
    .pick_ap         (pick_ap[1]),
    .read_waiting    (read_waiting[1]),
    .write_waiting   (write_waiting[1]),
    .idle            (b_idle)
  );

  // alternate the port priority every cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      b_first <= 1'b0;
    end else begin
      b_first <= ~b_first;
    end
  end

  assign first[0] = ~b_first;
  assign first[1] = b_first;

  // Choose each port's entry. The first port takes its oldest, and the other takes its
  // oldest outside the bank of that entry, or its own oldest when the first port has none.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      apart[p]       = '0;
      apart_valid[p] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        apart[p]       = apart[p] | (outside[p][b] & {QUEUE_DEPTH{oldest_bank[1 - p][b]}});
        apart_valid[p] = apart_valid[p] | (outside_valid[p][b] & oldest_bank[1 - p][b]);
      end
      if (first[p] || !candidate_valid[1 - p]) begin
        pick[p]       = oldest[p];
        pick_valid[p] = candidate_valid[p];
      end else begin
        pick[p]       = apart[p];
        pick_valid[p] = apart_valid[p];
      end
    end
  end

  // keep shadows of the last three issued reads
  always_ff @(posedge clk) begin
    if (rst) begin
      shadow <= '0;
      for (int p = 0; p < PORTS; p++) begin
        read_history[p] <= '0;
      end
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        read_history[p] <= {read_history[p][0], issue_read[p]};
        shadow[p]       <= issue_read[p] | read_history[p][0] | read_history[p][1];
      end
    end
  end

  // Turn as soon as the other type alone has ready entries, even inside the turnaround
  // shadow, so that reads arriving in the shadow do not stretch it. After STARVE_LIMIT
  // cycles in one direction with the other type waiting, the direction turns and stays
  // forced until that type is picked. A forced port still picks the old type while the
  // new one has no ready entry, so an entry that waits on the old type can never block it.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      other_waiting[p] = direction[p] ? read_waiting[p] : write_waiting[p];
      turn[p]          = select_ready[p] & (select_write[p] != direction[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      direction <= '0;
      forced    <= '0;
      for (int p = 0; p < PORTS; p++) begin
        starve[p] <= '0;
      end
    end else if (!halt) begin
      for (int p = 0; p < PORTS; p++) begin
        if (forced[p]) begin
          starve[p] <= '0;
          if (candidate_valid[p] && select_write[p] == direction[p]) begin
            forced[p] <= 1'b0;
          end
        end else if (turn[p]) begin
          direction[p] <= select_write[p];
          starve[p]    <= '0;
        end else if (!other_waiting[p]) begin
          starve[p] <= '0;
        end else if (starve[p] == STARVE_BITS'(STARVE_LIMIT - 1)) begin
          direction[p] <= ~direction[p];
          forced[p]    <= 1'b1;
          starve[p]    <= '0;
        end else begin
          starve[p] <= starve[p] + 1'b1;
        end
      end
    end
  end

  // load the issue registers from the pick or the reissue
  always_ff @(posedge clk) begin
    if (rst) begin
      iss_a_valid    <= 1'b0;
      iss_a_write    <= 1'b0;
      iss_a_addr     <= '0;
      iss_a_slot     <= '0;
      iss_a_ainv     <= 1'b0;
      iss_a_ap       <= 1'b0;
      stg_a_rd_valid <= 1'b0;
      stg_a_rd_slot  <= '0;
    end else if (reissue) begin
      iss_a_valid    <= reissue_a_valid;
      iss_a_write    <= reissue_a_write;
      iss_a_addr     <= reissue_a_addr;
      iss_a_slot     <= reissue_a_slot;
      iss_a_ainv     <= reissue_a_ainv;
      iss_a_ap       <= reissue_a_ap;
      stg_a_rd_valid <= reissue_a_valid & reissue_a_write;
      stg_a_rd_slot  <= reissue_a_slot;
    end else begin
      iss_a_valid    <= pick_valid[0];
      iss_a_write    <= select_write[0];
      iss_a_addr     <= pick_addr[0];
      iss_a_slot     <= pick_slot[0];
      iss_a_ainv     <= pick_ainv[0];
      iss_a_ap       <= pick_ap[0];
      stg_a_rd_valid <= pick_valid[0] & select_write[0];
      stg_a_rd_slot  <= pick_slot[0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      iss_b_valid    <= 1'b0;
      iss_b_write    <= 1'b0;
      iss_b_addr     <= '0;
      iss_b_slot     <= '0;
      iss_b_ainv     <= 1'b0;
      iss_b_ap       <= 1'b0;
      stg_b_rd_valid <= 1'b0;
      stg_b_rd_slot  <= '0;
    end else if (reissue) begin
      iss_b_valid    <= reissue_b_valid;
      iss_b_write    <= reissue_b_write;
      iss_b_addr     <= reissue_b_addr;
      iss_b_slot     <= reissue_b_slot;
      iss_b_ainv     <= reissue_b_ainv;
      iss_b_ap       <= reissue_b_ap;
      stg_b_rd_valid <= reissue_b_valid & reissue_b_write;
      stg_b_rd_slot  <= reissue_b_slot;
    end else begin
      iss_b_valid    <= pick_valid[1];
      iss_b_write    <= select_write[1];
      iss_b_addr     <= pick_addr[1];
      iss_b_slot     <= pick_slot[1];
      iss_b_ainv     <= pick_ainv[1];
      iss_b_ap       <= pick_ap[1];
      stg_b_rd_valid <= pick_valid[1] & select_write[1];
      stg_b_rd_slot  <= pick_slot[1];
    end
  end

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

  // check the bank rule on every pick
  banks_apart: assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0)
    !(pick_valid[0] && pick_valid[1] && pick_addr[0][2:0] == pick_addr[1][2:0]));

endmodule
