// Port command queue

module qdrc_cmd_queue
  import qdrc_pkg::*;
#(
  localparam int BANKS      = 8,
  localparam int HOLD_BITS  = $clog2(WINDOW + 1),
  localparam int INDEX_BITS = $clog2(FIFO_DEPTH)
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,

  // commands from the port input
  input  logic                              cmd_valid,
  input  logic                              cmd_write,
  input  logic [ADDR_BITS-1:0]              cmd_addr,
  input  logic [SLOT_BITS-1:0]              cmd_slot,
  output logic                              rd_credit,
  output logic                              wr_credit,

  // pick control
  input  logic                              direction,
  input  logic                              shadow,
  input  logic                              stop,

  // reads of this port that a replay can still reissue
  input  logic                              window_shift,
  input  logic [WINDOW-1:0]                 win_read,
  input  logic [WINDOW-1:0][ADDR_BITS-1:0]  win_addr,
  input  logic                              issue_read,
  input  logic [ADDR_BITS-1:0]              issue_addr,

  // candidates
  output logic                              select_write,
  output logic                              select_ready,
  output logic                              candidate_valid,
  output logic [QUEUE_DEPTH-1:0]            oldest,
  output logic [BANKS-1:0]                  oldest_bank,
  output logic [BANKS-1:0][QUEUE_DEPTH-1:0] outside,
  output logic [BANKS-1:0]                  outside_valid,

  // picked entry
  input  logic [QUEUE_DEPTH-1:0]            pick,
  output logic [ADDR_BITS-1:0]              pick_addr,
  output logic [SLOT_BITS-1:0]              pick_slot,
  output logic                              pick_ainv,
  output logic                              pick_ap,

  // occupancy
  output logic                              read_waiting,
  output logic                              write_waiting,
  output logic                              idle
);

  // entry control
  logic [QUEUE_DEPTH-1:0] valid;
  logic [QUEUE_DEPTH-1:0] ready;
  logic [QUEUE_DEPTH-1:0] deps [QUEUE_DEPTH];
  logic [HOLD_BITS-1:0]   hold [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] picked;
  logic                   picked_read;

  // entry data
  logic [QUEUE_DEPTH-1:0] write;
  logic [QUEUE_DEPTH-1:0] ainv;
  logic [QUEUE_DEPTH-1:0] ap;
  logic [BANKS-1:0]       bank [QUEUE_DEPTH];
  logic [ADDR_BITS-1:0]   addr [QUEUE_DEPTH];
  logic [SLOT_BITS-1:0]   slot [QUEUE_DEPTH];

  // older[i][j] is set when entry j is older than entry i
  logic [QUEUE_DEPTH-1:0] older [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] bank_members [BANKS];

  logic                   rd_push;
  logic                   wr_push;
  logic                   rd_pop;
  logic                   wr_pop;
  logic                   rd_head_valid;
  logic                   wr_head_valid;
  logic                   rd_movable;
  logic                   wr_movable;
  logic [ADDR_BITS-1:0]   rd_head_addr;
  logic [ADDR_BITS-1:0]   wr_head_addr;
  logic [SLOT_BITS-1:0]   rd_head_slot;
  logic [SLOT_BITS-1:0]   wr_head_slot;
  logic [INDEX_BITS-1:0]  rd_head_index;
  logic [INDEX_BITS-1:0]  wr_head_index;
  logic [INDEX_BITS-1:0]  rd_tail_index;
  logic [INDEX_BITS-1:0]  wr_tail_index;
  logic                   rd_probe_hit;
  logic                   wr_probe_hit;

  logic                   rd_any;
  logic                   wr_any;
  logic                   read_ok;
  logic                   write_ok;
  logic [QUEUE_DEPTH-1:0] eligible;

  logic [QUEUE_DEPTH-1:0] free;
  logic [QUEUE_DEPTH-1:0] first_free;
  logic [QUEUE_DEPTH-1:0] alloc;
  logic [QUEUE_DEPTH-1:0] gated_clk;
  logic                   move;
  logic                   move_write;
  logic [ADDR_BITS-1:0]   move_addr;
  logic [SLOT_BITS-1:0]   move_slot;
  logic [BANKS-1:0]       move_bank;
  logic                   move_ainv;
  logic                   move_ap;
  logic                   rd_head_ainv;
  logic                   rd_head_ap;
  logic                   wr_head_ainv;
  logic                   wr_head_ap;
  logic [QUEUE_DEPTH-1:0] match;
  logic                   match_none;
  logic [WINDOW-1:0]      window_hit;
  logic                   recent_read;

  logic                   new_hold;
  logic                   new_ready;
  logic [QUEUE_DEPTH-1:0] deps_live [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] release_hold;
  logic [QUEUE_DEPTH-1:0] hold_done;
  logic [QUEUE_DEPTH-1:0] stays_ready;

  // split commands by type
  assign rd_push = cmd_valid & ~cmd_write;
  assign wr_push = cmd_valid & cmd_write;

  qdrc_type_fifo u_read_fifo (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .push             (rd_push),
    .push_addr        (cmd_addr),
    .push_slot        (cmd_slot),
    .push_fence       (wr_probe_hit),
    .push_fence_index (wr_tail_index),
    .pop              (rd_pop),
    .head_valid       (rd_head_valid),
    .head_movable     (rd_movable),
    .head_addr        (rd_head_addr),
    .head_slot        (rd_head_slot),
    .head_index       (rd_head_index),
    .tail_index       (rd_tail_index),
    .probe_addr       (cmd_addr),
    .probe_hit        (rd_probe_hit),
    .other_pop        (wr_pop),
    .other_head_index (wr_head_index)
  );

  qdrc_type_fifo u_write_fifo (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .push             (wr_push),
    .push_addr        (cmd_addr),
    .push_slot        (cmd_slot),
    .push_fence       (rd_probe_hit),
    .push_fence_index (rd_tail_index),
    .pop              (wr_pop),
    .head_valid       (wr_head_valid),
    .head_movable     (wr_movable),
    .head_addr        (wr_head_addr),
    .head_slot        (wr_head_slot),
    .head_index       (wr_head_index),
    .tail_index       (wr_tail_index),
    .probe_addr       (cmd_addr),
    .probe_hit        (wr_probe_hit),
    .other_pop        (rd_pop),
    .other_head_index (rd_head_index)
  );

  // return one credit per FIFO exit
  assign rd_credit = rd_pop;
  assign wr_credit = wr_pop;

  // choose the FIFO, current direction first
  assign free       = ~valid;
  assign first_free = free & (~free + 1'b1);
  assign move_write = wr_movable & (direction | ~rd_movable);
  assign move       = (|free) & (rd_movable | wr_movable);
  assign alloc      = move ? first_free : '0;
  assign wr_pop     = move & move_write;
  assign rd_pop     = move & ~move_write;

  // Encode both heads, so that the choice of the FIFO does not delay the count of ones.
  qdrc_cmd_encode u_read_encode (
    .addr (rd_head_addr),
    .ap   (rd_head_ap),
    .ainv (rd_head_ainv)
  );

  qdrc_cmd_encode u_write_encode (
    .addr (wr_head_addr),
    .ap   (wr_head_ap),
    .ainv (wr_head_ainv)
  );

  // take the chosen head
  assign move_addr = move_write ? wr_head_addr : rd_head_addr;
  assign move_slot = move_write ? wr_head_slot : rd_head_slot;
  assign move_ap   = move_write ? wr_head_ap : rd_head_ap;
  assign move_ainv = move_write ? wr_head_ainv : rd_head_ainv;
  assign move_bank = BANKS'(1) << move_addr[2:0];

  // compare the moving address with the queue
  always_comb begin
    for (int j = 0; j < QUEUE_DEPTH; j++) begin
      match[j] = valid[j] & (addr[j] == move_addr) & (write[j] | move_write);
    end
  end

  assign match_none = ~|match;

  // compare the write head with the reads that a replay can reissue
  always_comb begin
    for (int k = 0; k < WINDOW; k++) begin
      window_hit[k] = win_read[k] & (win_addr[k] == wr_head_addr);
    end
  end

  assign recent_read = (|window_hit) | (issue_read & (issue_addr == wr_head_addr));

  // choose the type, keeping the direction while it has ready entries
  assign rd_any       = |(ready & ~write);
  assign wr_any       = |(ready & write);
  assign select_write = ~rd_any | (direction & wr_any);
  assign select_ready = select_write ? wr_any : rd_any;
  assign read_ok      = ~stop & ~select_write;
  assign write_ok     = ~stop & select_write & ~shadow;
  assign eligible     = ready & ((write & {QUEUE_DEPTH{write_ok}})
                              | (~write & {QUEUE_DEPTH{read_ok}}));

  // gather the entries of each bank
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int j = 0; j < QUEUE_DEPTH; j++) begin
        bank_members[b][j] = bank[j][b];
      end
    end
  end

  // find the oldest eligible entry, and the oldest outside each bank
  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      oldest[i] = eligible[i] & ~|(eligible & older[i]);
      for (int b = 0; b < BANKS; b++) begin
        outside[b][i] = eligible[i] & ~bank[i][b] & ~|(eligible & ~bank_members[b] & older[i]);
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      oldest_bank[b]   = |(oldest & bank_members[b]);
      outside_valid[b] = |(eligible & ~bank_members[b]);
    end
  end

  assign candidate_valid = |eligible;

  // read the picked entry
  always_comb begin
    pick_addr = '0;
    pick_slot = '0;
    pick_ainv = 1'b0;
    pick_ap   = 1'b0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      pick_addr = pick_addr | (addr[i] & {ADDR_BITS{pick[i]}});
      pick_slot = pick_slot | (slot[i] & {SLOT_BITS{pick[i]}});
      pick_ainv = pick_ainv | (ainv[i] & pick[i]);
      pick_ap   = pick_ap | (ap[i] & pick[i]);
    end
  end

  // Decide the moving entry's hold and readiness. A write waits a window length when a
  // read of its address can still be reissued.
  assign new_hold  = move_write & recent_read;
  assign new_ready = match_none & ~new_hold;

  // Clear the last cycle's pick from the dependency vectors, and let it load the hold of
  // each write that waited on it as a read. Because the clear is a cycle late, neither the
  // vector update nor the move's compare waits for this cycle's pick. A vector written now
  // can hold the entry picked now, and that bit goes in the next cycle, before the entry
  // can be reused.
  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      deps_live[i]    = deps[i] & ~picked;
      release_hold[i] = valid[i] & write[i] & picked_read & (|(deps[i] & picked));
      hold_done[i]    = (hold[i] == '0) | ((hold[i] == HOLD_BITS'(1)) & window_shift);
      stays_ready[i]  = valid[i] & ~pick[i] & ~(|deps_live[i]) & hold_done[i]
                      & ~release_hold[i];
    end
  end

  // update entry control
  always_ff @(posedge clk) begin
    if (rst) begin
      valid       <= '0;
      ready       <= '0;
      picked      <= '0;
      picked_read <= 1'b0;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        deps[i] <= '0;
        hold[i] <= '0;
      end
    end else begin
      valid       <= (valid & ~pick) | alloc;
      picked      <= pick;
      picked_read <= ~select_write;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (alloc[i]) begin
          ready[i] <= new_ready;
          deps[i]  <= match;
          hold[i]  <= new_hold ? HOLD_BITS'(WINDOW) : '0;
        end else begin
          ready[i] <= stays_ready[i];
          deps[i]  <= deps_live[i];
          if (release_hold[i]) begin
            hold[i] <= HOLD_BITS'(WINDOW);
          end else if (window_shift && hold[i] != '0) begin
            hold[i] <= hold[i] - 1'b1;
          end
        end
      end
    end
  end

  // store entry data behind a clock gate
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    qdrc_clock_gate u_gate (
      .clk         (clk),
      .enable      (alloc[i]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk[i])
    );

    logic [ADDR_BITS-1:0] stored_addr;
    logic [SLOT_BITS-1:0] stored_slot;
    logic                 stored_write;
    logic [BANKS-1:0]     stored_bank;
    logic                 stored_ainv;
    logic                 stored_ap;

    always_ff @(posedge gated_clk[i]) begin
      stored_addr  <= move_addr;
      stored_slot  <= move_slot;
      stored_write <= move_write;
      stored_bank  <= move_bank;
      stored_ainv  <= move_ainv;
      stored_ap    <= move_ap;
    end

    assign addr[i]  = stored_addr;
    assign slot[i]  = stored_slot;
    assign write[i] = stored_write;
    assign bank[i]  = stored_bank;
    assign ainv[i]  = stored_ainv;
    assign ap[i]    = stored_ap;
  end

  // Keep one age bit per pair. A new entry is younger than every other entry, so its
  // bits are written without looking at which entries are valid.
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_age_row
    assign older[i][i] = 1'b0;
    for (genvar j = i + 1; j < QUEUE_DEPTH; j++) begin : g_age_pair
      logic first_older;

      always_ff @(posedge clk) begin
        if (alloc[j]) begin
          first_older <= 1'b1;
        end else if (alloc[i]) begin
          first_older <= 1'b0;
        end
      end

      assign older[j][i] = first_older;
      assign older[i][j] = ~first_older;
    end
  end

  // report occupancy
  assign read_waiting  = (|(valid & ~write)) | rd_head_valid;
  assign write_waiting = (|(valid & write)) | wr_head_valid;
  assign idle          = ~(|valid) & ~rd_head_valid & ~wr_head_valid;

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

  // check that a pick takes one ready entry
  pick_one_ready: assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0)
    ((pick & ~ready) == '0) && $onehot0(pick));

endmodule
