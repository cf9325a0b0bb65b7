// AXI4-Lite master

module kinnow_axi_master
  import kinnow_qdrc_tb_pkg::*;
(
  input  logic        aclk,
  input  logic        aresetn,

  output logic        s_axi_awvalid,
  input  logic        s_axi_awready,
  output logic [11:0] s_axi_awaddr,
  output logic [2:0]  s_axi_awprot,
  output logic        s_axi_wvalid,
  input  logic        s_axi_wready,
  output logic [31:0] s_axi_wdata,
  output logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_bvalid,
  output logic        s_axi_bready,
  input  logic [1:0]  s_axi_bresp,
  output logic        s_axi_arvalid,
  input  logic        s_axi_arready,
  output logic [11:0] s_axi_araddr,
  output logic [2:0]  s_axi_arprot,
  input  logic        s_axi_rvalid,
  output logic        s_axi_rready,
  input  logic [31:0] s_axi_rdata,
  input  logic [1:0]  s_axi_rresp
);

  localparam int TIMEOUT = 400;

  int  reset_cycles;
  bit  expect_idle;

  initial begin
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_awprot = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_arprot = '0;
    s_axi_rready = 1'b0;
    reset_cycles = 0;
    expect_idle = 0;
  end

  // Check that the slave is quiet once its reset has reached it, and in a core reset
  always @(posedge aclk) begin
    reset_cycles = aresetn ? 0 : reset_cycles + 1;
    if (reset_cycles >= 4 && (s_axi_bvalid || s_axi_rvalid || s_axi_awready || s_axi_wready || s_axi_arready))
      report_error($sformatf("AXI: bvalid %0d rvalid %0d awready %0d wready %0d arready %0d while aresetn is low",
                             s_axi_bvalid, s_axi_rvalid, s_axi_awready, s_axi_wready, s_axi_arready));
    if (core_in_reset && (s_axi_awready || s_axi_wready || s_axi_arready))
      report_error($sformatf("AXI: awready %0d wready %0d arready %0d while the core is in reset",
                             s_axi_awready, s_axi_wready, s_axi_arready));
  end

  // Write, offering the data data_delay cycles after the address. A reset ends the transfer. Each
  // transfer takes only its own handshakes, so a second one can be offered while the first waits for
  // its response.
  task automatic write(input logic [11:0] addr, input logic [31:0] data, input int data_delay,
                       output logic [1:0] resp, output bit aborted);
    bit address_done;
    bit data_done;
    int waited;
    address_done = 0;
    data_done = 0;
    aborted = 0;
    resp = 2'b11;
    waited = 0;
    s_axi_awaddr <= addr;
    s_axi_awprot <= 3'b000;
    s_axi_wdata <= data;
    s_axi_wstrb <= 4'hF;
    s_axi_awvalid <= 1'b1;
    s_axi_wvalid <= (data_delay == 0);
    forever begin
      @(posedge aclk);
      if (!aresetn) begin
        aborted = 1;
        break;
      end
      if (!address_done && s_axi_awvalid && s_axi_awready) begin
        address_done = 1;
        s_axi_awvalid <= 1'b0;
      end
      if (!data_done && s_axi_wvalid && s_axi_wready) begin
        data_done = 1;
        s_axi_wvalid <= 1'b0;
      end
      if (address_done && data_done && s_axi_bready && s_axi_bvalid) begin
        resp = s_axi_bresp;
        s_axi_bready <= 1'b0;
        break;
      end
      waited++;
      if (!data_done && waited >= data_delay && !(s_axi_wvalid && s_axi_wready))
        s_axi_wvalid <= 1'b1;
      if (address_done && data_done)
        s_axi_bready <= 1'b1;
      if (waited > TIMEOUT) begin
        report_error($sformatf("AXI: write to %h not finished after %0d cycles", addr, TIMEOUT));
        aborted = 1;
        break;
      end
    end
    if (aborted) begin
      s_axi_awvalid <= 1'b0;
      s_axi_wvalid <= 1'b0;
      s_axi_bready <= 1'b0;
    end
  endtask

  // Read, taking the data ready_delay cycles after the address. A reset ends the transfer.
  task automatic read(input logic [11:0] addr, input int ready_delay,
                      output logic [31:0] data, output logic [1:0] resp, output bit aborted);
    bit address_done;
    int waited;
    int held;
    address_done = 0;
    aborted = 0;
    resp = 2'b11;
    data = '0;
    waited = 0;
    held = 0;
    s_axi_araddr <= addr;
    s_axi_arprot <= 3'b000;
    s_axi_arvalid <= 1'b1;
    forever begin
      @(posedge aclk);
      if (!aresetn) begin
        aborted = 1;
        break;
      end
      if (!address_done && s_axi_arvalid && s_axi_arready) begin
        address_done = 1;
        s_axi_arvalid <= 1'b0;
      end
      if (address_done && s_axi_rready && s_axi_rvalid) begin
        data = s_axi_rdata;
        resp = s_axi_rresp;
        s_axi_rready <= 1'b0;
        break;
      end
      if (address_done) begin
        held++;
        if (held > ready_delay)
          s_axi_rready <= 1'b1;
      end
      waited++;
      if (waited > TIMEOUT) begin
        report_error($sformatf("AXI: read of %h not finished after %0d cycles", addr, TIMEOUT));
        aborted = 1;
        break;
      end
    end
    if (aborted) begin
      s_axi_arvalid <= 1'b0;
      s_axi_rready <= 1'b0;
    end
  endtask

endmodule
