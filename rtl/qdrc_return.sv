// Read return and staging release

module qdrc_return
  import qdrc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // replay state
  input  logic                 retire,
  input  logic                 discard,
  input  logic                 fatal,

  // decoded read data
  input  logic                 dec_a_valid,
  input  logic [DATA_BITS-1:0] dec_a_data,
  input  logic [1:0]           dec_a_status,
  input  logic                 dec_b_valid,
  input  logic [DATA_BITS-1:0] dec_b_data,
  input  logic [1:0]           dec_b_status,

  // pair leaving the window
  input  logic                 retire_a_valid,
  input  logic                 retire_a_write,
  input  logic [ADDR_BITS-1:0] retire_a_addr,
  input  logic [SLOT_BITS-1:0] retire_a_slot,
  input  logic                 retire_b_valid,
  input  logic                 retire_b_write,
  input  logic [ADDR_BITS-1:0] retire_b_addr,
  input  logic [SLOT_BITS-1:0] retire_b_slot,

  // top side, port a
  output logic                 rsp_a_valid,
  output logic [SLOT_BITS-1:0] rsp_a_slot,
  output logic [DATA_BITS-1:0] rsp_a_data,
  output logic [1:0]           rsp_a_status,
  output logic                 stg_a_free_valid,
  output logic [SLOT_BITS-1:0] stg_a_free_slot,
  output logic                 log_a_ecc_valid,
  output logic                 log_a_ecc_double,
  output logic [ADDR_BITS-1:0] log_a_ecc_addr,

  // top side, port b
  output logic                 rsp_b_valid,
  output logic [SLOT_BITS-1:0] rsp_b_slot,
  output logic [DATA_BITS-1:0] rsp_b_data,
  output logic [1:0]           rsp_b_status,
  output logic                 stg_b_free_valid,
  output logic [SLOT_BITS-1:0] stg_b_free_slot,
  output logic                 log_b_ecc_valid,
  output logic                 log_b_ecc_double,
  output logic [ADDR_BITS-1:0] log_b_ecc_addr
);

  // Decoded data is ready at least two cycles before its read leaves the window. With the
  // shortest return latency of 10 cycles at most seven reads of a port wait here at once,
  // whatever the read clock phase, so eight entries leave one spare.
  localparam int DEPTH      = 8;
  localparam int INDEX_BITS = 3;
  localparam int ENTRY_BITS = 2 + DATA_BITS;
  localparam int PORTS      = 2;

  logic [PORTS-1:0]                  dec_valid;
  logic [PORTS-1:0][ENTRY_BITS-1:0]  dec_entry;
  logic [PORTS-1:0]                  ret_valid;
  logic [PORTS-1:0]                  ret_write;
  logic [PORTS-1:0][ADDR_BITS-1:0]   ret_addr;
  logic [PORTS-1:0][SLOT_BITS-1:0]   ret_slot;
  logic [PORTS-1:0]                  rsp_valid;
  logic [PORTS-1:0][SLOT_BITS-1:0]   rsp_slot;
  logic [PORTS-1:0][DATA_BITS-1:0]   rsp_data;
  logic [PORTS-1:0][1:0]             rsp_status;
  logic [PORTS-1:0]                  free_valid;
  logic [PORTS-1:0][SLOT_BITS-1:0]   free_slot;
  logic [PORTS-1:0]                  ecc_valid;
  logic [PORTS-1:0]                  ecc_double;
  logic [PORTS-1:0][ADDR_BITS-1:0]   ecc_addr;

  assign dec_valid = {dec_b_valid, dec_a_valid};
  assign dec_entry = {{dec_b_status, dec_b_data}, {dec_a_status, dec_a_data}};
  assign ret_valid = {retire_b_valid, retire_a_valid};
  assign ret_write = {retire_b_write, retire_a_write};
  assign ret_addr  = {retire_b_addr, retire_a_addr};
  assign ret_slot  = {retire_b_slot, retire_a_slot};

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic [INDEX_BITS:0]              write_count;
    logic [INDEX_BITS:0]              read_count;
    logic [DEPTH-1:0][ENTRY_BITS-1:0] entry;
    logic [ENTRY_BITS-1:0]            head;
    logic                             push;
    logic                             pop;
    logic [1:0]                       head_status;

    assign push = dec_valid[p] && !discard;
    assign pop  = retire && ret_valid[p] && !ret_write[p];

    // hold decoded words in issue order
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      logic                  entry_clk;
      logic [ENTRY_BITS-1:0] stored;

      qdrc_clock_gate u_gate (
        .clk         (clk),
        .enable      (push && (write_count[INDEX_BITS-1:0] == INDEX_BITS'(i))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= dec_entry[p];
      end

      assign entry[i] = stored;
    end

    // Every read of the window is reissued after a stop, so the words held while the
    // channel drains or clears are dropped.
    always_ff @(posedge clk) begin
      if (rst || discard) begin
        write_count <= '0;
        read_count  <= '0;
      end else begin
        if (push) begin
          write_count <= write_count + 1'b1;
        end
        if (pop) begin
          read_count <= read_count + 1'b1;
        end
      end
    end

    assign head        = entry[read_count[INDEX_BITS-1:0]];
    assign head_status = head[ENTRY_BITS-1 -: 2];

    // answer reads and free write slots as pairs leave
    always_ff @(posedge clk) begin
      if (rst) begin
        rsp_valid[p]  <= 1'b0;
        free_valid[p] <= 1'b0;
        ecc_valid[p]  <= 1'b0;
      end else begin
        rsp_valid[p]  <= pop;
        free_valid[p] <= retire && ret_valid[p] && ret_write[p];
        ecc_valid[p]  <= pop && !fatal && (head_status == STATUS_CORRECTED || head_status == STATUS_UNCORRECTABLE);
      end
      rsp_slot[p]   <= ret_slot[p];
      free_slot[p]  <= ret_slot[p];
      ecc_addr[p]   <= ret_addr[p];

      // Qualify the status bits with the pop, so that they are known from reset on even
      // before the hold store has been written.
      ecc_double[p] <= pop && (head_status == STATUS_UNCORRECTABLE);
      if (fatal) begin
        rsp_data[p]   <= '0;
        rsp_status[p] <= STATUS_FAILED;
      end else begin
        rsp_data[p]   <= head[DATA_BITS-1:0];
        rsp_status[p] <= pop ? head_status : STATUS_OK;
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

    // check the hold store against the window
    assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) pop && !fatal |-> write_count != read_count);
    assert property (@(posedge clk) disable iff (!checks_on || rst !== 1'b0) push && !pop |->
                     (write_count ^ read_count) != {1'b1, {INDEX_BITS{1'b0}}});
  end

  assign rsp_a_valid      = rsp_valid[0];
  assign rsp_a_slot       = rsp_slot[0];
  assign rsp_a_data       = rsp_data[0];
  assign rsp_a_status     = rsp_status[0];
  assign stg_a_free_valid = free_valid[0];
  assign stg_a_free_slot  = free_slot[0];
  assign log_a_ecc_valid  = ecc_valid[0];
  assign log_a_ecc_double = ecc_double[0];
  assign log_a_ecc_addr   = ecc_addr[0];

  assign rsp_b_valid      = rsp_valid[1];
  assign rsp_b_slot       = rsp_slot[1];
  assign rsp_b_data       = rsp_data[1];
  assign rsp_b_status     = rsp_status[1];
  assign stg_b_free_valid = free_valid[1];
  assign stg_b_free_slot  = free_slot[1];
  assign log_b_ecc_valid  = ecc_valid[1];
  assign log_b_ecc_double = ecc_double[1];
  assign log_b_ecc_addr   = ecc_addr[1];

endmodule
