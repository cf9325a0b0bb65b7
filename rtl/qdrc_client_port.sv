// Client port

module qdrc_client_port
  import qdrc_pkg::*;
(
  input  logic                 clk,
  input  logic                 core_rst_n,
  input  logic                 core_early_rst_n,
  input  logic                 scan_en,

  // client request
  input  logic                 req_valid,
  output logic                 req_ready,
  input  logic                 req_write,
  input  logic [ADDR_BITS-1:0] req_addr,
  input  logic [DATA_BITS-1:0] req_wdata,
  input  logic [TAG_BITS-1:0]  req_tag,

  // client response
  output logic                 rsp_valid,
  input  logic                 rsp_ready,
  output logic [DATA_BITS-1:0] rsp_rdata,
  output logic [TAG_BITS-1:0]  rsp_tag,
  output logic [1:0]           rsp_status,

  // channel port
  output logic                 cmd_valid,
  output logic                 cmd_write,
  output logic [ADDR_BITS-1:0] cmd_addr,
  output logic [SLOT_BITS-1:0] cmd_slot,
  input  logic                 cmd_rd_credit,
  input  logic                 cmd_wr_credit,
  input  logic                 stg_rd_valid,
  input  logic [SLOT_BITS-1:0] stg_rd_slot,
  output logic [DATA_BITS-1:0] stg_rd_data,
  input  logic                 stg_free_valid,
  input  logic [SLOT_BITS-1:0] stg_free_slot,
  input  logic                 read_valid,
  input  logic [SLOT_BITS-1:0] read_slot,
  input  logic [DATA_BITS-1:0] read_data,
  input  logic [1:0]           read_status
);

  localparam int SLOTS       = 1 << SLOT_BITS;
  localparam int CREDIT_BITS = $clog2(FIFO_DEPTH + 1);

  // Ready is registered and the counters see a request one cycle after it is taken, so ready
  // asks for three of each resource, because two requests can be on their way to the counters.
  localparam int READY_MARGIN = 3;

  localparam logic [CREDIT_BITS-1:0] CREDITS_FULL  = CREDIT_BITS'(FIFO_DEPTH);
  localparam logic [CREDIT_BITS-1:0] CREDITS_LOW   = CREDIT_BITS'(READY_MARGIN);
  localparam logic [SLOT_BITS:0]     SLOTS_FULL    = (SLOT_BITS + 1)'(SLOTS);
  localparam logic [SLOT_BITS:0]     SLOTS_LOW     = (SLOT_BITS + 1)'(READY_MARGIN);
  localparam logic [SLOT_BITS:0]     RING_USED_MAX = (SLOT_BITS + 1)'(SLOTS - READY_MARGIN);

  function automatic logic [2:0] lowest_set(input logic [7:0] bits);
    lowest_set = '0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) begin
        lowest_set = 3'(i);
      end
    end
  endfunction

  logic                   rst;

  logic                   accept;
  logic [TAG_BITS-1:0]    in_tag;

  logic                   rd_credit_in;
  logic                   wr_credit_in;
  logic                   free_valid;
  logic [SLOT_BITS-1:0]   free_slot;
  logic                   return_valid;
  logic [SLOT_BITS-1:0]   return_slot;
  logic [1:0]             return_status;

  logic [CREDIT_BITS-1:0] rd_credits;
  logic [CREDIT_BITS-1:0] wr_credits;

  logic                   stage_take;
  logic [SLOTS-1:0]       stage_free_map;
  logic                   stage_any;
  logic [SLOT_BITS-1:0]   stage_first;
  logic                   stage_fill;
  logic [SLOT_BITS-1:0]   stage_slot;
  logic                   stage_slot_valid;
  logic [SLOT_BITS-1:0]   stage_next;
  logic                   stage_next_valid;
  logic [SLOT_BITS:0]     stage_free_count;
  logic [SLOT_BITS-1:0]   write_offer;
  logic                   write_clk;
  logic [DATA_BITS-1:0]   write_data;
  logic                   staging_write;
  logic [SLOT_BITS-1:0]   staging_slot;
  logic [7:0]             group_any;
  logic [7:0][2:0]        group_low;
  logic [2:0]             first_group;

  logic                   ring_alloc;
  logic [SLOT_BITS:0]     ring_tail;
  logic [SLOT_BITS:0]     ring_head;
  logic [SLOT_BITS:0]     ring_used;
  logic [SLOT_BITS-1:0]   read_offer;
  logic [SLOTS-1:0]       slot_done;
  logic [SLOTS-1:0][TAG_BITS-1:0] slot_tag;
  logic [SLOTS-1:0][1:0]          slot_status;

  logic [SLOT_BITS:0]     fetch_ptr;
  logic                   fetch_ready;
  logic                   fetch_issue;
  logic                   out_load;
  logic                   delivered;
  logic                   port_open;
  logic                   req_ready_q;
  logic                   rsp_valid_q;

  // Re-register the core reset
  always_ff @(posedge clk) begin
    rst <= ~core_rst_n;
  end

  // Close the port from the synchronized core reset on, a cycle before the stretched reset,
  // and keep it closed while either is active. The registered ready and response valid
  // follow the stretched reset a cycle later still, so both resets gate them at the pins.
  // The response register still unloads on rsp_ready alone, which keeps the gate off the
  // client's input path, so a response held at the reset is dropped with the others.
  assign port_open = core_early_rst_n & core_rst_n;
  assign req_ready = req_ready_q & port_open;
  assign rsp_valid = rsp_valid_q & port_open;

  // Register the request at the pins and send it to the channel from there
  assign accept = req_valid & req_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    cmd_write <= req_write;
    cmd_addr  <= req_addr;
    cmd_slot  <= req_write ? write_offer : read_offer;
    in_tag    <= req_tag;
  end

  // Register the channel's returns
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_credit_in <= 1'b0;
      wr_credit_in <= 1'b0;
      free_valid   <= 1'b0;
      return_valid <= 1'b0;
    end else begin
      rd_credit_in <= cmd_rd_credit;
      wr_credit_in <= cmd_wr_credit;
      free_valid   <= stg_free_valid;
      return_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    free_slot     <= stg_free_slot;
    return_slot   <= read_slot;
    return_status <= read_status;
  end

  // Count the credits of each type
  assign stage_take = cmd_valid & cmd_write;
  assign ring_alloc = cmd_valid & ~cmd_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_credits <= CREDITS_FULL;
      wr_credits <= CREDITS_FULL;
    end else begin
      rd_credits <= rd_credits - CREDIT_BITS'(ring_alloc) + CREDIT_BITS'(rd_credit_in);
      wr_credits <= wr_credits - CREDIT_BITS'(stage_take) + CREDIT_BITS'(wr_credit_in);
    end
  end

  // Find the lowest free staging slot
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |stage_free_map[8*g +: 8];
      group_low[g] = lowest_set(stage_free_map[8*g +: 8]);
    end
    first_group = lowest_set(group_any);
    stage_first = {first_group, group_low[first_group]};
    stage_any   = |group_any;
  end

  // Keep two free slots reserved, slots 0 and 1 out of reset, because a write taken at the
  // pins uses the second one when the write before it has not yet left the first
  assign write_offer = stage_take ? stage_next : stage_slot;
  assign stage_fill  = stage_take | ~stage_slot_valid | ~stage_next_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_free_map   <= {{(SLOTS - 2){1'b1}}, 2'b00};
      stage_slot_valid <= 1'b1;
      stage_next_valid <= 1'b1;
      stage_free_count <= SLOTS_FULL;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (free_valid && free_slot == SLOT_BITS'(s)) begin
          stage_free_map[s] <= 1'b1;
        end else if (stage_fill && stage_first == SLOT_BITS'(s)) begin
          stage_free_map[s] <= 1'b0;
        end
      end
      if (stage_take) begin
        stage_slot_valid <= stage_next_valid | stage_any;
        stage_next_valid <= stage_next_valid & stage_any;
      end else if (!stage_slot_valid) begin
        stage_slot_valid <= stage_any;
      end else begin
        stage_next_valid <= stage_next_valid | stage_any;
      end
      stage_free_count <= stage_free_count - (SLOT_BITS + 1)'(stage_take)
                          + (SLOT_BITS + 1)'(free_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_slot <= SLOT_BITS'(0);
      stage_next <= SLOT_BITS'(1);
    end else if (stage_take) begin
      stage_slot <= stage_next_valid ? stage_next : stage_first;
      stage_next <= stage_first;
    end else if (!stage_slot_valid) begin
      stage_slot <= stage_first;
    end else if (!stage_next_valid) begin
      stage_next <= stage_first;
    end
  end

  // Register the write data at the pins
  qdrc_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (accept & req_write),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= req_wdata;
  end

  // Write the staging SRAM a cycle after the request is taken, from the command registers,
  // which already hold the write flag and slot, and the data register. The client pins then
  // end at flops, not at the early-clocked SRAM whose 50 ps of hold padded them at FF and
  // cost setup at SS. A write taken at edge T reaches the SRAM at T+1, and the channel's
  // first read of its slot is captured at T+5 at the earliest.
  assign staging_write = stage_take;
  assign staging_slot  = cmd_slot;

  qdrc_sram_64x64 u_staging (
    .clk     (clk),
    .rd_en   (stg_rd_valid),
    .rd_addr (stg_rd_slot),
    .rd_data (stg_rd_data),
    .wr_en   (staging_write),
    .wr_addr (staging_slot),
    .wr_data (write_data)
  );

  // Give each read the next slot of the reorder ring
  assign read_offer = ring_tail[SLOT_BITS-1:0] + SLOT_BITS'(ring_alloc);
  assign ring_used  = ring_tail - ring_head;

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_tail <= '0;
      ring_head <= '0;
    end else begin
      ring_tail <= ring_tail + (SLOT_BITS + 1)'(ring_alloc);
      ring_head <= ring_head + (SLOT_BITS + 1)'(delivered);
    end
  end

  // Raise ready only out of reset and with room for any request type
  always_ff @(posedge clk) begin
    req_ready_q <= core_rst_n
                   & (rd_credits >= CREDITS_LOW)
                   & (wr_credits >= CREDITS_LOW)
                   & (stage_free_count >= SLOTS_LOW)
                   & (ring_used <= RING_USED_MAX);
  end

  // Keep tags, statuses and done marks by slot, each row on its own gated clock. A slot's
  // done mark is cleared as the slot is given to a read and set when its response arrives.
  for (genvar r = 0; r < SLOTS; r++) begin : g_slot
    logic                tag_clk;
    logic                status_clk;
    logic                slot_alloc;
    logic                status_set;
    logic [TAG_BITS-1:0] tag;
    logic [1:0]          status;
    logic                done;

    assign slot_alloc = ring_alloc && cmd_slot == SLOT_BITS'(r);
    assign status_set = return_valid && return_slot == SLOT_BITS'(r);

    qdrc_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (slot_alloc),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag <= in_tag;
    end

    assign slot_tag[r] = tag;

    qdrc_clock_gate u_status_gate (
      .clk         (clk),
      .enable      (rst | slot_alloc | status_set),
      .test_enable (scan_en),
      .gated_clk   (status_clk)
    );

    always_ff @(posedge status_clk) begin
      status <= return_status;
      done   <= status_set;
    end

    assign slot_status[r] = status;
    assign slot_done[r]   = done;
  end

  // Write responses into the reorder SRAM straight from the channel's output registers, and
  // read them out in request order. The SRAM holds its read data until the next read, so its
  // output latch is the response data register and the client's ready enables the read. The
  // next slot's done mark is stale from the slot's last use until the slot is given again.
  assign fetch_ready = slot_done[fetch_ptr[SLOT_BITS-1:0]] & (fetch_ptr != ring_tail);
  assign out_load    = ~rsp_valid_q | rsp_ready;
  assign fetch_issue = out_load & fetch_ready;

  qdrc_sram_64x64 u_reorder (
    .clk     (clk),
    .rd_en   (fetch_issue),
    .rd_addr (fetch_ptr[SLOT_BITS-1:0]),
    .rd_data (rsp_rdata),
    .wr_en   (read_valid),
    .wr_addr (read_slot),
    .wr_data (read_data)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_ptr <= '0;
      delivered <= 1'b0;
    end else begin
      fetch_ptr <= fetch_ptr + (SLOT_BITS + 1)'(fetch_issue);
      delivered <= fetch_issue;
    end
  end

  // Drive the response's control registers beside the SRAM's data
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      rsp_valid_q <= 1'b0;
    end else if (out_load) begin
      rsp_valid_q <= fetch_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      rsp_tag    <= slot_tag[fetch_ptr[SLOT_BITS-1:0]];
      rsp_status <= slot_status[fetch_ptr[SLOT_BITS-1:0]];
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

  // Check the resource accounting
  assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0)
    accept && req_write |-> (stage_take ? stage_next_valid : stage_slot_valid));
  assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) ring_alloc |-> ring_used < SLOTS_FULL);
  assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) ring_alloc |-> rd_credits != '0);
  assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) stage_take |-> wr_credits != '0);
  assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) rd_credits <= CREDITS_FULL);
  assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) wr_credits <= CREDITS_FULL);
  assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0)
    free_valid |-> !stage_free_map[free_slot]
                   && !(stage_slot_valid && stage_slot == free_slot)
                   && !(stage_next_valid && stage_next == free_slot));
  assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) return_valid |-> !slot_done[return_slot]);
  assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) ring_tail - fetch_ptr <= ring_used);

  // Mark each staging slot from its write's acceptance until the SRAM holds the data
  logic [SLOTS-1:0] write_pending;
  initial begin
    write_pending = '0;
  end
  always @(posedge clk) begin
    if (staging_write) write_pending[staging_slot] <= 1'b0;
    if (accept && req_write) write_pending[write_offer] <= 1'b1;
  end

  // Check that no staging read comes before its slot's write
  staging_read_after_write: assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0)
    stg_rd_valid |-> !write_pending[stg_rd_slot]);

endmodule
