// Command type FIFO

module qdrc_type_fifo
  import qdrc_pkg::*;
#(
  localparam int INDEX_BITS = $clog2(FIFO_DEPTH)
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // push from the port input
  input  logic                  push,
  input  logic [ADDR_BITS-1:0]  push_addr,
  input  logic [SLOT_BITS-1:0]  push_slot,
  input  logic                  push_fence,
  input  logic [INDEX_BITS-1:0] push_fence_index,

  // head, taken by the move into the pick queue
  input  logic                  pop,
  output logic                  head_valid,
  output logic                  head_movable,
  output logic [ADDR_BITS-1:0]  head_addr,
  output logic [SLOT_BITS-1:0]  head_slot,
  output logic [INDEX_BITS-1:0] head_index,
  output logic [INDEX_BITS-1:0] tail_index,

  // address probe for a push into the other type's FIFO
  input  logic [ADDR_BITS-1:0]  probe_addr,
  output logic                  probe_hit,

  // pops of the other type's FIFO
  input  logic                  other_pop,
  input  logic [INDEX_BITS-1:0] other_head_index
);

  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [FIFO_DEPTH-1:0] read_select;
  logic [FIFO_DEPTH-1:0] valid;
  logic [FIFO_DEPTH-1:0] fence;
  logic [FIFO_DEPTH-1:0] load;
  logic [FIFO_DEPTH-1:0] leave;
  logic [FIFO_DEPTH-1:0] hit;
  logic [FIFO_DEPTH-1:0] gated_clk;

  logic [ADDR_BITS-1:0]  entry_addr [FIFO_DEPTH];
  logic [SLOT_BITS-1:0]  entry_slot [FIFO_DEPTH];
  logic [INDEX_BITS-1:0] entry_fence_index [FIFO_DEPTH];

  // decode the two pointers
  always_comb begin
    for (int k = 0; k < FIFO_DEPTH; k++) begin
      load[k]  = push & (write_index == INDEX_BITS'(k));
      leave[k] = pop & read_select[k];
    end
  end

  // Advance the pointers. The read pointer is also kept one-hot, so that the head is
  // selected without a decoder that would drive every data bit.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      read_index  <= '0;
      read_select <= FIFO_DEPTH'(1);
    end else begin
      if (push) begin
        write_index <= write_index + 1'b1;
      end
      if (pop) begin
        read_index  <= read_index + 1'b1;
        read_select <= {read_select[FIFO_DEPTH-2:0], read_select[FIFO_DEPTH-1]};
      end
    end
  end

  // track occupied entries
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= (valid & ~leave) | load;
    end
  end

  // Set a fence at push and clear it when the other FIFO's youngest entry at that time
  // leaves. The index is compared every cycle, not only at the head, because the other
  // FIFO can pass the index while this entry still waits behind older ones.
  always_ff @(posedge clk) begin
    if (rst) begin
      fence <= '0;
    end else begin
      for (int k = 0; k < FIFO_DEPTH; k++) begin
        if (load[k]) begin
          fence[k] <= push_fence;
        end else if (other_pop && entry_fence_index[k] == other_head_index) begin
          fence[k] <= 1'b0;
        end
      end
    end
  end

  // store the entry data behind a clock gate
  for (genvar k = 0; k < FIFO_DEPTH; k++) begin : g_entry
    qdrc_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[k]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk[k])
    );

    logic [ADDR_BITS-1:0]  stored_addr;
    logic [SLOT_BITS-1:0]  stored_slot;
    logic [INDEX_BITS-1:0] stored_fence_index;

    always_ff @(posedge gated_clk[k]) begin
      stored_addr        <= push_addr;
      stored_slot        <= push_slot;
      stored_fence_index <= push_fence_index;
    end

    assign entry_addr[k]        = stored_addr;
    assign entry_slot[k]        = stored_slot;
    assign entry_fence_index[k] = stored_fence_index;
  end

  // read the head
  always_comb begin
    head_valid   = 1'b0;
    head_movable = 1'b0;
    head_addr    = '0;
    head_slot    = '0;
    for (int k = 0; k < FIFO_DEPTH; k++) begin
      head_valid   = head_valid | (read_select[k] & valid[k]);
      head_movable = head_movable | (read_select[k] & valid[k] & ~fence[k]);
      head_addr    = head_addr | (entry_addr[k] & {ADDR_BITS{read_select[k]}});
      head_slot    = head_slot | (entry_slot[k] & {SLOT_BITS{read_select[k]}});
    end
  end

  assign head_index = read_index;
  assign tail_index = write_index - 1'b1;

  // Compare the probe with every entry that stays. The head that leaves in this cycle is
  // left out, because its pop is the event that would have cleared the new fence.
  always_comb begin
    for (int k = 0; k < FIFO_DEPTH; k++) begin
      hit[k] = valid[k] & ~leave[k] & (entry_addr[k] == probe_addr);
    end
  end

  assign probe_hit = |hit;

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

  // check the credit scheme and the move
  push_into_full: assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0)
    !(push && valid[write_index]));
  pop_unmovable: assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0)
    !(pop && !head_movable));
  select_matches_index: assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0)
    read_select == (FIFO_DEPTH'(1) << read_index));

endmodule
