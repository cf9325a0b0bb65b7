// Client port driver and response checker

module kinnow_client_agent
  import kinnow_qdrc_tb_pkg::*;
(
  input  logic        ck_core,
  input  int          index,

  output logic        req_valid,
  input  logic        req_ready,
  output logic        req_write,
  output logic [20:0] req_addr,
  output logic [63:0] req_wdata,
  output logic [5:0]  req_tag,

  input  logic        rsp_valid,
  output logic        rsp_ready,
  input  logic [63:0] rsp_rdata,
  input  logic [5:0]  rsp_tag,
  input  logic [1:0]  rsp_status
);

  initial begin
    req_valid = 1'b0;
    req_write = 1'b0;
    req_addr = '0;
    req_wdata = '0;
    req_tag = '0;
    rsp_ready = 1'b0;
  end

  // Take a directed request first, else draw one from the traffic settings
  function automatic bit next_request(output request_t request);
    traffic_t settings;
    logic [20:0] mask;
    if (directed[index].size() != 0) begin
      request = directed[index].pop_front();
      return 1;
    end
    settings = traffic[index];
    if (!settings.enable || settings.remaining == 0 || random_below(100) >= settings.valid_pct)
      return 0;
    if (settings.remaining > 0)
      traffic[index].remaining--;
    mask = (settings.pool_bits >= 21) ? '1 : 21'((1 << settings.pool_bits) - 1);
    request.write = random_below(100) >= settings.read_pct;
    request.addr = (settings.base & ~mask) | (21'(random32()) & mask);
    request.data = random_data();
    return 1;
  endfunction

  bit          held_valid;
  logic [63:0] held_data;
  logic [5:0]  held_tag;
  logic [1:0]  held_status;

  initial
    held_valid = 0;

  always @(posedge ck_core) begin
    request_t request;

    if (checks_enabled && ($isunknown(rsp_valid) || $isunknown(req_ready)))
      report_error($sformatf("client %0d: ready or response valid unknown", index));

    // check the response, which must hold while it waits
    if (held_valid && checks_enabled && !core_reset_grace && !(rsp_valid && rsp_tag == held_tag && rsp_rdata == held_data && rsp_status == held_status))
      report_error($sformatf("client %0d: response (tag %0d) changed or dropped before it was taken", index, held_tag));
    if (rsp_valid && rsp_ready && checks_enabled)
      check_response(index, rsp_tag, rsp_rdata, rsp_status);
    held_valid = rsp_valid && !rsp_ready;
    held_data = rsp_rdata;
    held_tag = rsp_tag;
    held_status = rsp_status;

    // record the request taken at this edge
    if (req_valid && req_ready) begin
      request.write = req_write;
      request.addr = req_addr;
      request.data = req_wdata;
      accept_request(index, request, req_tag);
    end

    // offer the next request, holding one that waits
    if (!req_valid || req_ready) begin
      if (next_request(request)) begin
        req_valid <= 1'b1;
        req_write <= request.write;
        req_addr <= request.addr;
        req_wdata <= request.write ? request.data : random64();
        req_tag <= 6'(random32());
      end else begin
        req_valid <= 1'b0;
      end
    end

    rsp_ready <= random_below(100) < traffic[index].ready_pct;

    // watch for reads and writes that wait too long
    if (expected[index].size() != 0 && !read_late_seen[index]
        && cycle - expected[index][0].accepted > read_bound[index]) begin
      read_late_seen[index] = 1;
      report_error($sformatf("client %0d: read of %h unanswered after %0d cycles",
                             index, expected[index][0].key & 32'h1F_FFFF, read_bound[index]));
    end
    if (outstanding[index].size() != 0 && !write_late_seen[index] && !fatal_allowed[index / 2]
        && cycle - outstanding[index][0].accepted > write_bound[index]) begin
      write_late_seen[index] = 1;
      report_error($sformatf("client %0d: write to %h not at the device after %0d cycles",
                             index, outstanding[index][0].addr, write_bound[index]));
    end
  end

endmodule
