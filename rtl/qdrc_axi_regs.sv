// AXI4-Lite slave and register map

module qdrc_axi_regs
  import qdrc_pkg::*;
#(
  parameter int CHANNELS = 8
) (
  input  logic                         ck_core,
  input  logic                         core_rst_n,
  input  logic                         core_early_rst_n,
  input  logic                         aclk,
  input  logic                         axi_rst_n,

  // AXI4-Lite slave
  input  logic                         s_axi_awvalid,
  output logic                         s_axi_awready,
  input  logic [11:0]                  s_axi_awaddr,
  input  logic                         s_axi_wvalid,
  output logic                         s_axi_wready,
  input  logic [31:0]                  s_axi_wdata,
  input  logic [3:0]                   s_axi_wstrb,
  output logic                         s_axi_bvalid,
  input  logic                         s_axi_bready,
  output logic [1:0]                   s_axi_bresp,
  input  logic                         s_axi_arvalid,
  output logic                         s_axi_arready,
  input  logic [11:0]                  s_axi_araddr,
  output logic                         s_axi_rvalid,
  input  logic                         s_axi_rready,
  output logic [31:0]                  s_axi_rdata,
  output logic [1:0]                   s_axi_rresp,

  // channel error logs
  output logic [2:0]                   log_read_index,
  input  logic [CHANNELS-1:0][31:0]    log_read_data,
  input  logic [CHANNELS-1:0]          log_fatal,
  output logic [CHANNELS-1:0]          log_clear_counters
);

  localparam logic [31:0] ID_VALUE       = 32'h4B51_0001;
  localparam logic [11:0] ADDR_ID        = 12'h000;
  localparam logic [11:0] ADDR_FATAL     = 12'h004;
  localparam logic [11:0] ADDR_SCRATCH   = 12'h008;
  localparam logic [3:0]  PAGE_CHANNELS  = 4'h1;
  localparam logic [2:0]  INDEX_CLEAR    = 3'd6;
  localparam int          CHANNEL_BITS   = $clog2(CHANNELS);

  // aclk side
  logic        axi_rst;
  logic        core_in_reset;
  logic        aw_take;
  logic        w_take;
  logic        aw_full;
  logic        w_full;
  logic        aw_full_next;
  logic        w_full_next;
  logic        write_start;
  logic        write_strobe;
  logic        bvalid_next;
  logic [11:2] write_addr;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  logic        ar_take;
  logic [1:0]  read_wait;
  logic        rvalid_next;
  logic [11:2] read_addr;
  logic        unused_byte_offsets;

  // ck_core side
  logic                    rst;
  logic                    strobe_seen;
  logic                    write_edge;
  logic                    core_write;
  logic [31:0]             write_mask;
  logic                    write_to_channel;
  logic [CHANNEL_BITS-1:0] write_channel;
  logic [11:2]             core_read_addr;
  logic [CHANNEL_BITS-1:0] read_channel;
  logic [31:0]             own_data;
  logic [31:0]             core_read_data;
  logic [31:0]             scratch;

  assign axi_rst     = ~axi_rst_n;
  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;

  // Registers are word-aligned, so the byte offsets are ignored
  assign unused_byte_offsets = ^{s_axi_awaddr[1:0], s_axi_araddr[1:0]};

  // Close the AXI ports from the early core reset until the stretched one ends. Both clocks
  // share their edges, so these ck_core paths into aclk are timed.
  assign core_in_reset = ~core_early_rst_n | ~core_rst_n;

  // Accept one write at a time and keep its fields still until the response
  assign aw_take      = s_axi_awvalid & s_axi_awready;
  assign w_take       = s_axi_wvalid & s_axi_wready;
  assign write_start  = aw_full & w_full;
  assign aw_full_next = (aw_full | aw_take) & ~write_start;
  assign w_full_next  = (w_full | w_take) & ~write_start;
  assign bvalid_next  = write_strobe | (s_axi_bvalid & ~s_axi_bready);

  always_ff @(posedge aclk) begin
    if (axi_rst) begin
      aw_full       <= 1'b0;
      w_full        <= 1'b0;
      write_strobe  <= 1'b0;
      s_axi_bvalid  <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
    end else begin
      aw_full       <= aw_full_next;
      w_full        <= w_full_next;
      write_strobe  <= write_start;
      s_axi_bvalid  <= bvalid_next;
      s_axi_awready <= ~core_in_reset & ~aw_full_next & ~write_start & ~bvalid_next;
      s_axi_wready  <= ~core_in_reset & ~w_full_next & ~write_start & ~bvalid_next;
    end
  end

  always_ff @(posedge aclk) begin
    if (aw_take) begin
      write_addr <= s_axi_awaddr[11:2];
    end
    if (w_take) begin
      write_data <= s_axi_wdata;
      write_strb <= s_axi_wstrb;
    end
  end

  // Hold the read address and capture the data two aclk cycles later, once the ck_core
  // pipeline (address, log select, final select) has settled
  assign ar_take     = s_axi_arvalid & s_axi_arready;
  assign rvalid_next = read_wait[1] | (s_axi_rvalid & ~s_axi_rready);

  always_ff @(posedge aclk) begin
    if (axi_rst) begin
      read_wait     <= '0;
      s_axi_rvalid  <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      read_wait     <= {read_wait[0], ar_take};
      s_axi_rvalid  <= rvalid_next;
      s_axi_arready <= ~core_in_reset & ~ar_take & ~read_wait[0] & ~rvalid_next;
    end
  end

  always_ff @(posedge aclk) begin
    if (ar_take) begin
      read_addr <= s_axi_araddr[11:2];
    end
    if (read_wait[1]) begin
      s_axi_rdata <= core_read_data;
    end
  end

  // Re-register the core reset
  always_ff @(posedge ck_core) begin
    rst <= ~core_rst_n;
  end

  // Detect the rising edge of the write strobe. The write's fields stay still in their aclk
  // registers until the response has been taken, so ck_core reads them where they are.
  assign write_edge = write_strobe & ~strobe_seen;

  always_ff @(posedge ck_core) begin
    if (rst) begin
      strobe_seen <= 1'b0;
      core_write  <= 1'b0;
    end else begin
      strobe_seen <= write_strobe;
      core_write  <= write_edge;
    end
  end

  // Decode the write
  assign write_mask = {{8{write_strb[3]}}, {8{write_strb[2]}},
                       {8{write_strb[1]}}, {8{write_strb[0]}}};
  assign write_to_channel = core_write && write_addr[11:8] == PAGE_CHANNELS;
  assign write_channel    = write_addr[5 +: CHANNEL_BITS];

  always_ff @(posedge ck_core) begin
    if (rst) begin
      scratch <= '0;
    end else if (core_write && write_addr[11:2] == ADDR_SCRATCH[11:2]) begin
      scratch <= (scratch & ~write_mask) | (write_data & write_mask);
    end
  end

  always_ff @(posedge ck_core) begin
    if (rst) begin
      log_clear_counters  <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        log_clear_counters[c]  <= write_to_channel
                                  && write_channel == CHANNEL_BITS'(c)
                                  && write_addr[4:2] == INDEX_CLEAR
                                  && write_strb[0]
                                  && write_data[0];
      end
    end
  end

  // Read through three ck_core stages (address, register select in each log, final select)
  always_ff @(posedge ck_core) begin
    core_read_addr <= read_addr;
  end

  assign log_read_index = core_read_addr[4:2];
  assign read_channel   = core_read_addr[5 +: CHANNEL_BITS];

  always_comb begin
    case (core_read_addr[11:2])
      ADDR_ID[11:2]:      own_data = ID_VALUE;
      ADDR_FATAL[11:2]:   own_data = 32'(log_fatal);
      ADDR_SCRATCH[11:2]: own_data = scratch;
      default:            own_data = '0;
    endcase
  end

  always_ff @(posedge ck_core) begin
    if (rst) begin
      core_read_data <= '0;
    end else if (core_read_addr[11:8] == PAGE_CHANNELS) begin
      core_read_data <= log_read_data[read_channel];
    end else begin
      core_read_data <= own_data;
    end
  end

endmodule
