// QDR-IV XP device with its PHY delays

module qdr4_device
  import qdrc_pkg::*;
  import kinnow_qdrc_tb_pkg::*;
(
  input  logic        ck_core,
  input  int          channel,

  input  logic        a_ld,
  input  logic        a_write,
  input  logic [20:0] a_addr,
  input  logic        a_ainv,
  input  logic        a_ap,
  input  logic [71:0] a_wdata,
  input  logic [3:0]  a_wdinv,
  input  logic        a_rclk,
  output logic        a_qvld,
  output logic [71:0] a_rdata,
  output logic [3:0]  a_rdinv,

  input  logic        b_ld,
  input  logic        b_write,
  input  logic [20:0] b_addr,
  input  logic        b_ainv,
  input  logic        b_ap,
  input  logic [71:0] b_wdata,
  input  logic [3:0]  b_wdinv,
  input  logic        b_rclk,
  output logic        b_qvld,
  output logic [71:0] b_rdata,
  output logic [3:0]  b_rdinv,

  input  logic        cfg,
  output logic        pe_n
);

  typedef struct {
    bit          write;
    bit          bad;
    logic [20:0] intended;
    logic [20:0] received;
    longint      issued;
  } command_t;

  typedef struct {
    realtime     due;
    logic [71:0] driven;
    logic [3:0]  dinv;
  } return_t;

  typedef struct {
    longint captured;
    longint asserted;
  } parity_error_t;

  typedef struct {
    longint effective;
    longint since;
  } clear_t;

  typedef struct {
    logic [71:0] driven;
    logic [3:0]  dinv;
    logic [20:0] addr;
    longint      issued;
  } late_t;

  typedef struct {
    logic [20:0] addr;
    longint      issued;
  } read_t;

  command_t      in_flight [2][$];
  command_t      history   [2][$];
  command_t      before_clear [2][$];
  late_t         late_checks [2][$];
  read_t         window_reads [2][$];
  return_t       returns   [2][$];
  parity_error_t errors    [$];
  clear_t        pending_clears [$];

  logic [71:0] wdata_history [2][16];
  logic [3:0]  wdinv_history [2][16];
  byte         burst_type    [2][64];
  longint      burst_cycle   [2][64];
  realtime     edge_time     [16];
  int          after_clear   [2];
  bit          clear_armed   [2];
  longint      last_clear;
  longint      last_command;
  longint      last_read;
  longint      last_reset;
  bit          last_was_clear;
  logic        pe_next;

  localparam byte READ_BURST  = 1;
  localparam byte WRITE_BURST = 2;

  initial begin
    a_qvld = 1'b0;
    a_rdata = '0;
    a_rdinv = '0;
    b_qvld = 1'b0;
    b_rdata = '0;
    b_rdinv = '0;
    pe_n = 1'b1;
    pe_next = 1'b1;
    last_clear = -1000;
    last_command = -1000;
    last_read = -1000;
    last_reset = 0;
    last_was_clear = 0;
    for (int x = 0; x < 2; x++) begin
      after_clear[x] = 0;
      clear_armed[x] = 0;
      for (int i = 0; i < 64; i++) begin
        burst_type[x][i] = 0;
        burst_cycle[x][i] = -1;
      end
    end
  end

  // Mark a data burst on the port's bus and check the turn between reads and writes
  function automatic void claim_burst(int port, longint at, byte kind);
    for (longint t = at - 1; t <= at + 1; t++) begin
      int slot;
      slot = int'(t % 64);
      if (burst_cycle[port][slot] == t && burst_type[port][slot] != kind)
        report_error($sformatf("channel %0d port %0d: %s burst at %0d meets a %s burst at %0d with no turn cycle",
                               channel, port, kind == READ_BURST ? "read" : "write", at,
                               kind == READ_BURST ? "write" : "read", t));
    end
    burst_type[port][int'(at % 64)] = kind;
    burst_cycle[port][int'(at % 64)] = at;
  endfunction

  // Look for the word that a client wrote when the device took another one
  function automatic void follow_write_data(int port, logic [20:0] addr, longint issued, longint now);
    int client;
    late_t late;
    client = 2 * channel + port;
    for (int i = 0; i < outstanding[client].size(); i++) begin
      if (outstanding[client][i].addr == addr) begin
        dbi_encode(ecc_encode(outstanding[client][i].data), late.driven, late.dinv);
        late.issued = issued;
        late.addr = addr;
        for (longint t = issued + 1; t < now; t++) begin
          if (wdata_history[port][int'(t % 16)] == late.driven && wdinv_history[port][int'(t % 16)] == late.dinv) begin
            note($sformatf("channel %0d port %0d: data of the write to %h came %0d cycles after its command",
                           channel, port, addr, t - issued));
            return;
          end
        end
        late_checks[port].push_back(late);
        return;
      end
    end
  endfunction

  always @(posedge ck_core) begin
    logic        ld       [2];
    logic        write    [2];
    logic [20:0] addr     [2];
    logic        ainv     [2];
    logic        ap       [2];
    logic [71:0] wdata    [2];
    logic [3:0]  wdinv    [2];
    logic [20:0] intended [2];
    bit          normal   [2];
    longint      now;

    now = cycle;
    edge_time[int'(now % 16)] = $realtime;

    // sample both ports
    ld[0] = a_ld;
    write[0] = a_write;
    addr[0] = a_addr;
    ainv[0] = a_ainv;
    ap[0] = a_ap;
    wdata[0] = a_wdata;
    wdinv[0] = a_wdinv;
    ld[1] = b_ld;
    write[1] = b_write;
    addr[1] = b_addr;
    ainv[1] = b_ainv;
    ap[1] = b_ap;
    wdata[1] = b_wdata;
    wdinv[1] = b_wdinv;

    for (int x = 0; x < 2; x++) begin
      wdata_history[x][int'(now % 16)] = wdata[x];
      wdinv_history[x][int'(now % 16)] = wdinv[x];
      if (!checks_enabled) begin
        ld[x] = 1'b0;
      end else if ($isunknown(ld[x]) || (x == 0 && $isunknown(cfg))) begin
        report_error($sformatf("channel %0d port %0d: ld or cfg unknown", channel, x));
        ld[x] = 1'b0;
      end
    end

    // Follow write data that missed its slot, to report how late it came
    for (int x = 0; x < 2; x++) begin
      for (int i = late_checks[x].size() - 1; i >= 0; i--) begin
        late_t late;
        int delay;
        late = late_checks[x][i];
        delay = int'(now - late.issued);
        if (wdata[x] == late.driven && wdinv[x] == late.dinv) begin
          note($sformatf("channel %0d port %0d: data of the write to %h came %0d cycles after its command",
                         channel, x, late.addr, delay));
          if (delay > 7)
            report_error($sformatf("channel %0d port %0d: write data %0d cycles after its command, later than 7",
                                   channel, x, delay));
          if (delay > write_delay_worst)
            write_delay_worst = delay;
          late_checks[x].delete(i);
        end else if (delay >= 12) begin
          report_error($sformatf("channel %0d port %0d: data of the write to %h not seen within 12 cycles of its command",
                                 channel, x, late.addr));
          write_delay_worst = 13;
          late_checks[x].delete(i);
        end
      end
    end

    // Take write data 5 cycles after its command. The PHY's two delays of 2 cycles cancel.
    for (int x = 0; x < 2; x++) begin
      if (in_flight[x].size() != 0 && in_flight[x][0].write && in_flight[x][0].issued == now - 5) begin
        command_t command;
        logic [71:0] word;
        int errors_before;
        command = in_flight[x].pop_front();
        word = dbi_decode(wdata[x], wdinv[x]);
        for (int g = 0; g < 4; g++)
          if (wdinv[x][g] != (zeros18(word[18*g +: 18]) > 9))
            report_error($sformatf("channel %0d port %0d: write to %h has DINV[%0d] = %0d on group %h",
                                   channel, x, command.intended, g, wdinv[x][g], word[18*g +: 18]));
        if (!command.bad)
          device_memory[key_of(channel, command.received)] = word;
        errors_before = error_count;
        device_write(channel, x, command.intended, word, command.issued);
        if (error_count == errors_before || word == POISON_TRUE) begin
          if (write_delay_worst < 5)
            write_delay_worst = 5;
        end else begin
          follow_write_data(x, command.intended, command.issued, now);
        end
      end
    end

    // Read 5 cycles after the command, after this cycle's writes, so that order on a port is kept
    for (int x = 0; x < 2; x++) begin
      if (in_flight[x].size() != 0 && !in_flight[x][0].write && in_flight[x][0].issued == now - 5) begin
        command_t command;
        return_t back;
        int key;
        int latency;
        command = in_flight[x].pop_front();
        key = key_of(channel, command.received);
        dbi_encode(device_word(key), back.driven, back.dinv);
        if (dinv_flip.num() != 0 && dinv_flip.exists(key))
          back.dinv ^= dinv_flip[key];
        latency = return_latency[channel];
        back.due = edge_time[int'((now - 5) % 16)] + (latency - 2) * period_ns;
        returns[x].push_back(back);
      end
    end

    // Decode this cycle's commands at the device's pins
    for (int x = 0; x < 2; x++) begin
      normal[x] = 0;
      intended[x] = ainv[x] ? ~addr[x] : addr[x];
      if (!ld[x])
        continue;
      if (measuring)
        busy[2 * channel + x]++;
      if (core_in_reset)
        report_error($sformatf("channel %0d port %0d: command while the core is in reset", channel, x));
      if (fatal_seen[channel])
        report_error($sformatf("channel %0d port %0d: command from a fatal channel", channel, x));
      if ((ainv[x] ? ~ap[x] : ap[x]) != address_parity(intended[x]))
        report_error($sformatf("channel %0d port %0d: address %h sent with wrong parity", channel, x, intended[x]));
      if (ainv[x] != address_invert(intended[x], address_parity(intended[x])))
        report_error($sformatf("channel %0d port %0d: address %h sent with AINV %0d", channel, x, intended[x], ainv[x]));

      if (x == 0 && cfg) begin
        if (!write[x] || intended[x] != CLEAR_ADDRESS)
          report_error($sformatf("channel %0d: configuration access write=%0d address %h, not the parity clear",
                                 channel, write[x], intended[x]));
        if (ld[1])
          report_error($sformatf("channel %0d: port b busy during a configuration write", channel));
        // The wait covers the CLEAR_WAIT cycles after the last access, and the clear is sent in the cycle after
        // it and reaches the port two cycles later, as a pick does. Reads still in flight or a core reset can
        // make it later. A clear that failed is sent again CLEAR_TIMEOUT cycles after it.
        if (last_command > last_reset && last_was_clear && now - last_command != CLEAR_TIMEOUT)
          report_error($sformatf("channel %0d: clear sent again %0d cycles after the one before, not %0d", channel,
                                 now - last_command, CLEAR_TIMEOUT));
        else if (last_command > last_reset && !last_was_clear && now - last_read > 2 * WINDOW
                 && now - last_command != CLEAR_WAIT + 3)
          report_error($sformatf("channel %0d: clear %0d cycles after the last access, not %0d", channel,
                                 now - last_command, CLEAR_WAIT + 3));
        pending_clears.push_back('{now + 5, now});
        clears[channel]++;
        last_clear = now;
        for (int y = 0; y < 2; y++) begin
          clear_armed[y] = flip_after_clear[channel][y] > 0;
          after_clear[y] = 0;
          before_clear[y] = history[y];
        end
        continue;
      end
      normal[x] = 1;
    end

    // track the last access and the last read for the clear's timing
    if (core_in_reset)
      last_reset = now;
    if (ld[0] || ld[1]) begin
      last_command = now;
      last_was_clear = ld[0] && cfg;
    end
    if ((ld[0] && !write[0]) || (ld[1] && !write[1]))
      last_read = now;

    // Check that the two ports use different banks
    if (normal[0] && normal[1] && intended[0][2:0] == intended[1][2:0])
      report_error($sformatf("channel %0d: both ports on bank %0d (a %h, b %h)",
                             channel, intended[0][2:0], intended[0], intended[1]));

    // Check that a write waits until every older read of its address on its port has left the replay window,
    // which it enters one cycle before the PHY port. Reads soon after a clear are left out, because they can
    // be reissues of reads still in the window.
    for (int x = 0; x < 2; x++) begin
      while (window_reads[x].size() != 0 && now - window_reads[x][0].issued > WINDOW)
        void'(window_reads[x].pop_front());
      if (!normal[x])
        continue;
      if (write[x]) begin
        foreach (window_reads[x][i])
          if (window_reads[x][i].addr == intended[x])
            report_error($sformatf("channel %0d port %0d: write to %h %0d cycles after a read of it, before the read left the replay window",
                                   channel, x, intended[x], now - window_reads[x][i].issued));
      end else if (now - last_clear > CLEAR_TIMEOUT + 2 * WINDOW) begin
        window_reads[x].push_back('{intended[x], now});
      end
    end

    // Corrupt the chosen addresses, as a fault on the board's address lines would
    for (int x = 0; x < 2; x++) begin
      command_t command;
      bit flip;
      if (!normal[x])
        continue;
      flip = flip_always[channel][x];
      if (flip_next[channel][x] > 0) begin
        flip = 1;
        flip_next[channel][x]--;
      end
      if (clear_armed[x]) begin
        after_clear[x]++;
        if (after_clear[x] == flip_after_clear[channel][x]) begin
          bit reissued;
          flip = 1;
          flip_after_clear[channel][x] = 0;
          clear_armed[x] = 0;
          reissued = 0;
          for (int i = 0; i < before_clear[x].size(); i++)
            if (before_clear[x][i].intended == intended[x] && before_clear[x][i].write == write[x])
              reissued = 1;
          if (reissued)
            note($sformatf("channel %0d port %0d: parity error on reissued command %0d after the clear (%s %h)",
                           channel, x, after_clear[x], write[x] ? "write" : "read", intended[x]));
          else
            report_error($sformatf("channel %0d port %0d: command %0d after the clear is no reissue, so the test misses a replay",
                                   channel, x, after_clear[x]));
        end
      end
      command.write = write[x];
      command.intended = intended[x];
      command.received = intended[x];
      command.bad = flip;
      command.issued = now;
      if (flip) begin
        int delay;
        int line;
        line = random_below(21);
        command.received[line] = ~command.received[line];
        delay = (pe_delay[channel] > 0) ? pe_delay[channel] : 1 + random_below(8);
        errors.push_back('{now, now + 4 + delay});
        parity_events[channel]++;
      end
      in_flight[x].push_back(command);
      history[x].push_back(command);
      if (history[x].size() > 48)
        void'(history[x].pop_front());
      claim_burst(x, now + (write[x] ? 5 : 8), write[x] ? WRITE_BURST : READ_BURST);
    end

    // Arm a parity error on the other port once a watched access passes
    if (trigger[channel].active) begin
      int x;
      string kind;
      x = trigger[channel].port;
      kind = write[x] ? "write" : "read";
      if (normal[x] && ((intended[x] ^ trigger[channel].addr) & trigger[channel].mask) == '0
          && write[x] == trigger[channel].write) begin
        flip_next[channel][trigger[channel].target]++;
        trigger[channel].active = 0;
        note($sformatf("channel %0d: watched %s of %h seen, parity error armed on port %0d",
                       channel, kind, intended[x], trigger[channel].target));
      end
    end

    // Clear the flag for every error captured before the configuration write
    while (pending_clears.size() != 0 && pending_clears[0].effective <= now + 1) begin
      clear_t clear;
      clear = pending_clears.pop_front();
      for (int i = errors.size() - 1; i >= 0; i--)
        if (errors[i].captured < clear.since)
          errors.delete(i);
    end

    pe_next = 1'b1;
    if (pe_stuck[channel])
      pe_next = 1'b0;
    foreach (errors[i])
      if (errors[i].asserted <= now + 1)
        pe_next = 1'b0;
  end

  // Drive PE# between clock edges, since it is asynchronous to the controller
  always @(negedge ck_core)
    pe_n <= pe_next;

  // Return read data on the port's own clock
  always @(posedge a_rclk) begin
    if (returns[0].size() != 0 && returns[0][0].due < $realtime) begin
      return_t back;
      back = returns[0].pop_front();
      a_qvld <= 1'b1;
      a_rdata <= back.driven;
      a_rdinv <= back.dinv;
    end else begin
      a_qvld <= 1'b0;
      a_rdata <= {8'h00, random64()};
      a_rdinv <= 4'(random32());
    end
  end

  always @(posedge b_rclk) begin
    if (returns[1].size() != 0 && returns[1][0].due < $realtime) begin
      return_t back;
      back = returns[1].pop_front();
      b_qvld <= 1'b1;
      b_rdata <= back.driven;
      b_rdinv <= back.dinv;
    end else begin
      b_qvld <= 1'b0;
      b_rdata <= {8'h00, random64()};
      b_rdinv <= 4'(random32());
    end
  end

endmodule
