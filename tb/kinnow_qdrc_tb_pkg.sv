// Testbench codecs and scoreboard

package kinnow_qdrc_tb_pkg;

  localparam int CHANNELS = 8;
  localparam int CLIENTS  = 16;

  localparam logic [1:0] OK            = 2'd0;
  localparam logic [1:0] CORRECTED     = 2'd1;
  localparam logic [1:0] UNCORRECTABLE = 2'd2;
  localparam logic [1:0] FAILED        = 2'd3;

  // Poisoned write word with inversion undone: data 0, check bits 8'h03
  localparam logic [71:0] POISON_TRUE = 72'h03_0000_0000_0000_0000;

  // Configuration write that clears the device's parity error flag
  localparam logic [20:0] CLEAR_ADDRESS = 21'h00_0103;

  typedef struct {
    logic        write;
    logic [20:0] addr;
    logic [63:0] data;
  } request_t;

  typedef struct {
    logic [5:0]  tag;
    int          key;
    logic [71:0] word;
    longint      accepted;
    bit          must_fail;
  } expect_t;

  typedef struct {
    logic [20:0] addr;
    logic [63:0] data;
    logic [71:0] previous;
    longint      accepted;
  } write_t;

  typedef struct {
    bit          enable;
    int          read_pct;
    int          valid_pct;
    int          ready_pct;
    int          pool_bits;
    logic [20:0] base;
    int          remaining;
  } traffic_t;

  typedef struct {
    bit          active;
    int          port;
    logic [20:0] addr;
    logic [20:0] mask;
    bit          write;
    int          target;
  } trigger_t;

  // run state
  real    period_ns = 1.0;
  longint cycle;
  int     error_count;
  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;
  longint unsigned data_salt;

  // clients
  traffic_t traffic          [CLIENTS];
  request_t directed         [CLIENTS][$];
  expect_t  expected         [CLIENTS][$];
  write_t   outstanding      [CLIENTS][$];
  write_t   recent           [CLIENTS][$];
  write_t   flushed          [CLIENTS][$];
  int       read_bound       [CLIENTS];
  int       write_bound      [CLIENTS];
  bit       read_late_seen   [CLIENTS];
  bit       write_late_seen  [CLIENTS];
  int       read_latency_max [CLIENTS];
  int       write_latency_max[CLIENTS];
  int       accepted_reads   [CLIENTS];
  int       accepted_writes  [CLIENTS];
  longint   last_accept      [CLIENTS];
  bit       timed_armed      [CLIENTS];
  logic [20:0] timed_addr       [CLIENTS];
  int       timed_latency    [CLIENTS];
  int       status_count     [CHANNELS][4];

  // reference memory, keyed by channel and address
  logic [71:0] reference [int];
  logic [3:0]  access    [int];
  logic [71:0] written   [int][$];
  bit          raced     [int];
  logic [71:0] uncertain [int][$];

  // device state
  logic [71:0] device_memory [int];
  logic [3:0]  dinv_flip     [int];
  int          return_latency   [CHANNELS];
  int          pe_delay         [CHANNELS];
  int          flip_next        [CHANNELS][2];
  bit          flip_always      [CHANNELS][2];
  int          flip_after_clear [CHANNELS][2];
  bit          pe_stuck         [CHANNELS];
  trigger_t    trigger          [CHANNELS];
  int          parity_events    [CHANNELS];
  int          clears           [CHANNELS];
  int          poisoned         [CHANNELS];
  bit          fatal_allowed    [CHANNELS];
  bit          fatal_required   [CHANNELS];
  bit          fatal_seen       [CHANNELS];
  int          write_delay_worst;

  // checks begin once the first reset has reached every output
  bit checks_enabled = 0;

  // core reset windows
  bit core_in_reset;
  bit core_reset_grace;

  // slot measurement
  bit     measuring;
  longint busy [CLIENTS];

  // Fence cases: the accesses to one address of a subject port, in request order and in PHY order, and the
  // accesses of the port's long run, counted once a cycle at the client and at the PHY
  bit          fence_armed      [CLIENTS];
  bit          fence_reuse      [CLIENTS];
  bit          fence_run_write  [CLIENTS];
  logic [20:0] fence_addr       [CLIENTS];
  int          fence_count      [CLIENTS];
  bit          fence_write      [CLIENTS][3];
  longint      fence_accepted   [CLIENTS][3];
  longint      fence_issued     [CLIENTS][3];
  bit          fence_sent_write [CLIENTS][3];
  int          fence_taken      [CLIENTS];
  int          fence_seen       [CLIENTS];
  logic [20:0] fence_ahead_addr [CLIENTS];
  longint      fence_ahead_sent [CLIENTS];
  longint      fence_start      [CLIENTS];
  longint      fence_last_sent  [CLIENTS];
  int          fence_gap        [CLIENTS];
  int          run_taken        [CLIENTS];
  int          run_sent         [CLIENTS];
  int          run_taken_at     [CLIENTS][$];
  int          run_sent_at      [CLIENTS][$];

  // progress and errors
  function automatic void note(string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  function automatic void report_error(string text);
    error_count++;
    if (error_count <= 40)
      $display("[%0d] ERROR %s", cycle, text);
    else if (error_count == 41)
      $display("[%0d] ERROR more errors follow, not shown", cycle);
  endfunction

  // Draw from an own xorshift64* generator, which a reseeding of $urandom leaves alone
  function automatic logic [31:0] random32();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return 32'((random_state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic logic [63:0] random64();
    return {random32(), random32()};
  endfunction

  function automatic int random_below(int limit);
    return (limit <= 1) ? 0 : int'(random32() % limit);
  endfunction

  function automatic void seed_random(int seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (random_state == 0)
      random_state = 1;
    data_salt = random64();
  endfunction

  // Draw data with long runs of zeros or ones in some groups, so that both inversion states occur
  function automatic logic [63:0] random_data();
    logic [63:0] value;
    value = random64();
    case (random_below(4))
      0: value = value & random64() & random64();
      1: value = value | random64() | random64();
      2: value = value ^ {4{random32() & 32'hFFFF_0000}};
      default: ;
    endcase
    return value;
  endfunction

  // SEC-DED (72,64) columns: weight-3 values for data bits 0..55, weight-5 values for 56..63
  function automatic logic [7:0] ecc_column(int bit_index);
    int found;
    int weight;
    if (bit_index >= 64)
      return 8'(1 << (bit_index - 64));
    found = 0;
    weight = (bit_index < 56) ? 3 : 5;
    for (int value = 0; value < 256; value++) begin
      if ($countones(8'(value)) == weight) begin
        if (found == ((bit_index < 56) ? bit_index : bit_index - 56))
          return 8'(value);
        found++;
      end
    end
    return 8'h00;
  endfunction

  logic [7:0]  column     [72];
  logic [63:0] check_mask [8];
  bit          tables_ready = 0;

  function automatic void build_tables();
    for (int k = 0; k < 8; k++)
      check_mask[k] = '0;
    for (int j = 0; j < 72; j++) begin
      column[j] = ecc_column(j);
      if (j < 64)
        for (int k = 0; k < 8; k++)
          if (column[j][k])
            check_mask[k][j] = 1'b1;
    end
    tables_ready = 1;
  endfunction

  function automatic logic [71:0] ecc_encode(logic [63:0] data);
    logic [7:0] check;
    if (!tables_ready)
      build_tables();
    for (int k = 0; k < 8; k++)
      check[k] = ^(data & check_mask[k]);
    return {check, data};
  endfunction

  function automatic void ecc_decode(input logic [71:0] word, output logic [63:0] data, output logic [1:0] status);
    logic [7:0] syndrome;
    logic [71:0] fixed;
    syndrome = word[71:64] ^ ecc_encode(word[63:0])[71:64];
    data = word[63:0];
    status = OK;
    if (syndrome == 8'h00)
      return;
    status = UNCORRECTABLE;
    for (int j = 0; j < 72; j++) begin
      if (column[j] == syndrome) begin
        fixed = word;
        fixed[j] = ~fixed[j];
        data = fixed[63:0];
        status = CORRECTED;
      end
    end
  endfunction

  function automatic bit is_codeword(logic [71:0] word);
    return ecc_encode(word[63:0]) == word;
  endfunction

  // data bus inversion per 18-bit group
  function automatic int zeros18(logic [17:0] group);
    return 18 - $countones(group);
  endfunction

  function automatic void dbi_encode(input logic [71:0] word, output logic [71:0] driven, output logic [3:0] dinv);
    driven = word;
    for (int g = 0; g < 4; g++) begin
      dinv[g] = zeros18(word[18*g +: 18]) > 9;
      if (dinv[g])
        driven[18*g +: 18] = ~word[18*g +: 18];
    end
  endfunction

  function automatic logic [71:0] dbi_decode(logic [71:0] driven, logic [3:0] dinv);
    logic [71:0] word;
    word = driven;
    for (int g = 0; g < 4; g++)
      if (dinv[g])
        word[18*g +: 18] = ~driven[18*g +: 18];
    return word;
  endfunction

  function automatic logic [71:0] group_mask(logic [3:0] groups);
    logic [71:0] mask;
    mask = '0;
    for (int g = 0; g < 4; g++)
      if (groups[g])
        mask[18*g +: 18] = '1;
    return mask;
  endfunction

  // address parity and inversion on the true address
  function automatic logic address_parity(logic [20:0] addr);
    return ^addr;
  endfunction

  function automatic logic address_invert(logic [20:0] addr, logic ap);
    return (22 - $countones({ap, addr})) > 11;
  endfunction

  // memory keys and the contents of words never written
  function automatic int key_of(int channel, logic [20:0] addr);
    return (channel << 21) | int'(addr);
  endfunction

  function automatic logic [63:0] initial_data(int key);
    logic [63:0] value;
    value = 64'(key) ^ data_salt;
    value = (value ^ (value >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    value = (value ^ (value >> 27)) * 64'h94D0_49BB_1331_11EB;
    return value ^ (value >> 31);
  endfunction

  function automatic logic [71:0] initial_word(int key);
    return ecc_encode(initial_data(key));
  endfunction

  // Look keys up with an if, never with the conditional operator. The simulator evaluates both arms, and
  // reading a missing key adds it with a default word that is then taken as stored.
  function automatic logic [71:0] reference_word(int key);
    if (reference.exists(key))
      return reference[key];
    return initial_word(key);
  endfunction

  function automatic logic [71:0] device_word(int key);
    if (device_memory.exists(key))
      return device_memory[key];
    return initial_word(key);
  endfunction

  function automatic void add_candidate(int key, logic [71:0] word);
    if (uncertain.exists(key))
      for (int i = 0; i < uncertain[key].size(); i++)
        if (uncertain[key][i] == word)
          return;
    uncertain[key].push_back(word);
  endfunction

  // Enter a request that the design took
  function automatic void accept_request(int client, request_t request, logic [5:0] tag);
    int channel;
    int port;
    int key;
    logic [3:0] used;
    logic [71:0] current;
    expect_t entry;
    write_t pending;

    channel = client / 2;
    port = client % 2;
    key = key_of(channel, request.addr);
    used = 4'b0000;
    if (access.exists(key))
      used = access[key];
    current = reference_word(key);
    last_accept[client] = cycle;

    if (request.write) begin
      if (used[1 - port])
        raced[key] = 1;
      access[key] = used | 4'(1 << port) | 4'(4 << port);
      reference[key] = ecc_encode(request.data);
      written[key].push_back(reference[key]);
      if (written[key].size() > 64)
        void'(written[key].pop_front());
      if (fatal_allowed[channel]) begin
        add_candidate(key, current);
        add_candidate(key, reference[key]);
      end else if (uncertain.num() != 0 && uncertain.exists(key)) begin
        uncertain.delete(key);
      end
      pending.addr = request.addr;
      pending.data = request.data;
      pending.previous = current;
      pending.accepted = cycle;
      outstanding[client].push_back(pending);
      accepted_writes[client]++;
    end else begin
      if (used[3 - port])
        raced[key] = 1;
      access[key] = used | 4'(1 << port);
      entry.tag = tag;
      entry.key = key;
      entry.word = current;
      entry.accepted = cycle;
      entry.must_fail = fatal_required[channel];
      expected[client].push_back(entry);
      accepted_reads[client]++;
    end
  endfunction

  // Check a response against every word that the address may hold
  function automatic void check_response(int client, logic [5:0] tag, logic [63:0] data, logic [1:0] status);
    int channel;
    expect_t entry;
    logic [71:0] candidates [$];
    logic [71:0] mask;
    logic [63:0] want_data;
    logic [1:0]  want_status;
    int latency;

    channel = client / 2;
    if (expected[client].size() == 0) begin
      report_error($sformatf("client %0d: response (tag %0d, data %h, status %0d) with no read outstanding",
                             client, tag, data, status));
      return;
    end
    entry = expected[client].pop_front();
    latency = int'(cycle - entry.accepted);
    if (latency > read_latency_max[client])
      read_latency_max[client] = latency;
    if (timed_armed[client] && timed_addr[client] == 21'(entry.key)) begin
      timed_latency[client] = latency;
      timed_armed[client] = 0;
    end

    if (tag != entry.tag)
      report_error($sformatf("client %0d: response tag %0d, expected %0d (address %h)",
                             client, tag, entry.tag, entry.key & 32'h1F_FFFF));

    if (status == FAILED) begin
      if (!fatal_allowed[channel])
        report_error($sformatf("client %0d: read of %h answered as failed", client, entry.key & 32'h1F_FFFF));
      else if (data != 64'h0)
        report_error($sformatf("client %0d: failed response carries data %h", client, data));
      status_count[channel][status]++;
      return;
    end
    if (entry.must_fail)
      report_error($sformatf("client %0d: read on a fatal channel answered with status %0d", client, status));

    candidates.push_back(entry.word);
    if (raced.num() != 0 && raced.exists(entry.key)) begin
      candidates.push_back(initial_word(entry.key));
      for (int i = 0; i < written[entry.key].size(); i++)
        candidates.push_back(written[entry.key][i]);
    end
    if (uncertain.num() != 0 && uncertain.exists(entry.key))
      for (int i = 0; i < uncertain[entry.key].size(); i++)
        candidates.push_back(uncertain[entry.key][i]);

    mask = '0;
    if (dinv_flip.num() != 0 && dinv_flip.exists(entry.key))
      mask = group_mask(dinv_flip[entry.key]);
    foreach (candidates[i]) begin
      ecc_decode(candidates[i] ^ mask, want_data, want_status);
      if (want_data == data && want_status == status) begin
        status_count[channel][status]++;
        return;
      end
    end
    ecc_decode(entry.word ^ mask, want_data, want_status);
    report_error($sformatf("client %0d: read of %h returned %h status %0d, expected %h status %0d",
                           client, entry.key & 32'h1F_FFFF, data, status, want_data, want_status));
  endfunction

  // Match a word written at a device to its client's oldest write of that address
  function automatic void device_write(int channel, int port, logic [20:0] addr, logic [71:0] word, longint issued);
    int client;
    int latency;
    write_t pending;

    client = 2 * channel + port;
    if (word == POISON_TRUE) begin
      if (!core_reset_grace)
        report_error($sformatf("channel %0d port %0d: poisoned write to %h outside a core reset", channel, port, addr));
      poisoned[channel]++;
      return;
    end
    if (!is_codeword(word)) begin
      report_error($sformatf("channel %0d port %0d: write to %h carries %h, not a codeword", channel, port, addr, word));
      return;
    end

    for (int i = 0; i < outstanding[client].size(); i++) begin
      if (outstanding[client][i].addr == addr) begin
        if (outstanding[client][i].data == word[63:0]) begin
          pending = outstanding[client][i];
          outstanding[client].delete(i);
          latency = int'(issued - pending.accepted);
          if (latency > write_latency_max[client])
            write_latency_max[client] = latency;
          if (timed_armed[client] && timed_addr[client] == addr) begin
            timed_latency[client] = latency;
            timed_armed[client] = 0;
          end
          recent[client].push_back(pending);
          if (recent[client].size() > 256)
            void'(recent[client].pop_front());
          return;
        end
        break;
      end
    end
    for (int i = recent[client].size() - 1; i >= 0; i--)
      if (recent[client][i].addr == addr && recent[client][i].data == word[63:0])
        return;
    if (core_reset_grace)
      for (int i = 0; i < flushed[client].size(); i++)
        if (flushed[client][i].addr == addr && flushed[client][i].data == word[63:0])
          return;
    report_error($sformatf("channel %0d port %0d: write of %h to %h matches no client write in order",
                           channel, port, word[63:0], addr));
  endfunction

  // Let a channel that may turn fatal fail its reads and drop its writes
  function automatic void open_for_fatal(int channel);
    int key;
    fatal_allowed[channel] = 1;
    for (int client = 2 * channel; client < 2 * channel + 2; client++) begin
      for (int i = 0; i < outstanding[client].size(); i++) begin
        key = key_of(channel, outstanding[client][i].addr);
        add_candidate(key, outstanding[client][i].previous);
        add_candidate(key, ecc_encode(outstanding[client][i].data));
      end
    end
  endfunction

  // Drop what a core reset discards. A write in flight leaves its address open between the old word, its
  // own and the poisoned one.
  function automatic void flush_for_core_reset();
    int key;
    for (int client = 0; client < CLIENTS; client++) begin
      expected[client].delete();
      for (int i = 0; i < outstanding[client].size(); i++) begin
        key = key_of(client / 2, outstanding[client][i].addr);
        add_candidate(key, outstanding[client][i].previous);
        add_candidate(key, ecc_encode(outstanding[client][i].data));
        add_candidate(key, POISON_TRUE);
        flushed[client].push_back(outstanding[client][i]);
      end
      outstanding[client].delete();
    end
  endfunction

  // Settle every open address from the device, once nothing is in flight
  function automatic int resolve_uncertain();
    int settled;
    logic [71:0] word;
    bit known;
    settled = 0;
    foreach (uncertain[key]) begin
      word = device_word(key);
      known = 0;
      for (int i = 0; i < uncertain[key].size(); i++)
        if (uncertain[key][i] == word)
          known = 1;
      if (!known)
        report_error($sformatf("channel %0d address %h holds %h, which no write in flight could leave",
                               key >> 21, key & 32'h1F_FFFF, word));
      reference[key] = word;
      settled++;
    end
    uncertain.delete();
    return settled;
  endfunction

  // Settle addresses that both ports used, once both have drained
  function automatic int resolve_raced();
    int settled;
    logic [71:0] word;
    bit known;
    settled = 0;
    foreach (raced[key]) begin
      word = device_word(key);
      known = (word == initial_word(key));
      for (int i = 0; i < written[key].size(); i++)
        if (written[key][i] == word)
          known = 1;
      if (!known)
        report_error($sformatf("channel %0d address %h holds %h, which neither port wrote",
                               key >> 21, key & 32'h1F_FFFF, word));
      reference[key] = word;
      access[key] = 4'b0000;
      settled++;
    end
    raced.delete();
    return settled;
  endfunction

endpackage
