// Runs: "+test=workload", "+test=reset", "+test=random +seed=1", "+test=random +seed=2", "+test=lock_preload", "+test=queue_full", "+test=errors", "+test=snoop_race", "+test=partial,backpressure", "+test=scrub_race", "+test=store_snoop,set_misses,refill_order,snoop_unlock,port1_repeat", "+test=uncorrectable_store,poison_writeback"
`timescale 1ns/1ps

module magpie_l2_tb;

  // Interface codes
  localparam int STATE_I = 0;
  localparam int STATE_S = 1;
  localparam int STATE_E = 2;
  localparam int STATE_M = 3;

  localparam int REQ_SHARED_READ = 0;
  localparam int REQ_UNIQUE_READ = 1;
  localparam int REQ_UPGRADE = 2;
  localparam int REQ_WRITE_BACK = 3;
  localparam int REQ_CLEAN_EVICT = 4;

  localparam int SNOOP_SHARED = 0;
  localparam int SNOOP_INVALIDATE = 1;
  localparam int SNOOP_CONFIG = 2;

  localparam bit [7:0] REG_LOCK_BASE = 8'h00;
  localparam bit [7:0] REG_LOCK_LIMIT = 8'h04;
  localparam bit [7:0] REG_PRELOAD = 8'h20;
  localparam bit [7:0] REG_SCRUB_INTERVAL = 8'h24;
  localparam bit [7:0] REG_UNLOCK = 8'h28;
  localparam bit [7:0] REG_ERR_INJECT = 8'h2C;

  localparam int MEB_DEPTH = 8;

  // Directory view of this cache
  localparam int HOLD_NONE = 0;
  localparam int HOLD_SHARED = 1;
  localparam int HOLD_OWNER = 2;

  localparam int LOCK_NO = 0;
  localparam int LOCK_YES = 1;
  localparam int LOCK_UNKNOWN = 2;

  localparam int PACE_CORE_REQUEST = 0;
  localparam int PACE_CORE_RESPONSE = 1;
  localparam int PACE_FABRIC_REQUEST = 2;
  localparam int PACE_FABRIC_RESPONSE = 3;
  localparam int PACE_SNOOP = 4;
  localparam int PACE_SNOOP_RESPONSE = 5;
  localparam int PACES = 6;

  // Ports
  logic clk;
  logic rst_n;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  logic core_req_valid;
  logic core_req_ready;
  logic core_req_write;
  logic [3:0] core_req_id;
  logic [31:0] core_req_addr;
  logic [127:0] core_req_wdata;
  logic [15:0] core_req_wstrb;

  logic core_rsp_valid;
  logic core_rsp_ready;
  logic [3:0] core_rsp_id;
  logic [127:0] core_rsp_data;
  logic core_rsp_error;

  logic fab_req_valid;
  logic fab_req_ready;
  logic [2:0] fab_req_opcode;
  logic [3:0] fab_req_id;
  logic [31:0] fab_req_addr;
  logic [127:0] fab_req_data;
  logic fab_req_error;

  logic fab_rsp_valid;
  logic fab_rsp_ready;
  logic [3:0] fab_rsp_id;
  logic [1:0] fab_rsp_state;
  logic fab_rsp_error;
  logic [127:0] fab_rsp_data;

  logic fab_snp_valid;
  logic fab_snp_ready;
  logic [2:0] fab_snp_opcode;
  logic [31:0] fab_snp_addr;
  logic [127:0] fab_snp_data;

  logic fab_snprsp_valid;
  logic fab_snprsp_ready;
  logic [3:0] fab_snprsp_status;
  logic fab_snprsp_last;
  logic [127:0] fab_snprsp_data;

  logic err_corrected;
  logic err_uncorrected;

  magpie_l2 dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .core_req_valid(core_req_valid),
    .core_req_ready(core_req_ready),
    .core_req_write(core_req_write),
    .core_req_id(core_req_id),
    .core_req_addr(core_req_addr),
    .core_req_wdata(core_req_wdata),
    .core_req_wstrb(core_req_wstrb),
    .core_rsp_valid(core_rsp_valid),
    .core_rsp_ready(core_rsp_ready),
    .core_rsp_id(core_rsp_id),
    .core_rsp_data(core_rsp_data),
    .core_rsp_error(core_rsp_error),
    .fab_req_valid(fab_req_valid),
    .fab_req_ready(fab_req_ready),
    .fab_req_opcode(fab_req_opcode),
    .fab_req_id(fab_req_id),
    .fab_req_addr(fab_req_addr),
    .fab_req_data(fab_req_data),
    .fab_req_error(fab_req_error),
    .fab_rsp_valid(fab_rsp_valid),
    .fab_rsp_ready(fab_rsp_ready),
    .fab_rsp_id(fab_rsp_id),
    .fab_rsp_state(fab_rsp_state),
    .fab_rsp_error(fab_rsp_error),
    .fab_rsp_data(fab_rsp_data),
    .fab_snp_valid(fab_snp_valid),
    .fab_snp_ready(fab_snp_ready),
    .fab_snp_opcode(fab_snp_opcode),
    .fab_snp_addr(fab_snp_addr),
    .fab_snp_data(fab_snp_data),
    .fab_snprsp_valid(fab_snprsp_valid),
    .fab_snprsp_ready(fab_snprsp_ready),
    .fab_snprsp_status(fab_snprsp_status),
    .fab_snprsp_last(fab_snprsp_last),
    .fab_snprsp_data(fab_snprsp_data),
    .err_corrected(err_corrected),
    .err_uncorrected(err_uncorrected)
  );

  // Records
  typedef class core_request;
  typedef class agent_op;

  class store_record;
    bit [15:0] strobe;
    bit [127:0] data;
    longint accepted;
    bit dropped;
  endclass

  // One value of a line in coherence order; count is the number of this core's stores it includes
  class version_record;
    bit [127:0] value;
    int count;
    longint last;
  endclass

  class core_request;
    bit write;
    bit [31:0] address;
    bit [127:0] wdata;
    bit [15:0] wstrb;
    bit [3:0] id;
    longint accepted;
    longint first_valid;
    longint answered;
    int count_before;
    int store_index;
    bit done;
    bit dropped;
    bit error;
    bit [127:0] data;
    bit expect_error;
    bit allow_error;
    bit refused;
    bit skip_check;
    bit [3:0] ignore_words;
  endclass

  class agent_op;
    bit [27:0] line;
    bit write;
    bit raw;
    bit force_snoop;
    bit stack;
    bit expect_hit;
    bit expect_miss;
    bit allow_bad;
    int grant_delay;
    longint eligible;
    bit snooped;
    bit done;
    bit dropped;
    bit [3:0] status;
    bit [3:0] data_status;
    bit [127:0] data;
    longint accepted;
    longint first_valid;
    longint answered;
    int placed_after;
  endclass

  class cache_message;
    int opcode;
    bit error;
    bit [3:0] id;
    bit [27:0] line;
    bit [127:0] data;
    longint arrived;
  endclass

  class fabric_response;
    bit [3:0] id;
    int opcode;
    bit [27:0] line;
    bit [1:0] state;
    bit error;
    bit [127:0] data;
    longint ready_at;
    bit held;
  endclass

  class snoop_packet;
    bit [2:0] opcode;
    longint issued;
    bit [31:0] address;
    bit [127:0] data;
    agent_op op;
    longint accepted;
    longint first_valid;
    longint answered;
    bit status_seen;
    bit [3:0] status;
    bit [3:0] data_status;
    bit [127:0] line_data;
    bit done;
    bit dropped;
  endclass

  class directory_entry;
    bit [27:0] line;
    cache_message message;
    agent_op op;
  endclass

  class line_record;
    bit [27:0] line;
    bit [127:0] memory;
    int holder;
    bit granted_modified;
    bit grant_pending;
    int snoops_open;
    int applied_min;
    int placed;
    store_record stores[$];
    version_record versions[$];
    core_request waiting[$];
    agent_op after_grant[$];
    int agent_state;
    int lock;
    bit poisoned;
    bit lost_allowed;
    bit hold_requests;
    bit hold_acks;
    bit fail_next;
    bit memory_bad;
    bit expect_flag;
    int flagged_writebacks;
    longint ordered_at;
    longint last_fill;
    bit [127:0] last_cache_data;
    int evictions_open;
    bit [127:0] writebacks_open[$];
    int requests[8];
    longint last_ack;
    longint last_evict_taken;
    longint last_answer;
    longint last_grant;
    int last_id;
    longint last_request;
  endclass

  // Bench state
  real period_ns = 12.5;
  bit clock_running = 0;
  longint watchdog_cycles = 400000;
  longint cycle;
  int since_release;
  bit reset_checks;
  bit reset_noise;
  bit walk_done;
  int first_snoop_ready;
  int first_core_ready;
  bit errors_expected;
  int failures;
  string first_failure;
  string test_name;
  string part_names[$];
  string part_label = "";
  localparam int TEST_NAMES = 17;
  string test_names[TEST_NAMES] = '{"workload", "reset", "random", "lock_preload", "queue_full", "errors", "snoop_race", "partial", "backpressure", "scrub_race", "store_snoop", "set_misses", "refill_order", "snoop_unlock", "port1_repeat", "uncorrectable_store", "poison_writeback"};
  int part_running = -1;
  int seed;
  bit [63:0] random_state;

  line_record lines[bit [27:0]];
  int store_serials[bit [27:0]];
  core_request core_queue[$];
  core_request core_current;
  core_request in_flight[16];
  bit [15:0] id_busy;
  int next_id;
  directory_entry directory[$];
  fabric_response responses[$];
  fabric_response response_current;
  bit [15:0] fabric_id_open;
  snoop_packet snoop_queue[$];
  snoop_packet snoop_current;
  snoop_packet snoop_answers[$];
  int agent_open;
  int request_credits = -1;
  int fabric_order_fault;
  longint last_fabric_request;

  int stall_percent[PACES];
  int stretch_permille[PACES];
  int stretch_max[PACES];
  int stretch_left[PACES];
  bit channel_closed[PACES];
  int response_delay_min;
  int response_delay_max;
  int response_long_percent;
  int response_long_max;
  int exclusive_percent;
  int modified_percent;

  bit [27:0] lock_base[4];
  bit [27:0] lock_limit[4];
  bit lock_enable[4];
  bit set_has_lock[256];
  bit [27:0] set_locked_line[256];

  longint corrected_pulses[$];
  longint uncorrected_pulses[$];
  bit record_responses;
  longint response_cycles[$];

  bit held_core_response;
  bit [132:0] held_core_payload;
  bit held_fabric_request;
  bit [167:0] held_fabric_payload;
  bit held_snoop_answer;
  bit [132:0] held_snoop_payload;

  // Inputs for the next cycle, applied at the falling edge
  bit next_core_req_valid;
  bit next_core_req_write;
  bit [3:0] next_core_req_id;
  bit [31:0] next_core_req_addr;
  bit [127:0] next_core_req_wdata;
  bit [15:0] next_core_req_wstrb;
  bit next_core_rsp_ready;
  bit next_fab_req_ready;
  bit next_fab_rsp_valid;
  bit [3:0] next_fab_rsp_id;
  bit [1:0] next_fab_rsp_state;
  bit next_fab_rsp_error;
  bit [127:0] next_fab_rsp_data;
  bit next_fab_snp_valid;
  bit [2:0] next_fab_snp_opcode;
  bit [31:0] next_fab_snp_addr;
  bit [127:0] next_fab_snp_data;
  bit next_fab_snprsp_ready;

  bit [27:0] pool[$];
  bit [27:0] read_only_pool[$];
  int store_percent;
  int partial_percent;

  // Random numbers
  function automatic bit [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32] ^ random_state[31:0];
  endfunction

  function automatic int random_range(int low, int high);
    bit [31:0] value;
    if (high <= low) return low;
    value = random32();
    return low + int'(value % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic bit [127:0] random128();
    bit [31:0] draw = random32();
    return {draw * 32'h9e3779b1, draw * 32'h7feb352d, draw * 32'h846ca68b, draw};
  endfunction

  // Data patterns
  function automatic bit [127:0] spread(bit [27:0] line, bit [31:0] offset);
    bit [31:0] key = {4'h0, line} ^ offset;
    return {key * 32'h9e3779b1, key * 32'h85ebca77, key * 32'hc2b2ae3d, key * 32'h27d4eb2f};
  endfunction

  // Under a mask of its own, every line's store bytes have bit 7 clear and all other bytes have it set, so a store
  // changes every byte it writes and the order of stores can be read back from the line.
  localparam bit [127:0] HIGH_BITS = {16{8'h80}};

  function automatic bit [127:0] initial_pattern(bit [27:0] line);
    return (spread(line, 32'h5a5a0001) | HIGH_BITS) ^ spread(line, 32'h3c3c0002);
  endfunction

  function automatic bit [127:0] agent_pattern(bit [27:0] line);
    return (random128() | HIGH_BITS) ^ spread(line, 32'h3c3c0002);
  endfunction

  function automatic bit [127:0] store_pattern(bit [27:0] line, int serial);
    bit [7:0] value = {1'b0, serial[6:0]};
    return {16{value}} ^ spread(line, 32'h3c3c0002);
  endfunction

  function automatic bit [127:0] merge(bit [127:0] value, bit [15:0] strobe, bit [127:0] data);
    for (int i = 0; i < 16; i++) if (strobe[i]) value[8*i +: 8] = data[8*i +: 8];
    return value;
  endfunction

  function automatic bit [127:0] word_mask(bit [3:0] words);
    bit [127:0] mask = '0;
    for (int w = 0; w < 4; w++) if (words[w]) mask[32*w +: 32] = '1;
    return mask;
  endfunction

  // Reporting
  function automatic void fail(string message);
    failures++;
    if (failures == 1) first_failure = {part_label, message};
    if (failures <= 25) $display("ERROR cycle %0d: %s%s", cycle, part_label, message);
    if (failures == 40) finish_run();
  endfunction

  function automatic void note(string message);
    $display("NOTE %s", message);
  endfunction

  function automatic void finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s (%0d errors)", first_failure, failures);
    $finish;
  endfunction

  // Lines
  function automatic bit [27:0] line_at(int tag, int set);
    return {tag[19:0], set[7:0]};
  endfunction

  function automatic bit [31:0] address_of(bit [27:0] line);
    return {line, 4'h0};
  endfunction

  function automatic line_record line_of(bit [27:0] line);
    line_record record;
    version_record first;
    if (lines.exists(line)) return lines[line];
    record = new;
    record.line = line;
    record.memory = initial_pattern(line);
    record.holder = HOLD_NONE;
    record.agent_state = STATE_I;
    record.lock = LOCK_NO;
    first = new;
    first.value = record.memory;
    first.count = 0;
    first.last = -1;
    record.versions.push_back(first);
    lines[line] = record;
    return record;
  endfunction

  function automatic bit [127:0] newest(line_record record);
    return record.versions[record.versions.size() - 1].value;
  endfunction

  function automatic void add_version(line_record record, bit [127:0] value);
    version_record version = new;
    version.value = value;
    version.count = record.placed;
    version.last = -1;
    record.versions.push_back(version);
    record.memory = value;
  endfunction

  function automatic void agent_write(line_record record);
    record.versions[record.versions.size() - 1].last = cycle;
    add_version(record, agent_pattern(record.line));
  endfunction

  function automatic void place_stores(line_record record, int count);
    store_record store;
    bit [127:0] value;
    for (int k = 0; k < count; k++) begin
      store = record.stores[record.placed];
      value = newest(record);
      if (!store.dropped) value = merge(value, store.strobe, store.data);
      record.placed++;
      add_version(record, value);
    end
  endfunction

  // Largest number of open stores, no fewer than least, whose merge onto the last placed value gives seen
  function automatic int match_prefix(line_record record, bit [127:0] seen, int least);
    bit [127:0] value = newest(record);
    int open = record.stores.size() - record.placed;
    int found = -1;
    store_record store;
    for (int k = 0; k <= open; k++) begin
      if (k > 0) begin
        store = record.stores[record.placed + k - 1];
        if (!store.dropped) value = merge(value, store.strobe, store.data);
      end
      if (k >= least && value == seen) found = k;
    end
    return found;
  endfunction

  function automatic void close_epoch(line_record record, bit [127:0] seen, string source);
    int least = record.applied_min - record.placed;
    int count;
    if (least < 0) least = 0;
    record.granted_modified = 0;
    if (record.poisoned) begin
      add_version(record, seen);
      return;
    end
    count = match_prefix(record, seen, least);
    if (count < 0) begin
      fail($sformatf("%s of line %h carries %h, which is no order of its %0d open stores on %h (%0d of them answered)",
                     source, address_of(record.line), seen, record.stores.size() - record.placed, newest(record),
                     least));
      place_stores(record, record.stores.size() - record.placed);
      add_version(record, seen);
    end else begin
      place_stores(record, count);
    end
    record.applied_min = record.placed;
  endfunction

  function automatic void close_epoch_clean(line_record record, string source);
    if (record.poisoned) return;
    if (record.applied_min > record.placed)
      fail($sformatf("%s of line %h without data, although a store to it was already answered", source,
                     address_of(record.line)));
    if (record.granted_modified)
      fail($sformatf("%s of line %h without data, although it was granted in state M", source,
                     address_of(record.line)));
    record.granted_modified = 0;
  endfunction

  // Lock model
  function automatic bit in_lock_range(bit [27:0] line);
    for (int n = 0; n < 4; n++) if (lock_enable[n] && line >= lock_base[n] && line <= lock_limit[n]) return 1;
    return 0;
  endfunction

  function automatic void mark_locked(bit [27:0] line);
    line_record record = line_of(line);
    record.lock = LOCK_YES;
    set_has_lock[line[7:0]] = 1;
    set_locked_line[line[7:0]] = line;
  endfunction

  function automatic void unlock_line(line_record record);
    if (record.lock != LOCK_NO && set_has_lock[record.line[7:0]] && set_locked_line[record.line[7:0]] == record.line)
      set_has_lock[record.line[7:0]] = 0;
    record.lock = LOCK_NO;
  endfunction

  function automatic void forget_locks();
    foreach (lines[key]) lines[key].lock = LOCK_NO;
    for (int s = 0; s < 256; s++) set_has_lock[s] = 0;
  endfunction

  // Channel pacing
  function automatic bit channel_open(int channel);
    if (channel_closed[channel]) return 0;
    if (stretch_left[channel] > 0) begin
      stretch_left[channel]--;
      return 0;
    end
    if (stretch_permille[channel] > 0 && random_range(0, 999) < stretch_permille[channel]) begin
      stretch_left[channel] = random_range(1, stretch_max[channel]);
      return 0;
    end
    return random_range(0, 99) >= stall_percent[channel];
  endfunction

  function automatic void pace(int channel, int percent, int permille, int maximum);
    stall_percent[channel] = percent;
    stretch_permille[channel] = permille;
    stretch_max[channel] = maximum;
  endfunction

  function automatic void pace_open();
    for (int c = 0; c < PACES; c++) begin
      pace(c, 0, 0, 1);
      stretch_left[c] = 0;
      channel_closed[c] = 0;
    end
    response_delay_min = 1;
    response_delay_max = 4;
    response_long_percent = 0;
    response_long_max = 4;
  endfunction

  function automatic void pace_all(int percent, int permille, int maximum);
    for (int c = 0; c < PACES; c++) pace(c, percent, permille, maximum);
  endfunction

  function automatic int response_delay();
    if (chance(response_long_percent)) return random_range(response_delay_max, response_long_max);
    return random_range(response_delay_min, response_delay_max);
  endfunction

  // Scoreboard: reads
  function automatic void check_read(core_request request, line_record record);
    bit [127:0] mask = word_mask(request.ignore_words);
    int want = request.count_before;
    bit [127:0] expected;
    bit found = 0;
    bit have_expected = 0;
    version_record version;
    store_record store;
    if (want > record.placed) begin
      if (record.holder != HOLD_OWNER) begin
        fail($sformatf("read id %0d of line %h answered ahead of the store before it, while the cache did not own the line",
                       request.id, request.address));
        return;
      end
      expected = newest(record);
      for (int s = record.placed; s < want; s++) begin
        store = record.stores[s];
        if (!store.dropped) expected = merge(expected, store.strobe, store.data);
      end
      if (((expected ^ request.data) & ~mask) != 0)
        fail($sformatf("read id %0d of line %h returned %h, expected %h", request.id, request.address, request.data,
                       expected));
      if (record.applied_min < want) record.applied_min = want;
      return;
    end
    for (int v = record.versions.size() - 1; v >= 0; v--) begin
      version = record.versions[v];
      if (version.count < want) break;
      if (version.count == want) begin
        if (!have_expected) begin
          expected = version.value;
          have_expected = 1;
        end
        if ((version.last < 0 || version.last > request.accepted) && ((version.value ^ request.data) & ~mask) == 0)
          found = 1;
      end
    end
    if (!found)
      fail($sformatf("read id %0d of line %h (accepted at %0d) returned %h, expected %h", request.id,
                     request.address, request.accepted, request.data, expected));
  endfunction

  // Scoreboard: stores
  function automatic void drop_store(line_record record, int index);
    if (index != record.placed) begin
      fail($sformatf("refused store to line %h is not the oldest open store", address_of(record.line)));
      return;
    end
    record.stores[index].dropped = 1;
    place_stores(record, 1);
    record.applied_min = record.placed;
  endfunction

  function automatic void check_store(core_request request, line_record record);
    if (request.refused) begin
      drop_store(record, request.store_index);
      return;
    end
    if (request.store_index < record.placed || record.poisoned) return;
    if (record.holder != HOLD_OWNER)
      fail($sformatf("store id %0d to line %h answered while the fabric had not granted the line to the cache",
                     request.id, request.address));
    if (record.applied_min < request.store_index + 1) record.applied_min = request.store_index + 1;
  endfunction

  // Directory: requests from this cache
  function automatic void lock_on_install(line_record record);
    if (in_lock_range(record.line) && !set_has_lock[record.line[7:0]]) mark_locked(record.line);
    else if (record.lock == LOCK_YES) record.lock = LOCK_UNKNOWN;
  endfunction

  function automatic void process_cache_message(cache_message message);
    line_record record = line_of(message.line);
    fabric_response response = new;
    string name = $sformatf("line %h", address_of(message.line));
    response.id = message.id;
    response.opcode = message.opcode;
    response.line = message.line;
    response.ready_at = cycle + response_delay();
    response.state = random32();
    response.data = random128();
    case (message.opcode)
      REQ_SHARED_READ, REQ_UNIQUE_READ, REQ_UPGRADE: begin
        if (message.opcode == REQ_UPGRADE) begin
          if (record.holder == HOLD_OWNER) fail($sformatf("upgrade for %s, which the cache owns", name));
        end else if (record.holder != HOLD_NONE) begin
          if (record.lost_allowed) record.lost_allowed = 0;
          else if (record.lock == LOCK_YES) fail($sformatf("locked %s missed and was requested again", name));
          else fail($sformatf("%s requested again while the cache holds it", name));
          if (record.holder == HOLD_OWNER) close_epoch_clean(record, "loss");
        end
        record.grant_pending = 1;
        record.ordered_at = cycle;
        if (record.fail_next || record.memory_bad) begin
          record.fail_next = 0;
          response.error = 1;
          record.holder = HOLD_NONE;
          unlock_line(record);
        end else begin
          if (message.opcode == REQ_SHARED_READ)
            response.state = (record.agent_state == STATE_I && chance(exclusive_percent)) ? STATE_E : STATE_S;
          else
            response.state = chance(modified_percent) ? STATE_M : STATE_E;
          if (message.opcode != REQ_SHARED_READ) record.agent_state = STATE_I;
          else if (record.agent_state == STATE_M) record.agent_state = STATE_S;
          response.data = record.memory;
          record.holder = (response.state == STATE_S) ? HOLD_SHARED : HOLD_OWNER;
          record.last_grant = cycle;
          record.granted_modified = (response.state == STATE_M);
          record.applied_min = record.placed;
          if (message.opcode == REQ_UPGRADE) begin
            if (record.lock == LOCK_YES) record.lock = LOCK_UNKNOWN;
          end else begin
            lock_on_install(record);
          end
        end
      end
      REQ_WRITE_BACK: begin
        if (record.lock == LOCK_YES && record.holder != HOLD_NONE) fail($sformatf("locked %s written back", name));
        if (record.holder == HOLD_NONE && record.last_answer <= record.last_grant)
          fail($sformatf("write-back of %s, which the cache did not hold", name));
        if (record.holder == HOLD_OWNER) record.memory_bad = message.error;
        if (record.holder == HOLD_OWNER) close_epoch(record, message.data, "write-back");
        else if (message.data != record.last_cache_data && !record.poisoned)
          fail($sformatf("late write-back of %s carries %h, not the %h it last gave the fabric", name, message.data,
                         record.last_cache_data));
        record.last_cache_data = message.data;
        record.holder = HOLD_NONE;
        unlock_line(record);
        record.last_evict_taken = cycle;
      end
      REQ_CLEAN_EVICT: begin
        if (record.lock == LOCK_YES && record.holder != HOLD_NONE) fail($sformatf("locked %s evicted", name));
        if (record.holder == HOLD_NONE && record.last_answer <= record.last_grant)
          fail($sformatf("clean evict of %s, which the cache did not hold", name));
        if (record.holder == HOLD_OWNER) close_epoch_clean(record, "clean evict");
        record.holder = HOLD_NONE;
        unlock_line(record);
        record.last_evict_taken = cycle;
      end
      default: fail($sformatf("fabric request opcode %0d for %s", message.opcode, name));
    endcase
    if (message.opcode >= REQ_WRITE_BACK && record.hold_acks) response.held = 1;
    responses.push_back(response);
  endfunction

  // Directory: the other agent
  function automatic void issue_snoop(agent_op op);
    line_record record = line_of(op.line);
    snoop_packet packet = new;
    packet.opcode = op.write ? SNOOP_INVALIDATE : SNOOP_SHARED;
    packet.address = address_of(op.line);
    packet.data = random128();
    packet.op = op;
    packet.issued = cycle;
    op.snooped = 1;
    record.snoops_open++;
    snoop_queue.push_back(packet);
  endfunction

  function automatic void complete_agent_op(agent_op op);
    line_record record = line_of(op.line);
    op.done = 1;
    op.answered = cycle;
    if (agent_open > 0) agent_open--;
    if (op.raw) return;
    if (op.write) begin
      agent_write(record);
      record.agent_state = STATE_M;
    end else if (record.agent_state == STATE_I) begin
      record.agent_state = STATE_S;
    end
  endfunction

  function automatic void process_agent_op(agent_op op);
    line_record record = line_of(op.line);
    bit needed = op.write ? (record.holder != HOLD_NONE) : (record.holder == HOLD_OWNER);
    if (needed || op.force_snoop) issue_snoop(op);
    else complete_agent_op(op);
  endfunction

  // A store to a line in S gives up the shared copy when its upgrade is sent
  function automatic bit store_waiting(line_record record);
    foreach (record.waiting[i]) if (record.waiting[i].write) return 1;
    return 0;
  endfunction

  function automatic void apply_snoop_answer(snoop_packet packet);
    agent_op op = packet.op;
    line_record record = line_of(op.line);
    string name = $sformatf("line %h", address_of(op.line));
    bit hit = packet.status[0];
    bit with_data = packet.status[1];
    bit bad = packet.status[2] | packet.data_status[2];
    bit invalidate = (packet.opcode == SNOOP_INVALIDATE);
    record.snoops_open--;
    record.last_answer = cycle;
    op.status = packet.status;
    op.data_status = packet.data_status;
    op.data = packet.line_data;
    op.accepted = packet.accepted;
    op.first_valid = packet.first_valid;
    if (packet.status[3]) fail($sformatf("snoop of %s answered queue full", name));
    if (with_data && !hit) fail($sformatf("snoop of %s answered data follows without hit", name));
    if (bad && !(errors_expected && (op.allow_bad || record.poisoned || record.lost_allowed)))
      fail($sformatf("snoop of %s answered uncorrectable", name));
    if (op.expect_hit && !hit) fail($sformatf("snoop of %s answered not present, expected hit", name));
    if (op.expect_miss && hit) fail($sformatf("snoop of %s answered hit, expected not present", name));
    if (record.lock == LOCK_YES && record.holder != HOLD_NONE && !hit && !store_waiting(record))
      fail($sformatf("snoop of locked %s answered not present", name));
    if (with_data) begin
      if (record.holder == HOLD_OWNER) begin
        close_epoch(record, packet.line_data, "snoop data");
      end else begin
        bit known = (packet.line_data == record.last_cache_data);
        foreach (record.writebacks_open[i]) if (record.writebacks_open[i] == packet.line_data) known = 1;
        if (!known && !record.poisoned)
          fail($sformatf("snoop of %s sent data %h although the cache does not own the line", name,
                         packet.line_data));
      end
      record.last_cache_data = packet.line_data;
    end else if (hit) begin
      if (record.holder == HOLD_NONE && !record.poisoned)
        fail($sformatf("snoop of %s answered hit although the cache does not hold the line", name));
      if (record.holder == HOLD_OWNER) close_epoch_clean(record, "snoop hit");
    end else begin
      if (record.holder == HOLD_OWNER && !(bad && record.lost_allowed)) close_epoch_clean(record, "not-present answer");
    end
    if (hit && !invalidate && record.holder != HOLD_NONE) begin
      record.holder = HOLD_SHARED;
      record.granted_modified = 0;
    end else begin
      record.holder = HOLD_NONE;
      record.granted_modified = 0;
      unlock_line(record);
    end
    if (bad && !hit && record.lost_allowed) record.lost_allowed = 0;
    op.placed_after = record.placed;
  endfunction

  // Directory: one step, in arrival order within each line
  function automatic void directory_step();
    bit blocked[bit [27:0]];
    directory_entry entry;
    line_record record;
    bit go;
    int i = 0;
    while (i < directory.size()) begin
      entry = directory[i];
      record = line_of(entry.line);
      go = !blocked.exists(entry.line) || (entry.op != null && entry.op.stack);
      if (go && entry.message != null) go = (record.snoops_open == 0) && !record.hold_requests;
      if (go && entry.op != null)
        go = (entry.op.eligible <= cycle) && (!record.grant_pending || fabric_order_fault != 0) &&
             (record.snoops_open == 0 || entry.op.stack);
      if (go) begin
        directory.delete(i);
        if (entry.message != null) process_cache_message(entry.message);
        else process_agent_op(entry.op);
      end else begin
        blocked[entry.line] = 1;
        i++;
      end
    end
  endfunction

  // Configuration answers
  function automatic void check_config_answer(snoop_packet packet);
    bit [7:0] offset = packet.address[7:0];
    int range = offset[4:3];
    if (packet.status == 4'b1000 && offset == REG_PRELOAD) return;
    if (packet.status != 0) begin
      fail($sformatf("configuration write to offset %h answered with status %b", offset, packet.status));
      return;
    end
    if (offset < 8'h20 && offset[1:0] == 0) begin
      if (!offset[2]) begin
        lock_base[range] = packet.data[31:4];
        lock_enable[range] = packet.data[0];
      end else begin
        lock_limit[range] = packet.data[31:4];
      end
    end
  endfunction

  // Monitors
  function automatic void check_reset_outputs();
    if (!reset_checks || since_release > 2) return;
    if (core_req_ready || core_rsp_valid || fab_req_valid || fab_rsp_ready || fab_snp_ready || fab_snprsp_valid ||
        err_corrected || err_uncorrected)
      fail($sformatf("output high during reset or the synchronizer cycles: %b",
                     {core_req_ready, core_rsp_valid, fab_req_valid, fab_rsp_ready, fab_snp_ready, fab_snprsp_valid,
                      err_corrected, err_uncorrected}));
  endfunction

  function automatic void track_release();
    if (since_release == 0) return;
    if (first_snoop_ready == 0 && fab_snp_ready) first_snoop_ready = since_release;
    if (!walk_done && core_req_ready) begin
      walk_done = 1;
      first_core_ready = since_release;
    end
  endfunction

  function automatic void check_stability();
    bit [132:0] core_payload = {core_rsp_id, core_rsp_error, core_rsp_data};
    bit [167:0] fabric_payload = {fab_req_error, fab_req_opcode, fab_req_id, fab_req_addr, fab_req_data};
    bit [132:0] snoop_payload = {fab_snprsp_status, fab_snprsp_last, fab_snprsp_data};
    if (since_release > 3) begin
      if (held_core_response && (!core_rsp_valid || core_payload != held_core_payload))
        fail("core response dropped or changed before it was accepted");
      if (held_fabric_request && (!fab_req_valid || fabric_payload != held_fabric_payload))
        fail("fabric request dropped or changed before it was accepted");
      if (held_snoop_answer && (!fab_snprsp_valid || snoop_payload != held_snoop_payload))
        fail("snoop answer dropped or changed before it was accepted");
    end
    held_core_response = core_rsp_valid && !core_rsp_ready;
    held_core_payload = core_payload;
    held_fabric_request = fab_req_valid && !fab_req_ready;
    held_fabric_payload = fabric_payload;
    held_snoop_answer = fab_snprsp_valid && !fab_snprsp_ready;
    held_snoop_payload = snoop_payload;
  endfunction

  function automatic void sample_errors();
    if (err_corrected) begin
      corrected_pulses.push_back(cycle);
      if (!errors_expected) fail("err_corrected pulsed with no error planted");
    end
    if (err_uncorrected) begin
      uncorrected_pulses.push_back(cycle);
      if (!errors_expected) fail("err_uncorrected pulsed with no error planted");
    end
  endfunction

  function automatic void monitor_core_response();
    core_request request;
    line_record record;
    int position = -1;
    if (core_rsp_valid && id_busy[core_rsp_id] && in_flight[core_rsp_id].accepted != 0 &&
        in_flight[core_rsp_id].first_valid == 0)
      in_flight[core_rsp_id].first_valid = cycle;
    if (!(core_rsp_valid && core_rsp_ready)) return;
    if (!id_busy[core_rsp_id] || in_flight[core_rsp_id].accepted == 0) begin
      fail($sformatf("core response with id %0d, which has no request in flight", core_rsp_id));
      return;
    end
    request = in_flight[core_rsp_id];
    id_busy[core_rsp_id] = 0;
    request.done = 1;
    request.answered = cycle;
    request.error = core_rsp_error;
    request.data = core_rsp_data;
    if (record_responses) response_cycles.push_back(cycle);
    record = line_of(request.address[31:4]);
    foreach (record.waiting[i]) if (record.waiting[i] == request) position = i;
    if (position != 0)
      fail($sformatf("id %0d to line %h answered before an earlier request to the same line", request.id,
                     request.address));
    if (position >= 0) record.waiting.delete(position);
    if (core_rsp_error && !request.expect_error && !request.allow_error)
      fail($sformatf("id %0d to line %h answered with core_rsp_error", request.id, request.address));
    if (!core_rsp_error && request.expect_error)
      fail($sformatf("id %0d to line %h answered without the expected core_rsp_error", request.id,
                     request.address));
    if (request.write) begin
      if (core_rsp_data != 0) fail($sformatf("store id %0d answered with data %h", request.id, core_rsp_data));
      check_store(request, record);
    end else if (!request.skip_check && !record.poisoned && !(core_rsp_error && request.allow_error)) begin
      check_read(request, record);
    end
  endfunction

  function automatic void monitor_core_request();
    core_request request;
    line_record record;
    store_record store;
    if (!(core_req_valid && core_req_ready)) return;
    request = core_current;
    core_current = null;
    if (request == null) return;
    request.accepted = cycle;
    record = line_of(request.address[31:4]);
    request.count_before = record.stores.size();
    if (request.write) begin
      store = new;
      store.strobe = request.wstrb;
      store.data = request.wdata;
      store.accepted = cycle;
      record.stores.push_back(store);
      request.store_index = record.stores.size() - 1;
    end
    record.waiting.push_back(request);
  endfunction

  function automatic void monitor_fabric_request();
    cache_message message;
    directory_entry entry;
    line_record record;
    int open = 0;
    if (!(fab_req_valid && fab_req_ready)) return;
    last_fabric_request = cycle;
    if (request_credits > 0) request_credits--;
    message = new;
    message.opcode = fab_req_opcode;
    message.id = fab_req_id;
    message.line = fab_req_addr[31:4];
    message.data = fab_req_data;
    message.error = fab_req_error;
    message.arrived = cycle;
    record = line_of(message.line);
    if (fab_req_error && fab_req_opcode != REQ_WRITE_BACK)
      fail($sformatf("fab_req_error high on fabric request opcode %0d", fab_req_opcode));
    if (fab_req_error && fab_req_opcode == REQ_WRITE_BACK && !record.poisoned)
      fail($sformatf("write-back of line %h flagged with fab_req_error, but no uncorrectable word was planted in it",
                     fab_req_addr));
    if (fab_req_opcode == REQ_WRITE_BACK && record.expect_flag && !fab_req_error)
      fail($sformatf("write-back of line %h, which holds an uncorrectable word, without fab_req_error", fab_req_addr));
    if (fab_req_opcode == REQ_WRITE_BACK && fab_req_error) record.flagged_writebacks++;
    if (!walk_done) fail("fabric request during the tag clear walk");
    if (fab_req_addr[3:0] != 0) fail($sformatf("fabric request address %h is not a line address", fab_req_addr));
    if (fabric_id_open[fab_req_id]) fail($sformatf("fab_req_id %0d reused before its response was accepted", fab_req_id));
    if (fab_req_opcode != REQ_WRITE_BACK && fab_req_data != 0)
      fail($sformatf("fabric request opcode %0d carries data", fab_req_opcode));
    if (fab_req_opcode <= REQ_UPGRADE && record.evictions_open > 0)
      fail($sformatf("request for line %h before its eviction was acknowledged", fab_req_addr));
    if (fab_req_opcode < 5) record.requests[fab_req_opcode]++;
    record.last_id = fab_req_id;
    record.last_request = cycle;
    if (fab_req_opcode >= REQ_WRITE_BACK) record.evictions_open++;
    if (fab_req_opcode == REQ_WRITE_BACK) record.writebacks_open.push_back(fab_req_data);
    fabric_id_open[fab_req_id] = 1;
    for (int i = 0; i < 16; i++) open += fabric_id_open[i];
    if (open > MEB_DEPTH) fail($sformatf("%0d fabric requests outstanding", open));
    entry = new;
    entry.line = message.line;
    entry.message = message;
    directory.push_back(entry);
  endfunction

  function automatic void monitor_fabric_response();
    fabric_response response;
    line_record record;
    agent_op op;
    directory_entry entry;
    if (!(fab_rsp_valid && fab_rsp_ready)) return;
    response = response_current;
    response_current = null;
    if (response == null) return;
    fabric_id_open[response.id] = 0;
    record = line_of(response.line);
    if (response.opcode >= REQ_WRITE_BACK) begin
      if (record.evictions_open > 0) record.evictions_open--;
      record.last_ack = cycle;
      if (response.opcode == REQ_WRITE_BACK && record.writebacks_open.size() > 0)
        void'(record.writebacks_open.pop_front());
    end else begin
      record.grant_pending = 0;
      record.last_fill = cycle;
      while (record.after_grant.size() > 0) begin
        op = record.after_grant.pop_front();
        op.eligible = cycle + op.grant_delay;
        entry = new;
        entry.line = op.line;
        entry.op = op;
        directory.push_back(entry);
      end
    end
  endfunction

  function automatic void monitor_snoop_request();
    line_record record;
    if (!(fab_snp_valid && fab_snp_ready)) return;
    if (snoop_current == null) return;
    if (snoop_current.op != null) begin
      record = line_of(snoop_current.op.line);
      if (record.grant_pending && snoop_current.issued >= record.ordered_at)
        fail($sformatf("the bench's fabric sent a snoop of line %h that it ordered after the cache's read, before the read's response was accepted",
                       address_of(record.line)));
    end
    snoop_current.accepted = cycle;
    snoop_answers.push_back(snoop_current);
    snoop_current = null;
  endfunction

  function automatic void finish_snoop(snoop_packet packet);
    packet.done = 1;
    packet.answered = cycle;
    if (packet.opcode == SNOOP_CONFIG) begin
      check_config_answer(packet);
    end else if (packet.op == null) begin
      if (packet.status != 0)
        fail($sformatf("reserved snoop opcode %0d answered with status %b", packet.opcode, packet.status));
    end else begin
      apply_snoop_answer(packet);
      complete_agent_op(packet.op);
    end
  endfunction

  function automatic void monitor_snoop_response();
    snoop_packet packet;
    if (fab_snprsp_valid && snoop_answers.size() > 0 && snoop_answers[0].first_valid == 0)
      snoop_answers[0].first_valid = cycle;
    if (!(fab_snprsp_valid && fab_snprsp_ready)) return;
    if (snoop_answers.size() == 0) begin
      fail("snoop answer beat with no snoop outstanding");
      return;
    end
    packet = snoop_answers[0];
    if (!packet.status_seen) begin
      packet.status = fab_snprsp_status;
      if (fab_snprsp_data != 0) fail($sformatf("status beat carries data %h", fab_snprsp_data));
      if (fab_snprsp_status[1]) begin
        if (fab_snprsp_last) fail("status beat with data follows has last high");
        packet.status_seen = 1;
        return;
      end
      if (!fab_snprsp_last) fail("status beat without data follows has last low");
    end else begin
      packet.data_status = fab_snprsp_status;
      packet.line_data = fab_snprsp_data;
      if (!fab_snprsp_last) fail("data beat has last low");
      if ({fab_snprsp_status[3], fab_snprsp_status[1:0]} != {packet.status[3], packet.status[1:0]} ||
          (packet.status[2] && !fab_snprsp_status[2]))
        fail($sformatf("data beat status %b differs from status beat %b", fab_snprsp_status, packet.status));
    end
    void'(snoop_answers.pop_front());
    finish_snoop(packet);
  endfunction

  // Drivers
  function automatic void drive_core_request();
    core_request request;
    int id = -1;
    int candidate;
    bit [31:0] noise = random32();
    if (core_current == null && core_queue.size() > 0 && channel_open(PACE_CORE_REQUEST)) begin
      for (int k = 0; k < 16; k++) begin
        candidate = (next_id + k) % 16;
        if (id < 0 && !id_busy[candidate]) id = candidate;
      end
      if (id >= 0) begin
        request = core_queue.pop_front();
        request.id = id;
        id_busy[id] = 1;
        in_flight[id] = request;
        next_id = (id + 1) % 16;
        core_current = request;
      end
    end
    if (core_current != null) begin
      next_core_req_valid = 1;
      next_core_req_write = core_current.write;
      next_core_req_id = core_current.id;
      next_core_req_addr = core_current.address;
      next_core_req_wdata = core_current.wdata;
      next_core_req_wstrb = core_current.wstrb;
    end else begin
      next_core_req_valid = 0;
      next_core_req_write = noise[0];
      next_core_req_id = noise[7:4];
      next_core_req_addr = random32();
      next_core_req_wdata = random128();
      next_core_req_wstrb = noise[31:16];
    end
  endfunction

  function automatic void drive_fabric_response();
    int eligible[$];
    int pick;
    if (reset_noise && !rst_n) begin
      next_fab_rsp_valid = 1;
      next_fab_rsp_id = random32();
      next_fab_rsp_state = random32();
      next_fab_rsp_error = 0;
      next_fab_rsp_data = random128();
      return;
    end
    if (response_current == null && responses.size() > 0 && channel_open(PACE_FABRIC_RESPONSE)) begin
      foreach (responses[i]) if (responses[i].ready_at <= cycle && !responses[i].held) eligible.push_back(i);
      if (eligible.size() > 0) begin
        pick = eligible[random_range(0, eligible.size() - 1)];
        response_current = responses[pick];
        responses.delete(pick);
      end
    end
    if (response_current != null) begin
      next_fab_rsp_valid = 1;
      next_fab_rsp_id = response_current.id;
      next_fab_rsp_state = response_current.state;
      next_fab_rsp_error = response_current.error;
      next_fab_rsp_data = response_current.data;
    end else begin
      next_fab_rsp_valid = 0;
      next_fab_rsp_id = random32();
      next_fab_rsp_state = random32();
      next_fab_rsp_error = random32();
      next_fab_rsp_data = random128();
    end
  endfunction

  function automatic void drive_snoop();
    if (snoop_current == null && snoop_queue.size() > 0 && channel_open(PACE_SNOOP))
      snoop_current = snoop_queue.pop_front();
    if (snoop_current != null) begin
      next_fab_snp_valid = 1;
      next_fab_snp_opcode = snoop_current.opcode;
      next_fab_snp_addr = snoop_current.address;
      next_fab_snp_data = snoop_current.data;
    end else begin
      next_fab_snp_valid = 0;
      next_fab_snp_opcode = random32();
      next_fab_snp_addr = random32();
      next_fab_snp_data = random128();
    end
  endfunction

  function automatic void drive_readies();
    next_core_rsp_ready = channel_open(PACE_CORE_RESPONSE);
    next_fab_req_ready = channel_open(PACE_FABRIC_REQUEST);
    if (request_credits >= 0) next_fab_req_ready = request_credits > 0;
    next_fab_snprsp_ready = channel_open(PACE_SNOOP_RESPONSE);
  endfunction

  // Clock edge
  always @(posedge clk) begin
    cycle++;
    if (cycle == watchdog_cycles) begin
      fail($sformatf("watchdog: %s did not finish in %0d cycles", test_name, watchdog_cycles));
      finish_run();
    end
    if (!rst_n) since_release = 0;
    else if (since_release < 1000000) since_release++;

    // outputs mean nothing before the first reset
    if (reset_checks) begin
      check_reset_outputs();
      track_release();
      check_stability();
      sample_errors();
      monitor_core_response();
      monitor_core_request();
      monitor_fabric_response();
      monitor_fabric_request();
      monitor_snoop_response();
      monitor_snoop_request();
    end
    directory_step();
    drive_core_request();
    drive_fabric_response();
    drive_snoop();
    drive_readies();
  end

  // A gated clock in the design rises in the same time step as clk, so inputs change half a cycle away from it
  always @(negedge clk) begin
    core_req_valid = next_core_req_valid;
    core_req_write = next_core_req_write;
    core_req_id = next_core_req_id;
    core_req_addr = next_core_req_addr;
    core_req_wdata = next_core_req_wdata;
    core_req_wstrb = next_core_req_wstrb;
    core_rsp_ready = next_core_rsp_ready;
    fab_req_ready = next_fab_req_ready;
    fab_rsp_valid = next_fab_rsp_valid;
    fab_rsp_id = next_fab_rsp_id;
    fab_rsp_state = next_fab_rsp_state;
    fab_rsp_error = next_fab_rsp_error;
    fab_rsp_data = next_fab_rsp_data;
    fab_snp_valid = next_fab_snp_valid;
    fab_snp_opcode = next_fab_snp_opcode;
    fab_snp_addr = next_fab_snp_addr;
    fab_snp_data = next_fab_snp_data;
    fab_snprsp_ready = next_fab_snprsp_ready;
  end

  // Reset
  function automatic void bench_reset_state();
    line_record record;
    version_record version;

    // a write-back that the fabric took before the reset still reaches memory
    foreach (directory[i]) begin
      if (directory[i].message != null && directory[i].message.opcode == REQ_WRITE_BACK) begin
        record = line_of(directory[i].line);
        if (record.holder == HOLD_OWNER && record.snoops_open == 0)
          close_epoch(record, directory[i].message.data, "write-back");
      end
      if (directory[i].op != null) directory[i].op.dropped = 1;
    end
    directory.delete();
    responses.delete();
    response_current = null;
    fabric_id_open = 0;
    foreach (snoop_queue[i]) begin
      snoop_queue[i].dropped = 1;
      if (snoop_queue[i].op != null) snoop_queue[i].op.dropped = 1;
    end
    foreach (snoop_answers[i]) begin
      snoop_answers[i].dropped = 1;
      if (snoop_answers[i].op != null) snoop_answers[i].op.dropped = 1;
    end
    if (snoop_current != null) begin
      snoop_current.dropped = 1;
      if (snoop_current.op != null) snoop_current.op.dropped = 1;
    end
    snoop_queue.delete();
    snoop_answers.delete();
    snoop_current = null;
    foreach (core_queue[i]) core_queue[i].dropped = 1;
    for (int i = 0; i < 16; i++) if (id_busy[i]) in_flight[i].dropped = 1;
    core_queue.delete();
    core_current = null;
    id_busy = 0;
    agent_open = 0;

    // the cache holds nothing afterwards, and answered stores that were still in it are lost
    foreach (lines[key]) begin
      record = lines[key];
      foreach (record.after_grant[i]) record.after_grant[i].dropped = 1;
      record.stores.delete();
      record.versions.delete();
      record.placed = 0;
      record.applied_min = 0;
      version = new;
      version.value = record.memory;
      version.count = 0;
      version.last = -1;
      record.versions.push_back(version);
      record.holder = HOLD_NONE;
      record.granted_modified = 0;
      record.grant_pending = 0;
      record.snoops_open = 0;
      record.waiting.delete();
      record.after_grant.delete();
      record.lock = LOCK_NO;
      record.lost_allowed = 0;
      record.hold_requests = 0;
      record.hold_acks = 0;
      record.fail_next = 0;
      record.expect_flag = 0;
      record.evictions_open = 0;
      record.writebacks_open.delete();
    end
    for (int n = 0; n < 4; n++) lock_enable[n] = 0;
    for (int s = 0; s < 256; s++) set_has_lock[s] = 0;
    walk_done = 0;
    since_release = 0;
    first_snoop_ready = 0;
    first_core_ready = 0;
    held_core_response = 0;
    held_fabric_request = 0;
    held_snoop_answer = 0;
  endfunction

  task automatic step(int count = 1);
    repeat (count) @(negedge clk);
  endtask

  task automatic step_until(longint target);
    while (cycle < target) @(negedge clk);
  endtask

  // Asserts reset at a fraction of a period after the next falling edge; a phase past one half with one cycle gives a
  // pulse with no rising edge inside it
  task automatic assert_reset(real phase);
    @(negedge clk);
    #(period_ns * phase);
    rst_n = 0;
    reset_checks = 1;
    bench_reset_state();
  endtask

  task automatic pulse_reset(int cycles, real phase);
    assert_reset(phase);
    step(cycles);
    rst_n = 1;
  endtask

  // Drives the queued request and snoop from the next falling edge on, so they are offered from the release
  function automatic void offer_now();
    drive_core_request();
    drive_snoop();
  endfunction

  // Edge 1 is the first rising edge after rst_n rises
  localparam int SNOOP_READY_EDGE = 4;
  localparam int CORE_READY_EDGE = 260;

  task automatic wait_walk();
    int waited = 0;
    while (!walk_done) begin
      step();
      if (++waited > 600) begin
        fail("core_req_ready never rose after reset");
        finish_run();
      end
    end
    if (first_snoop_ready != SNOOP_READY_EDGE)
      fail($sformatf("fab_snp_ready first sampled high at edge %0d after rst_n rose, expected edge %0d",
                     first_snoop_ready, SNOOP_READY_EDGE));
    if (first_core_ready != CORE_READY_EDGE)
      fail($sformatf("core_req_ready first sampled high at edge %0d after rst_n rose, expected edge %0d",
                     first_core_ready, CORE_READY_EDGE));
  endtask

  // A request and a snoop offered from the release on are taken at exactly the edges of the first ready
  task automatic check_offers(core_request request, agent_op snoop, string name);
    wait_op(snoop);
    if (snoop.accepted != since_release_to_cycle(SNOOP_READY_EDGE))
      fail($sformatf("%s: snoop offered from the release taken at edge %0d, expected edge %0d", name,
                     snoop.accepted - since_release_to_cycle(0), SNOOP_READY_EDGE));
    wait_request(request);
    if (request.accepted != since_release_to_cycle(CORE_READY_EDGE))
      fail($sformatf("%s: core request offered from the release taken at edge %0d, expected edge %0d", name,
                     request.accepted - since_release_to_cycle(0), CORE_READY_EDGE));
  endtask

  task automatic start_bench();
    pace_open();
    exclusive_percent = 100;
    modified_percent = 0;
    pulse_reset(8, 0.25);
    wait_walk();
  endtask

  // Requests
  function automatic core_request make_read(bit [27:0] line);
    core_request request = new;
    bit [31:0] noise = random32();
    request.write = 0;
    request.address = {line, noise[3:0]};
    request.wdata = random128();
    request.wstrb = noise[31:16];
    return request;
  endfunction

  function automatic core_request make_store(bit [27:0] line, bit [15:0] strobe);
    core_request request = new;
    bit [31:0] noise = random32();
    int serial = store_serials.exists(line) ? store_serials[line] : 0;
    store_serials[line] = serial + 1;
    request.write = 1;
    request.address = {line, noise[3:0]};
    request.wdata = store_pattern(line, serial);
    request.wstrb = strobe;
    return request;
  endfunction

  task automatic send(core_request request);
    core_queue.push_back(request);
  endtask

  task automatic wait_request(core_request request, int limit = 20000);
    int waited = 0;
    while (!request.done && !request.dropped) begin
      step();
      if (++waited > limit) begin
        fail($sformatf("request to %h not answered in %0d cycles", request.address, limit));
        finish_run();
      end
    end
  endtask

  task automatic read_line(bit [27:0] line);
    core_request request = make_read(line);
    send(request);
    wait_request(request);
  endtask

  task automatic store_line(bit [27:0] line, bit [15:0] strobe);
    core_request request = make_store(line, strobe);
    send(request);
    wait_request(request);
  endtask

  function automatic agent_op make_op(bit [27:0] line, bit write);
    agent_op op = new;
    op.line = line;
    op.write = write;
    return op;
  endfunction

  function automatic agent_op make_snoop(bit [27:0] line, bit invalidate, bit expect_hit, bit expect_miss);
    agent_op op = make_op(line, invalidate);
    op.force_snoop = 1;
    op.expect_hit = expect_hit;
    op.expect_miss = expect_miss;
    return op;
  endfunction

  task automatic agent(agent_op op);
    directory_entry entry = new;
    entry.line = op.line;
    entry.op = op;
    agent_open++;
    directory.push_back(entry);
  endtask

  // The snoop follows the line's next refill handshake by op.grant_delay cycles
  function automatic void hold_line(bit [27:0] line);
    line_record record = line_of(line);
    record.hold_requests = 1;
  endfunction

  // Releases take the line by value and go through a local handle, never through an assignment to line_of() of an
  // array element. Each one reads the stored record back, and a list is compared with its own copy afterwards, so a
  // release that missed its record or wrote the caller's list fails.
  function automatic void release_line(bit [27:0] line);
    line_record record = line_of(line);
    record.hold_requests = 0;
    if (!lines.exists(line) || lines[line].hold_requests)
      fail($sformatf("release of line %h did not reach its record", address_of(line)));
  endfunction

  function automatic void release_lines(ref bit [27:0] targets[$]);
    bit [27:0] kept[$] = targets;
    foreach (kept[i]) release_line(kept[i]);
    if (targets.size() != kept.size())
      fail($sformatf("releasing %0d held lines left %0d in the list", kept.size(), targets.size()));
    else
      foreach (kept[i])
        if (targets[i] != kept[i])
          fail($sformatf("releasing held lines changed entry %0d of the list from %h to %h", i, address_of(kept[i]),
                         address_of(targets[i])));
  endfunction

  function automatic void follow_grant(bit [27:0] line, agent_op op);
    line_record record = line_of(line);
    agent_open++;
    record.after_grant.push_back(op);
  endfunction

  task automatic wait_op(agent_op op, int limit = 20000);
    int waited = 0;
    while (!op.done && !op.dropped) begin
      step();
      if (++waited > limit) begin
        fail($sformatf("snoop of line %h not answered in %0d cycles", address_of(op.line), limit));
        finish_run();
      end
    end
  endtask

  task automatic snoop_line(bit [27:0] line, bit invalidate, bit expect_hit, bit expect_miss, output agent_op op);
    op = make_snoop(line, invalidate, expect_hit, expect_miss);
    agent(op);
    wait_op(op);
  endtask

  // Raw snoop that bypasses the directory, for the reset window
  function automatic agent_op direct_snoop(bit [27:0] line, bit invalidate);
    agent_op op = make_snoop(line, invalidate, 0, 1);
    line_record record = line_of(line);
    snoop_packet packet = new;
    op.raw = 1;
    packet.opcode = invalidate ? SNOOP_INVALIDATE : SNOOP_SHARED;
    packet.address = address_of(line);
    packet.data = random128();
    packet.op = op;
    packet.issued = cycle;
    op.snooped = 1;
    record.snoops_open++;
    agent_open++;
    snoop_queue.push_back(packet);
    return op;
  endfunction

  function automatic snoop_packet push_config(bit [7:0] offset, bit [127:0] value);
    snoop_packet packet = new;
    bit [31:0] noise = random32();
    packet.opcode = SNOOP_CONFIG;
    packet.address = {noise[31:8], offset};
    packet.data = value;
    snoop_queue.push_back(packet);
    return packet;
  endfunction

  task automatic wait_packet(snoop_packet packet, int limit = 20000);
    int waited = 0;
    while (!packet.done && !packet.dropped) begin
      step();
      if (++waited > limit) begin
        fail($sformatf("configuration write to %h not answered in %0d cycles", packet.address[7:0], limit));
        finish_run();
      end
    end
  endtask

  task automatic config_write(bit [7:0] offset, bit [127:0] value, output bit [3:0] status);
    snoop_packet packet = push_config(offset, value);
    wait_packet(packet);
    status = packet.status;
  endtask

  task automatic configure(bit [7:0] offset, bit [127:0] value);
    bit [3:0] status;
    config_write(offset, value, status);
    if (status != 0) fail($sformatf("configuration write to %h answered with status %b", offset, status));
  endtask

  function automatic bit [127:0] lock_base_value(bit [27:0] line, bit enable);
    return {96'b0, line, 3'b0, enable};
  endfunction

  function automatic bit [127:0] lock_limit_value(bit [27:0] line);
    return {96'b0, line, 4'b0};
  endfunction

  function automatic bit [127:0] preload_value(bit [27:0] first, int count);
    bit [8:0] lines_field = count;
    return {87'b0, lines_field, first, 4'b0};
  endfunction

  function automatic bit [127:0] inject_value(bit data, bit double_bit, int bit_index, int word);
    bit [127:0] value = '0;
    value[0] = 1;
    value[1] = data;
    value[2] = double_bit;
    value[9:4] = bit_index;
    value[13:12] = word;
    return value;
  endfunction

  task automatic lock_range(int range, bit [27:0] first, bit [27:0] last);
    configure(REG_LOCK_LIMIT + 8 * range, lock_limit_value(last));
    configure(REG_LOCK_BASE + 8 * range, lock_base_value(first, 1));
  endtask

  function automatic bit bench_quiet(longint since);
    if (core_queue.size() != 0 || core_current != null || id_busy != 0) return 0;
    if (directory.size() != 0 || responses.size() != 0 || response_current != null || fabric_id_open != 0) return 0;
    if (snoop_queue.size() != 0 || snoop_current != null || snoop_answers.size() != 0) return 0;
    return cycle - last_fabric_request > 40 && cycle - since > 40;
  endfunction

  task automatic wait_quiet(int limit = 40000);
    int waited = 0;
    longint start = cycle;
    while (!bench_quiet(start)) begin
      step();
      if (++waited > limit) begin
        fail($sformatf("bench did not go quiet in %0d cycles (%0d core, %0d directory, %0d snoops)", limit,
                       $countones(id_busy), directory.size(), snoop_answers.size()));
        finish_run();
      end
    end
  endtask

  function automatic int pulses_between(longint pulses[$], longint first, longint last);
    int count = 0;
    foreach (pulses[i]) if (pulses[i] >= first && pulses[i] <= last) count++;
    return count;
  endfunction

  function automatic int evictions(bit [27:0] line);
    line_record record = line_of(line);
    return record.requests[REQ_WRITE_BACK] + record.requests[REQ_CLEAN_EVICT];
  endfunction

  function automatic int fetches(bit [27:0] line);
    line_record record = line_of(line);
    return record.requests[REQ_SHARED_READ] + record.requests[REQ_UNIQUE_READ] + record.requests[REQ_UPGRADE];
  endfunction

  // Reads three other lines of the set twice, which evicts any unlocked line of it
  task automatic press_set(int set, int first_tag);
    for (int round = 0; round < 2; round++)
      for (int t = 0; t < 3; t++) read_line(line_at(first_tag + t, set));
  endtask

  // Two lines of a set, then three more twice: both first lines must have been evicted
  task automatic check_evictable(int set, int first_tag);
    int previous[2];
    for (int i = 0; i < 2; i++) begin
      read_line(line_at(first_tag + i, set));
      previous[i] = evictions(line_at(first_tag + i, set));
    end
    press_set(set, first_tag + 2);
    for (int i = 0; i < 2; i++)
      if (evictions(line_at(first_tag + i, set)) == previous[i])
        fail($sformatf("unlocked line %h of set %0d never evicted", address_of(line_at(first_tag + i, set)), set));
  endtask

  task automatic wait_fetches(bit [27:0] line, int count, int limit = 2000);
    int waited = 0;
    while (fetches(line) < count) begin
      step();
      if (++waited > limit) begin
        fail($sformatf("no fabric request for line %h in %0d cycles", address_of(line), limit));
        finish_run();
      end
    end
  endtask

  task automatic wait_response_taken(bit [27:0] line, int limit = 2000);
    int waited = 0;
    while (fabric_id_open[line_of(line).last_id]) begin
      step();
      if (++waited > limit) begin
        fail($sformatf("fabric response for line %h not taken in %0d cycles", address_of(line), limit));
        finish_run();
      end
    end
  endtask

  task automatic wait_answered(bit [27:0] line, int limit = 2000);
    int waited = 0;
    while (line_of(line).waiting.size() != 0) begin
      step();
      if (++waited > limit) begin
        fail($sformatf("request to line %h not answered in %0d cycles", address_of(line), limit));
        finish_run();
      end
    end
  endtask

  // Read misses with their responses held, sent one after the other so that they take buffer entries in order
  task automatic hold_misses(bit [27:0] targets[$]);
    int count;
    foreach (targets[i]) begin
      count = fetches(targets[i]);
      hold_line(targets[i]);
      send(make_read(targets[i]));
      wait_fetches(targets[i], count + 1);
    end
  endtask

  // Five read hits with core_rsp_ready low leave the response queue without room, so a refill that answers a core
  // request stays in the buffer until the queue drains
  task automatic fill_response_queue(bit [27:0] hit_line);
    channel_closed[PACE_CORE_RESPONSE] = 1;
    for (int i = 0; i < 5; i++) send(make_read(hit_line));
    step(40);
  endtask

  // Random traffic
  function automatic bit [15:0] random_strobe();
    bit [31:0] draw = random32();
    bit [15:0] strobe = '0;
    int kind = random_range(0, 99);
    if (kind < 100 - partial_percent) begin
      if (draw[4]) return 16'hFFFF;
      for (int w = 0; w < 4; w++) if (draw[w]) strobe[4*w +: 4] = 4'hF;
      if (strobe == 0) strobe = 16'h00F0;
      return strobe;
    end
    if (draw[20]) return 16'h0001 << draw[11:8];
    strobe = draw[31:16];
    if (strobe == 0) strobe = 16'h0100;
    return strobe;
  endfunction

  function automatic core_request random_request();
    bit [27:0] line;
    if (read_only_pool.size() > 0 && chance(12)) begin
      line = read_only_pool[random_range(0, read_only_pool.size() - 1)];
      return make_read(line);
    end
    line = pool[random_range(0, pool.size() - 1)];
    if (chance(store_percent)) return make_store(line, random_strobe());
    return make_read(line);
  endfunction

  function automatic void random_side_packet();
    bit [31:0] draw = random32();
    snoop_packet packet;
    case (draw[2:0])
      0, 1: void'(push_config(8'h30 + {draw[7:4], 2'b00}, random128()));
      2: void'(push_config(REG_SCRUB_INTERVAL, {104'b0, 24'(random_range(0, 3) * 37)}));
      default: begin
        packet = new;
        packet.opcode = 3 + (draw[10:8] % 5);
        packet.address = address_of(pool[random_range(0, pool.size() - 1)]);
        packet.data = random128();
        snoop_queue.push_back(packet);
      end
    endcase
  endfunction

  task automatic random_traffic(int cycles, int core_percent, int agent_percent, int agent_limit, int side_permille);
    agent_op op;
    bit [27:0] line;
    for (int c = 0; c < cycles; c++) begin
      step();
      if (core_queue.size() < 3 && chance(core_percent)) send(random_request());
      if (agent_open < agent_limit && chance(agent_percent)) begin
        if (read_only_pool.size() > 0 && chance(15)) line = read_only_pool[random_range(0, read_only_pool.size() - 1)];
        else line = pool[random_range(0, pool.size() - 1)];
        op = make_op(line, chance(55));
        op.force_snoop = chance(15);
        agent(op);
      end
      if (side_permille > 0 && random_range(0, 999) < side_permille && snoop_queue.size() < 4) random_side_packet();
    end
  endtask

  // Invalidates every line the cache may hold, so every answered store must reach memory
  task automatic flush_and_check();
    agent_op op;
    pace_open();
    wait_quiet();
    foreach (lines[key]) begin
      if (lines[key].holder != HOLD_NONE || chance(10)) begin
        op = make_snoop(key, 1, 0, 0);
        op.raw = 1;
        agent(op);
      end
    end
    wait_quiet();
    foreach (lines[key])
      if (!lines[key].poisoned && lines[key].placed != lines[key].stores.size())
        fail($sformatf("%0d answered stores to line %h never reached the fabric",
                       lines[key].stores.size() - lines[key].placed, address_of(key)));
  endtask

  // Tests
  task automatic test_workload();
    bit [27:0] filled[$];
    bit [27:0] fresh[$];
    core_request request;
    agent_op op;
    int latency;
    int worst_read = 0;
    int worst_snoop = 0;
    int count;
    longint first;
    longint last;
    bit [15:0] strobe;
    bit [31:0] draw;
    start_bench();

    // fill
    for (int set = 0; set < 32; set++)
      for (int tag = 1; tag <= 2; tag++) begin
        filled.push_back(line_at(tag, set));
        send(make_read(line_at(tag, set)));
      end
    wait_quiet();

    // latency to an idle block
    for (int i = 0; i < 4; i++) begin
      step(20);
      request = make_read(filled[i * 7]);
      send(request);
      wait_request(request);
      latency = request.first_valid - request.accepted;
      if (latency > worst_read) worst_read = latency;
    end
    step(20);
    snoop_line(line_at(7, 200), 0, 0, 1, op);
    worst_snoop = op.first_valid - op.accepted;
    step(20);
    snoop_line(filled[5], 0, 1, 0, op);
    latency = op.first_valid - op.accepted;
    if (latency > worst_snoop) worst_snoop = latency;
    store_line(filled[6], 16'hFFFF);
    step(20);
    snoop_line(filled[6], 0, 1, 0, op);
    latency = op.first_valid - op.accepted;
    if (latency > worst_snoop) worst_snoop = latency;
    $display("FIGURE read_hit_latency_cycles %0d", worst_read);
    $display("FIGURE snoop_latency_cycles %0d", worst_snoop);
    if (worst_read > 7) fail($sformatf("read hit to an idle block took %0d cycles", worst_read));
    if (worst_snoop > 5) fail($sformatf("snoop to an idle block answered after %0d cycles", worst_snoop));

    // back-to-back read hits
    step(10);
    response_cycles.delete();
    record_responses = 1;
    for (int i = 0; i < 1100; i++) send(make_read(filled[i % filled.size()]));
    wait_quiet();
    record_responses = 0;
    first = response_cycles[16];
    count = pulses_between(response_cycles, first, first + 1023);
    $display("FIGURE hits_per_cycle %0d.%03d", count / 1024, (count % 1024) * 1000 / 1024);
    if (count < 1024) fail($sformatf("only %0d read hits completed in 1,024 cycles", count));

    // read hits mixed with whole-word store hits to M lines
    foreach (filled[i]) send(make_store(filled[i], 16'hFFFF));
    wait_quiet();
    response_cycles.delete();
    record_responses = 1;
    for (int i = 0; i < 1100; i++) begin
      if (i % 2 == 0) begin
        send(make_read(filled[i % filled.size()]));
      end else begin
        draw = random32();
        strobe = '0;
        for (int w = 0; w < 4; w++) if (draw[w]) strobe[4*w +: 4] = 4'hF;
        if (strobe == 0) strobe = 16'hF000;
        send(make_store(filled[(i * 5) % filled.size()], strobe));
      end
    end
    wait_quiet();
    record_responses = 0;
    first = response_cycles[16];
    count = pulses_between(response_cycles, first, first + 1023);
    $display("FIGURE store_mix_per_cycle %0d.%03d", count / 1024, (count % 1024) * 1000 / 1024);
    if (count < 1024) fail($sformatf("only %0d read and whole-word store hits completed in 1,024 cycles", count));

    // first stores to E lines and partial stores
    for (int set = 32; set < 96; set++)
      for (int tag = 3; tag <= 4; tag++) begin
        fresh.push_back(line_at(tag, set));
        send(make_read(line_at(tag, set)));
      end
    wait_quiet();
    response_cycles.delete();
    record_responses = 1;
    foreach (fresh[i]) begin
      send(make_store(fresh[i], 16'h0F0F));
      send(make_store(filled[(i * 3) % filled.size()], 16'h0001 << (i % 16)));
    end
    wait_quiet();
    record_responses = 0;
    first = response_cycles[0];
    last = response_cycles[response_cycles.size() - 1];
    count = response_cycles.size();
    $display("FIGURE first_and_partial_store_per_cycle 0.%03d", count * 1000 / (last - first + 1));
    if (count * 100 < (last - first + 1) * 40)
      fail($sformatf("first stores to E lines and partial stores ran at %0d in %0d cycles", count, last - first + 1));

    // sustained mixed traffic for activity
    pool.delete();
    read_only_pool.delete();
    for (int i = 0; i < 24; i++) pool.push_back(filled[i]);
    for (int i = 0; i < 8; i++) pool.push_back(line_at(5 + i % 3, 8 + i));
    for (int i = 0; i < 4; i++) read_only_pool.push_back(line_at(9, 120 + i));
    lock_range(0, line_at(9, 120), line_at(9, 123));
    configure(REG_SCRUB_INTERVAL, 64);
    configure(REG_PRELOAD, preload_value(line_at(10, 130), 8));
    wait_quiet();
    for (int i = 0; i < 8; i++) mark_locked(line_at(10, 130 + i));
    store_percent = 35;
    partial_percent = 20;
    exclusive_percent = 70;
    modified_percent = 30;
    pace(PACE_CORE_RESPONSE, 5, 0, 1);
    pace(PACE_SNOOP_RESPONSE, 10, 0, 1);
    response_delay_min = 2;
    response_delay_max = 10;
    random_traffic(3000, 85, 6, 2, 4);
    flush_and_check();
  endtask

  task automatic test_reset();
    core_request request;
    core_request held_read;
    agent_op held_snoop;
    snoop_packet packet;
    snoop_packet walk_packets[$];
    bit [27:0] stale[$];
    bit [27:0] victim;
    int fetched;
    int previous;

    // from reset, with every input channel offered during reset
    pace_open();
    exclusive_percent = 100;
    modified_percent = 0;
    reset_noise = 1;
    assert_reset(0.3);
    held_read = make_read(line_at(3, 10));
    send(held_read);
    held_snoop = direct_snoop(line_at(3, 11), 0);
    packet = push_config(REG_LOCK_LIMIT, lock_limit_value(line_at(3, 10)));
    packet = push_config(REG_LOCK_BASE, lock_base_value(line_at(3, 10), 1));
    packet = push_config(REG_PRELOAD, preload_value(line_at(4, 20), 4));
    for (int d = 0; d < 4; d++) walk_packets.push_back(push_config(REG_PRELOAD, preload_value(line_at(5 + d, 30), 1)));
    step(6);
    rst_n = 1;
    wait_walk();
    reset_noise = 0;
    for (int d = 0; d < 4; d++)
      if (walk_packets[d].status != (d == 3 ? 4'b1000 : 4'b0000))
        fail($sformatf("descriptor %0d written during the walk answered %b", d + 2, walk_packets[d].status));
    check_offers(held_read, held_snoop, "reset from power-up");
    wait_quiet();
    note($sformatf("reset: fab_snp_ready %0d edges after rst_n rose, core_req_ready %0d edges after", first_snoop_ready,
                   first_core_ready));
    for (int i = 0; i < 4; i++) begin
      if (fetches(line_at(4, 20 + i)) != 1) fail("descriptor written during the walk was not preloaded");
      mark_locked(line_at(4, 20 + i));
    end
    for (int d = 0; d < 4; d++)
      if (fetches(line_at(5 + d, 30)) != (d == 3 ? 0 : 1)) fail("queue of four during the walk not kept");
    if (line_of(line_at(3, 10)).lock != LOCK_YES) fail("lock range written during the walk was not applied");

    // traffic, then a reset in the middle of it
    pool.delete();
    for (int i = 0; i < 5; i++) pool.push_back(line_at(3 + i, 10));
    for (int i = 0; i < 5; i++) pool.push_back(line_at(3 + i, 21));
    for (int i = 0; i < 6; i++) pool.push_back(line_at(20, 40 + i));
    read_only_pool.delete();
    store_percent = 45;
    partial_percent = 30;
    exclusive_percent = 70;
    modified_percent = 40;
    response_delay_max = 12;
    response_long_percent = 5;
    response_long_max = 80;
    pace(PACE_CORE_RESPONSE, 20, 3, 30);
    pace(PACE_SNOOP_RESPONSE, 20, 3, 30);
    pace(PACE_FABRIC_REQUEST, 20, 0, 1);
    random_traffic(1500, 80, 10, 2, 3);

    // stall the preload engine on held refills and fill its queue, so the reset must empty it
    for (int i = 0; i < 16; i++) hold_line(line_at(30, 50 + i));
    packet = push_config(REG_PRELOAD, preload_value(line_at(30, 50), 16));
    for (int d = 0; d < 4; d++) packet = push_config(REG_PRELOAD, preload_value(line_at(31 + d, 60), 2));
    random_traffic(300, 80, 10, 2, 0);
    for (int d = 0; d < 4; d++) begin
      stale.push_back(line_at(31 + d, 60));
      stale.push_back(line_at(31 + d, 61));
    end
    fetched = 0;
    foreach (stale[i]) fetched += fetches(stale[i]);

    reset_with_offers(3, 0.37, make_read(line_at(3, 10)), line_at(3, 21), 1, "reset in mid-traffic");
    wait_quiet();

    // lock ranges were cleared: the line that was locked is now an ordinary victim
    victim = line_at(3, 10);
    read_line(line_at(40, 10));
    previous = evictions(victim);
    read_line(line_at(41, 10));
    read_line(line_at(42, 10));
    read_line(line_at(43, 10));
    if (evictions(victim) == previous) fail("line in a lock range of before the reset was not evicted after it");
    step(400);
    foreach (stale[i]) fetched -= fetches(stale[i]);
    if (fetched != 0) fail("preload descriptor queued before a reset ran after it");

    // second reset under heavy traffic, with a short pulse
    pace(PACE_CORE_RESPONSE, 40, 10, 60);
    pace(PACE_SNOOP_RESPONSE, 40, 10, 60);
    pace(PACE_FABRIC_REQUEST, 30, 5, 40);
    random_traffic(900, 90, 20, 3, 5);
    reset_with_offers(1, 0.61, make_read(line_at(5, 21)), line_at(5, 21), 0, "reset pulse shorter than a period");

    // third reset in the middle of misses, asserted just after a rising edge
    random_traffic(700, 90, 20, 3, 5);
    reset_with_offers(4, 0.89, make_store(line_at(6, 10), 16'h00FF), line_at(6, 10), 1, "reset in the middle of misses");
    random_traffic(1500, 80, 10, 2, 3);
    flush_and_check();
  endtask

  // Reset pulse with a request and a snoop offered from the release on
  task automatic reset_with_offers(int cycles, real phase, core_request request, bit [27:0] target, bit invalidate,
                                   string name);
    agent_op snoop;
    assert_reset(phase);
    send(request);
    snoop = direct_snoop(target, invalidate);
    offer_now();
    step(cycles);
    rst_n = 1;
    wait_walk();
    check_offers(request, snoop, name);
  endtask

  function automatic longint since_release_to_cycle(int edges);
    return cycle - since_release + edges;
  endfunction

  task automatic test_random();
    start_bench();
    pool.delete();
    read_only_pool.delete();
    for (int set = 0; set < 3; set++)
      for (int tag = 1; tag <= 5; tag++) pool.push_back(line_at(tag, 3 + 4 * set));
    for (int i = 0; i < 12; i++) pool.push_back(line_at(9, 40 + i));
    for (int i = 0; i < 4; i++) read_only_pool.push_back(line_at(12, 3 + 4 * i));
    for (int i = 0; i < 4; i++) lock_range(i, line_at(12, 3 + 4 * i), line_at(12, 3 + 4 * i));
    configure(REG_SCRUB_INTERVAL, 40);
    store_percent = 45;
    partial_percent = 35;
    exclusive_percent = 70;
    modified_percent = 50;
    response_delay_min = 1;
    response_delay_max = 20;
    response_long_percent = 3;
    response_long_max = 150;
    if (seed % 2 == 1) begin
      pace_all(20, 4, 40);
    end else begin
      pace_all(45, 12, 150);
      pace(PACE_CORE_REQUEST, 30, 5, 40);
    end
    random_traffic(14000, 75, 12, 3, 6);
    flush_and_check();
  endtask

  task automatic test_lock_preload();
    bit [27:0] base = line_at(5, 20);
    bit [27:0] line;
    core_request request;
    core_request stream[$];
    int previous;
    int wrote;
    longint start;
    bit [3:0] status;
    bit refuse[8] = '{1, 0, 1, 0, 0, 1, 0, 1};
    int release_order[8] = '{5, 2, 7, 0, 3, 6, 1, 4};
    core_request scrambled[8];
    start_bench();

    // with no lock anywhere, every line of a set can be evicted
    check_evictable(19, 40);

    // lock ranges hold their lines against any amount of misses
    lock_range(0, base, base + 3);
    for (int i = 0; i < 4; i++) read_line(base + i);
    for (int i = 0; i < 4; i++) if (line_of(base + i).lock != LOCK_YES) fail("line in a lock range not locked");
    for (int i = 0; i < 4; i++) begin
      press_set(20 + i, 30);
      store_line(line_at(30, 20 + i), 16'hFFFF);
      store_line(line_at(31, 20 + i), 16'h00F3);
      press_set(20 + i, 32);
    end
    for (int i = 0; i < 4; i++) read_line(base + i);
    check_evictable(24, 44);

    // a second range line in a set whose other way is locked comes in unlocked
    lock_range(1, line_at(6, 20), line_at(6, 20));
    read_line(line_at(6, 20));
    previous = evictions(line_at(6, 20));
    press_set(20, 30);
    if (evictions(line_at(6, 20)) == previous) fail("range line beside a locked way was installed locked");

    // preload into a set with a dirty victim
    store_line(line_at(7, 40), 16'hFFFF);
    store_line(line_at(8, 40), 16'h0FF0);
    previous = line_of(line_at(7, 40)).requests[REQ_WRITE_BACK] + line_of(line_at(8, 40)).requests[REQ_WRITE_BACK];
    configure(REG_PRELOAD, preload_value(line_at(9, 40), 1));
    wait_quiet();
    if (fetches(line_at(9, 40)) != 1) fail("preload line not fetched once");
    if (line_of(line_at(7, 40)).requests[REQ_WRITE_BACK] + line_of(line_at(8, 40)).requests[REQ_WRITE_BACK] != previous + 1)
      fail("preload into a full set of dirty lines did not write one back");
    mark_locked(line_at(9, 40));
    press_set(40, 30);
    read_line(line_at(9, 40));

    // preload into a set whose other way is locked comes in unlocked
    configure(REG_PRELOAD, preload_value(line_at(9, 21), 1));
    wait_quiet();
    previous = evictions(line_at(9, 21));
    press_set(21, 33);
    if (evictions(line_at(9, 21)) == previous) fail("preload line beside a locked way was installed locked");

    // preload of a present dirty line locks it in place
    read_line(line_at(10, 41));
    store_line(line_at(10, 41), 16'hF00F);
    previous = fetches(line_at(10, 41));
    configure(REG_PRELOAD, preload_value(line_at(10, 41), 1));
    wait_quiet();
    if (fetches(line_at(10, 41)) != previous) fail("preload of a present line sent a fabric request");
    mark_locked(line_at(10, 41));
    press_set(41, 30);
    read_line(line_at(10, 41));

    // preload beside a continuous stream of core hits
    for (int i = 0; i < 800; i++) begin
      request = make_read(base + i % 4);
      stream.push_back(request);
      send(request);
    end
    configure(REG_PRELOAD, preload_value(line_at(11, 50), 16));
    start = cycle;
    while (cycle - start < 16 * 16 + 200) begin
      step();
      wrote = 0;
      for (int i = 0; i < 16; i++) wrote += (fetches(line_at(11, 50 + i)) != 0);
      if (wrote == 16) break;
    end
    if (wrote != 16) fail($sformatf("preload fetched only %0d of 16 lines beside a stream of hits", wrote));
    wait_quiet();
    for (int i = 0; i < 16; i++) mark_locked(line_at(11, 50 + i));

    // preload and a core store to one line, at several offsets
    for (int offset = 0; offset < 5; offset++) begin
      line = line_at(12, 70 + offset);
      void'(push_config(REG_PRELOAD, preload_value(line, 1)));
      step(offset);
      send(make_store(line, 16'h0030));
      wait_quiet();
      mark_locked(line);
      press_set(70 + offset, 30);
      read_line(line);
    end

    // writes that do nothing
    config_write(8'h30, random128(), status);
    if (status != 0) fail("write to an unlisted offset not answered with status 0");
    config_write(8'hFC, random128(), status);
    if (status != 0) fail("write to an unlisted offset not answered with status 0");
    config_write(REG_PRELOAD, preload_value(line_at(13, 80), 0), status);
    wait_quiet();
    if (status != 0 || fetches(line_at(13, 80)) != 0) fail("preload descriptor of 0 lines did something");

    // preload descriptors at unlisted offsets one bit away from PRELOAD
    for (int k = 0; k < 8; k++) begin
      bit [7:0] offset = REG_PRELOAD ^ (8'h01 << k);
      if (offset < 8'h30 && offset[1:0] == 0) continue;
      line = line_at(13, 81 + k);
      config_write(offset, preload_value(line, 1), status);
      wait_quiet();
      if (status != 0 || fetches(line) != 0)
        fail($sformatf("preload descriptor written to unlisted offset %h did something", offset));
    end

    // unlock: the next scrub pass clears every lock bit
    for (int n = 0; n < 4; n++) configure(REG_LOCK_BASE + 8 * n, lock_base_value(0, 0));
    configure(REG_UNLOCK, random128());
    step(2500);
    forget_locks();
    for (int i = 0; i < 4; i++) begin
      previous = evictions(base + i);
      press_set(20 + i, 34);
      if (evictions(base + i) == previous) fail($sformatf("line %h still locked after the unlock pass", address_of(base + i)));
    end
    previous = evictions(line_at(10, 41));
    press_set(41, 34);
    if (evictions(line_at(10, 41)) == previous) fail("preloaded line still locked after the unlock pass");
    check_evictable(41, 48);

    // eight misses at once, in a lock range or not and refused or not, answered in a scrambled order: every line keeps
    // its own lock and every request its own error
    lock_range(1, line_at(89, 141), line_at(89, 144));
    for (int i = 0; i < 8; i++) begin
      line = line_at(89, 140 + i);
      hold_line(line);
      line_of(line).fail_next = refuse[i];
      scrambled[i] = (i == 3 || i == 7) ? make_store(line, 16'h0FF0) : make_read(line);
      scrambled[i].expect_error = refuse[i];
      scrambled[i].skip_check = refuse[i] && !scrambled[i].write;
      scrambled[i].refused = refuse[i] && scrambled[i].write;
      send(scrambled[i]);
    end
    for (int i = 0; i < 8; i++) wait_fetches(line_at(89, 140 + i), 1);
    for (int i = 0; i < 8; i++) begin
      release_line(line_at(89, 140 + release_order[i]));
      step(random_range(0, 3));
    end
    wait_quiet();
    for (int i = 0; i < 8; i++) begin
      line = line_at(89, 140 + i);
      previous = evictions(line);
      press_set(140 + i, 95);
      if (refuse[i]) begin
        if (evictions(line) != previous) fail($sformatf("refused line %h was evicted", address_of(line)));
        read_line(line);
        if (fetches(line) != 2) fail($sformatf("refused line %h was installed", address_of(line)));
      end else if (i >= 1 && i <= 4) begin
        if (evictions(line) != previous) fail($sformatf("lock-range line %h was not locked", address_of(line)));
      end else if (evictions(line) == previous) begin
        fail($sformatf("line %h outside the lock ranges was never evicted", address_of(line)));
      end
    end

    // a refill that waits in the buffer behind a full response queue is invalidated there by a snoop; a lock-range
    // miss to its set must still be installed locked, whichever entry the invalidated refill holds
    lock_range(0, line_at(86, 100), line_at(86, 106));
    read_line(line_at(88, 150));
    for (int entry = 0; entry < MEB_DEPTH - 1; entry++) begin
      bit [27:0] held[$];
      bit [27:0] refilled = line_at(85, 100 + entry);
      bit [27:0] ranged = line_at(86, 100 + entry);
      agent_op op;
      for (int i = 0; i < entry; i++) held.push_back(line_at(87, 110 + entry * (entry - 1) / 2 + i));
      hold_misses(held);
      hold_line(refilled);
      send(make_read(refilled));
      wait_fetches(refilled, 1);
      fill_response_queue(line_at(88, 150));
      release_line(refilled);
      wait_response_taken(refilled);
      step(3);
      snoop_line(refilled, 1, 1, 0, op);
      send(make_read(ranged));
      wait_fetches(ranged, 1);
      channel_closed[PACE_CORE_RESPONSE] = 0;
      release_lines(held);
      wait_quiet();
      press_set(100 + entry, 92);
      read_line(ranged);
      if (evictions(ranged) != 0 || fetches(ranged) != 1)
        fail($sformatf("lock-range line %h beside a refill invalidated in the buffer was not locked", address_of(ranged)));
    end
    flush_and_check();
  endtask

  task automatic test_queue_full();
    bit [27:0] stuck = line_at(20, 80);
    bit [27:0] rejected_line;
    bit [27:0] accepted_lines[$];
    bit [27:0] refused_lines[$];
    snoop_packet packet;
    agent_op behind;
    bit [3:0] status;
    int accepted = 1;
    int waited;
    int outstanding;
    int released;
    int ninth;
    longint freed;
    start_bench();

    // eight misses into invalid ways are outstanding at once with their responses held, and a ninth waits for one
    for (int i = 0; i < 9; i++) begin
      hold_line(line_at(90, 200 + i));
      send(make_read(line_at(90, 200 + i)));
    end
    step(200);
    outstanding = 0;
    released = -1;
    ninth = -1;
    for (int i = 0; i < 9; i++) begin
      outstanding += fetches(line_at(90, 200 + i));
      if (released < 0 && fetches(line_at(90, 200 + i)) != 0) released = i;
      if (fetches(line_at(90, 200 + i)) == 0) ninth = i;
    end
    if (outstanding != MEB_DEPTH)
      fail($sformatf("%0d fabric requests went out for nine misses into invalid ways, expected %0d", outstanding,
                     MEB_DEPTH));
    if (released < 0 || ninth < 0) finish_run();
    release_line(line_at(90, 200 + released));
    for (waited = 0; waited < 200 && fabric_id_open[line_of(line_at(90, 200 + released)).last_id]; waited++) step();
    freed = cycle;
    for (waited = 0; waited < 200 && fetches(line_at(90, 200 + ninth)) == 0; waited++) step();
    if (fetches(line_at(90, 200 + ninth)) == 0) fail("ninth miss never went out after a response freed an entry");
    else if (line_of(line_at(90, 200 + ninth)).last_request <= freed) fail("ninth miss went out before a response");
    for (int i = 0; i < 9; i++) release_line(line_at(90, 200 + i));
    wait_quiet();

    read_line(line_at(21, 90));
    store_line(line_at(21, 90), 16'hFFFF);

    // the fabric holds every refill of the first descriptor, so the buffer fills and the engine stalls
    for (int i = 0; i < 16; i++) hold_line(stuck + i);
    configure(REG_PRELOAD, preload_value(stuck, 16));
    step(30);
    status = 0;
    for (int d = 0; d < 6 && status == 0; d++) begin
      config_write(REG_PRELOAD, preload_value(line_at(22 + d, 100), 2), status);
      if (status == 0) accepted++;
      else rejected_line = line_at(22 + d, 100);
    end
    note($sformatf("queue full: %0d descriptors taken before status queue full", accepted));
    if (status != 4'b1000) fail("descriptor queue never answered queue full");
    if (accepted != 4) fail($sformatf("descriptor queue took %0d descriptors, expected a queue of four", accepted));

    // a snoop behind a refused descriptor is answered while the engine still waits
    for (int repeat_index = 0; repeat_index < 3; repeat_index++) begin
      packet = push_config(REG_PRELOAD, preload_value(rejected_line, 2));
      behind = make_snoop(line_at(21, 90), repeat_index == 2, 1, 0);
      agent(behind);
      waited = 0;
      while (!behind.done && waited < 200) begin
        step();
        waited++;
      end
      if (!behind.done) begin
        fail("snoop behind a refused descriptor was not answered while the preload waited");
        finish_run();
      end
      if (packet.status != 4'b1000) fail("descriptor sent to a full queue was not refused");
    end
    step(100);
    if (fetches(rejected_line) != 0 || fetches(rejected_line + 1) != 0) fail("refused descriptor had an effect");

    // release the engine, then repeat the refused descriptor
    for (int i = 0; i < 16; i++) release_line(stuck + i);
    wait_quiet();
    for (int i = 0; i < 16; i++) if (fetches(stuck + i) != 1) fail("first descriptor not completed");
    for (int d = 0; d < accepted - 1; d++)
      for (int i = 0; i < 2; i++) if (fetches(line_at(22 + d, 100) + i) != 1) fail("queued descriptor not completed");
    configure(REG_PRELOAD, preload_value(rejected_line, 2));
    wait_quiet();
    if (fetches(rejected_line) != 1 || fetches(rejected_line + 1) != 1) fail("repeated descriptor not completed");

    // short descriptors back to back, so that pushes meet the engine's pops
    accepted_lines.delete();
    refused_lines.delete();
    for (int d = 0; d < 60; d++) begin
      config_write(REG_PRELOAD, preload_value(line_at(60 + d, 0), 1 + d % 8), status);
      for (int i = 0; i < 1 + d % 8; i++) begin
        if (status == 0) accepted_lines.push_back(line_at(60 + d, i));
        else refused_lines.push_back(line_at(60 + d, i));
      end
    end
    wait_quiet();
    foreach (accepted_lines[i]) if (fetches(accepted_lines[i]) != 1) fail("line of an accepted descriptor not fetched once");
    foreach (refused_lines[i]) if (fetches(refused_lines[i]) != 0) fail("line of a refused descriptor fetched");
    note($sformatf("queue full: %0d lines of 270 taken from 60 short descriptors", accepted_lines.size()));

    // the queue still holds four after all that
    for (int i = 0; i < 16; i++) hold_line(line_at(36, 160 + i));
    configure(REG_PRELOAD, preload_value(line_at(36, 160), 16));
    step(30);
    accepted = 1;
    status = 0;
    for (int d = 0; d < 6 && status == 0; d++) begin
      config_write(REG_PRELOAD, preload_value(line_at(37 + d, 180), 1), status);
      if (status == 0) accepted++;
    end
    if (accepted != 4) fail($sformatf("descriptor queue took %0d descriptors after the stream", accepted));
    for (int i = 0; i < 16; i++) release_line(line_at(36, 160 + i));
    wait_quiet();

    // queue full under random traffic
    pool.delete();
    read_only_pool.delete();
    for (int i = 0; i < 8; i++) pool.push_back(line_at(40 + i % 2, 110 + i / 2));
    store_percent = 40;
    partial_percent = 25;
    pace_all(15, 3, 30);
    response_delay_max = 30;
    for (int round = 0; round < 6; round++) begin
      for (int d = 0; d < 6; d++) void'(push_config(REG_PRELOAD, preload_value(line_at(50 + round, 16 * d), 8)));
      random_traffic(400, 70, 10, 2, 4);
    end
    flush_and_check();
  endtask

  task automatic test_errors();
    bit [27:0] line;
    core_request request;
    core_request second;
    agent_op op;
    int word;
    int bit_index;
    int tag_bits[9] = '{0, 11, 19, 20, 21, 22, 23, 26, 28};
    bit [127:0] expected;
    bit [127:0] mask;
    // buffer entries of the miss, its victim and the refused refill
    int trials[8][3] = '{'{0, 2, 3}, '{1, 2, 3}, '{0, 3, 2}, '{0, 2, 1}, '{0, 4, 5}, '{0, 5, 4}, '{0, 6, 7}, '{0, 7, 6}};
    start_bench();
    errors_expected = 1;

    // single-bit data errors seen by core reads, in data bits and check bits
    for (int trial = 0; trial < 12; trial++) begin
      line = line_at(60, trial);
      word = trial % 4;
      bit_index = trial < 8 ? (trial * 9) % 32 : 32 + (trial - 8) * 2;
      read_line(line);
      configure(REG_ERR_INJECT, inject_value(1, 0, bit_index, word));
      store_line(line, 16'hFFFF);
      for (int again = 0; again < 2; again++) begin
        request = make_read(line);
        send(request);
        wait_request(request);
        if (pulses_between(corrected_pulses, request.accepted, request.answered) == 0)
          fail($sformatf("no err_corrected for data word %0d bit %0d before the read's response", word, bit_index));
        if (pulses_between(uncorrected_pulses, request.accepted, request.answered) != 0)
          fail("err_uncorrected for a single-bit data error");
      end
      store_line(line, 16'hFFFF);
      request = make_read(line);
      send(request);
      wait_request(request);
      if (pulses_between(corrected_pulses, request.accepted, request.answered + 2) != 0)
        fail("err_corrected after a whole-line store rewrote the word");
    end

    // single-bit error under a partial store
    line = line_at(61, 0);
    read_line(line);
    configure(REG_ERR_INJECT, inject_value(1, 0, 5, 2));
    store_line(line, 16'hFFFF);
    request = make_store(line, 16'h0200);
    send(request);
    wait_request(request);
    if (pulses_between(corrected_pulses, request.accepted, request.answered) == 0)
      fail("no err_corrected before the response of a partial store over a single-bit error");
    request = make_read(line);
    send(request);
    wait_request(request);
    if (pulses_between(corrected_pulses, request.accepted, request.answered + 2) != 0)
      fail("partial store did not rewrite the corrected word");

    // the injection waits for a write of its word
    line = line_at(61, 1);
    read_line(line);
    store_line(line, 16'hFFFF);
    configure(REG_ERR_INJECT, inject_value(1, 0, 3, 2));
    store_line(line, 16'h000F);
    request = make_read(line);
    send(request);
    wait_request(request);
    if (pulses_between(corrected_pulses, request.accepted, request.answered) != 0)
      fail("data error injected into a write that did not write its word");
    store_line(line, 16'h0F00);
    request = make_read(line);
    send(request);
    wait_request(request);
    if (pulses_between(corrected_pulses, request.accepted, request.answered) == 0)
      fail("data error not injected into the write of its word");

    // double-bit data errors: reads, snoop data and partial stores
    for (int trial = 0; trial < 6; trial++) begin
      line = line_at(62, trial);
      word = trial % 4;
      bit_index = trial == 3 ? 31 : trial == 4 ? 37 : trial == 5 ? 34 : trial * 7;
      read_line(line);
      configure(REG_ERR_INJECT, inject_value(1, 1, bit_index, word));
      store_line(line, 16'hFFFF);
      expected = newest(line_of(line));
      expected = merge(expected, line_of(line).stores[line_of(line).stores.size() - 1].strobe,
                       line_of(line).stores[line_of(line).stores.size() - 1].data);
      mask = ~word_mask(4'b0001 << word);
      line_of(line).poisoned = 1;
      for (int again = 0; again < 2; again++) begin
        request = make_read(line);
        request.expect_error = 1;
        send(request);
        wait_request(request);
        if (pulses_between(uncorrected_pulses, request.accepted, request.answered) == 0)
          fail("no err_uncorrected before a read of a double-bit error");
        if (((request.data ^ expected) & mask) != 0) fail("words beside an uncorrectable word returned wrong");
      end
      if (fetches(line) != 1) fail("line with an uncorrectable data word was dropped");
      op = make_snoop(line, trial % 2, 1, 0);
      op.allow_bad = 1;
      agent(op);
      wait_op(op);
      if (op.status[1:0] != 2'b11 || !op.data_status[2]) fail("snoop of an uncorrectable M line did not flag its data beat");
      if (pulses_between(uncorrected_pulses, op.accepted, op.answered) == 0)
        fail($sformatf("no err_uncorrected before the data beat of a snoop of data word %0d bit %0d", word, bit_index));
      if (((op.data ^ expected) & mask) != 0) fail("snoop data beside an uncorrectable word wrong");
    end
    line = line_at(62, 8);
    read_line(line);
    configure(REG_ERR_INJECT, inject_value(1, 1, 12, 1));
    store_line(line, 16'hFFFF);
    line_of(line).poisoned = 1;
    request = make_store(line, 16'h0020);
    request.expect_error = 1;
    send(request);
    wait_request(request);
    if (pulses_between(uncorrected_pulses, request.accepted, request.answered) == 0)
      fail("no err_uncorrected before a partial store over a double-bit error");

    // single-bit tag errors in both ways, repaired by the next write of the tag
    for (int i = 0; i < 18; i++) begin
      line = line_at(63 + i / 9, 200 + i % 9);
      configure(REG_ERR_INJECT, inject_value(0, 0, tag_bits[i % 9], 0));
      read_line(line);
      request = make_read(line);
      send(request);
      wait_request(request);
      if (pulses_between(corrected_pulses, request.accepted, request.answered) == 0)
        fail($sformatf("no err_corrected for tag bit %0d", tag_bits[i % 9]));
      if (fetches(line) != 1) fail($sformatf("tag with bit %0d flipped missed", tag_bits[i % 9]));
      snoop_line(line, 0, 1, 0, op);
      if (pulses_between(corrected_pulses, op.accepted, op.answered) == 0)
        fail($sformatf("no err_corrected for a snoop of tag bit %0d", tag_bits[i % 9]));
      request = make_read(line);
      send(request);
      wait_request(request);
      if (pulses_between(corrected_pulses, request.accepted, request.answered + 2) != 0)
        fail("snoop's tag write did not repair the tag");
    end

    // double-bit tag errors drop the way
    for (int trial = 0; trial < 3; trial++) begin
      line = line_at(64, trial);
      configure(REG_ERR_INJECT, inject_value(0, 1, 4 + 8 * trial, 0));
      read_line(line);
      line_of(line).lost_allowed = 1;
      if (trial < 2) begin
        request = make_read(line);
        send(request);
        wait_request(request);
        if (pulses_between(uncorrected_pulses, request.accepted, request.answered) == 0)
          fail("no err_uncorrected for a double-bit tag error");
        if (fetches(line) != 2) fail("way with an uncorrectable tag not treated as invalid");
      end else begin
        op = make_snoop(line, 0, 0, 1);
        op.allow_bad = 1;
        agent(op);
        wait_op(op);
        if (op.status != 4'b0100) fail($sformatf("snoop of an uncorrectable tag answered %b", op.status));
        if (pulses_between(uncorrected_pulses, op.accepted, op.answered) == 0)
          fail("no err_uncorrected before the answer to a snoop of an uncorrectable tag");
        line_of(line).lost_allowed = 1;
        read_line(line);
      end
    end

    // scrubber leaves an uncorrectable word and corrects the rest; the last write before the pass is a correctable
    // plant, so a write-back cancelled without cause shows
    lock_range(0, line_at(65, 100), line_at(65, 103));
    for (int i = 0; i < 3; i++) read_line(line_at(65, 100 + i));
    store_line(line_at(65, 102), 16'hFFFF);
    configure(REG_ERR_INJECT, inject_value(1, 1, 9, 3));
    store_line(line_at(65, 102), 16'hFFFF);
    expected = newest(line_of(line_at(65, 102)));
    expected = merge(expected, 16'hFFFF, line_of(line_at(65, 102)).stores[1].data);
    line_of(line_at(65, 102)).poisoned = 1;
    configure(REG_ERR_INJECT, inject_value(0, 0, 7, 0));
    store_line(line_at(65, 101), 16'hFFFF);
    store_line(line_at(65, 100), 16'hFFFF);
    configure(REG_ERR_INJECT, inject_value(1, 0, 17, 1));
    store_line(line_at(65, 100), 16'hFFFF);
    begin
      longint start = cycle;
      configure(REG_SCRUB_INTERVAL, 1);
      step(3000);
      configure(REG_SCRUB_INTERVAL, 0);
      step(20);
      if (pulses_between(corrected_pulses, start, cycle) < 2) fail("scrubber did not report two single-bit errors");
      if (pulses_between(uncorrected_pulses, start, cycle) < 1) fail("scrubber did not report the double-bit error");
    end
    for (int i = 0; i < 2; i++) begin
      request = make_read(line_at(65, 100 + i));
      send(request);
      wait_request(request);
      if (pulses_between(corrected_pulses, request.accepted, request.answered + 2) != 0)
        fail("scrubber did not write back a corrected locked line");
    end
    request = make_read(line_at(65, 102));
    request.expect_error = 1;
    send(request);
    wait_request(request);
    if (((request.data ^ expected) & ~word_mask(4'b1000)) != 0) fail("scrubber changed an uncorrectable line");

    // one scrub pass corrects a single-bit error at every position of the 39-bit data codeword
    op = make_snoop(line_at(65, 102), 1, 1, 0);
    op.allow_bad = 1;
    agent(op);
    wait_op(op);
    lock_range(1, line_at(66, 0), line_at(66, 99));
    lock_range(2, line_at(66, 104), line_at(66, 159));
    for (int i = 0; i < 156; i++) send(make_read(sweep_line(i)));
    wait_quiet();
    for (int i = 0; i < 156; i++) begin
      configure(REG_ERR_INJECT, inject_value(1, 0, i / 4, i % 4));
      store_line(sweep_line(i), 16'hFFFF);
    end
    pool.delete();
    read_only_pool.delete();
    for (int i = 0; i < 12; i++) pool.push_back(line_at(69 + i % 3, 170 + i / 3));
    store_percent = 50;
    partial_percent = 30;
    begin
      longint start = cycle;
      configure(REG_SCRUB_INTERVAL, 1);
      random_traffic(3000, 40, 25, 2, 0);
      wait_quiet();
      configure(REG_SCRUB_INTERVAL, 0);
      step(20);
      if (pulses_between(corrected_pulses, start, cycle) < 156)
        fail($sformatf("scrubber reported %0d of 156 single-bit errors", pulses_between(corrected_pulses, start, cycle)));
      if (pulses_between(uncorrected_pulses, start, cycle) != 0) fail("scrubber reported a single-bit error as uncorrectable");
    end
    for (int i = 0; i < 156; i++) send(make_read(sweep_line(i)));
    begin
      longint start = cycle;
      wait_quiet();
      if (pulses_between(corrected_pulses, start, cycle) != 0) fail("scrubber left a single-bit error in place");
    end

    // a scrub step repairs a locked line whose planting store was the last port-0 write before it, in either way
    lock_range(3, line_at(72, 160), line_at(72, 161));
    read_line(line_at(73, 160));
    read_line(line_at(72, 160));
    read_line(line_at(72, 161));
    for (int i = 0; i < 2; i++) begin
      longint start;
      longint pulse;
      line = line_at(72, 160 + i);
      configure(REG_ERR_INJECT, inject_value(1, 0, 11 + 9 * i, 2 - i));
      store_line(line, 16'hFFFF);
      start = cycle;
      configure(REG_SCRUB_INTERVAL, 1);
      wait_pulse(start, start + 5000, pulse);
      step(30);
      configure(REG_SCRUB_INTERVAL, 0);
      if (pulse < 0) fail($sformatf("scrub pass never reported the error planted in locked line %h", address_of(line)));
      request = make_read(line);
      send(request);
      wait_request(request);
      if (pulses_between(corrected_pulses, request.accepted, request.answered + 2) != 0)
        fail($sformatf("read of locked line %h found the error that a scrub step had passed", address_of(line)));
    end

    // a refused refill waits in the buffer behind a full response queue while a miss and its victim take entries
    // around it; the waiting request must still be answered with core_rsp_error
    read_line(line_at(78, 230));
    foreach (trials[t]) begin
      int miss_entry = trials[t][0];
      int victim_entry = trials[t][1];
      int refused_entry = trials[t][2];
      bit [27:0] held[$];
      bit [27:0] incoming = line_at(77, 220 + t);
      bit [27:0] refused;
      read_line(line_at(75, 220 + t));
      read_line(line_at(76, 220 + t));
      for (int i = 0; i <= (victim_entry > refused_entry ? victim_entry : refused_entry); i++)
        held.push_back(line_at(79 + t, 210 + i));
      refused = held[refused_entry];
      line_of(refused).fail_next = 1;
      foreach (held[i]) begin
        if (i == refused_entry) begin
          hold_line(refused);
          request = make_read(refused);
          request.expect_error = 1;
          request.skip_check = 1;
          send(request);
          wait_fetches(refused, 1);
        end else begin
          hold_line(held[i]);
          send(make_read(held[i]));
          wait_fetches(held[i], 1);
        end
        if (line_of(held[i]).last_id != i)
          note($sformatf("refused refill trial %0d: miss %0d took fabric id %0d", t, i, line_of(held[i]).last_id));
      end
      release_line(held[miss_entry]);
      release_line(held[victim_entry]);
      wait_answered(held[miss_entry]);
      wait_answered(held[victim_entry]);
      fill_response_queue(line_at(78, 230));
      release_line(refused);
      wait_response_taken(refused);
      step(3);
      send(make_read(incoming));
      wait_fetches(incoming, 1);
      step(10);
      channel_closed[PACE_CORE_RESPONSE] = 0;
      release_lines(held);
      wait_request(request);
      wait_quiet();
      read_line(refused);
      if (fetches(refused) != 2) fail($sformatf("refused refill of line %h was installed", address_of(refused)));
      foreach (held[i]) snoop_line(held[i], 1, 0, 0, op);
    end

    // refills refused by the fabric
    line = line_at(67, 0);
    line_of(line).fail_next = 1;
    request = make_read(line);
    request.expect_error = 1;
    request.skip_check = 1;
    send(request);
    wait_request(request);
    read_line(line);
    if (fetches(line) != 2) fail("refused refill was installed");
    line = line_at(67, 1);
    line_of(line).fail_next = 1;
    request = make_store(line, 16'h00FF);
    request.expect_error = 1;
    request.refused = 1;
    send(request);
    wait_request(request);
    read_line(line);
    line = line_at(67, 2);
    line_of(line).fail_next = 1;
    configure(REG_PRELOAD, preload_value(line, 1));
    wait_quiet();
    read_line(line);
    if (fetches(line) != 2) fail("refused preload line was installed");
    flush_and_check();
  endtask

  // Lines of the scrub sweep, one in each set from 0 to 99 and from 104 to 159
  function automatic bit [27:0] sweep_line(int index);
    return line_at(66, index < 100 ? index : index + 4);
  endfunction

  // Sets up line in state E (modified 0) or M (modified 1)
  task automatic own_line(bit [27:0] line, bit modified);
    read_line(line);
    if (modified) store_line(line, 16'hFFFF);
    step(6);
  endtask

  task automatic test_snoop_race();
    int tag = 100;
    bit [27:0] line;
    bit [27:0] hit_line;
    bit [27:0] other;
    core_request request;
    agent_op op;
    agent_op second;
    int ahead;
    int behind;
    int previous;
    int not_present;
    bit [15:0] strobe;
    start_bench();

    // a store and a snoop to one line at every offset (DR-4)
    for (int variant = 0; variant < 4; variant++) begin
      ahead = 0;
      behind = 0;
      for (int offset = -6; offset <= 10; offset++) begin
        line = line_at(tag++, 100 + offset + 6 + 20 * variant);
        own_line(line, variant >= 2);
        strobe = (variant == 1 || variant == 2) ? 16'h0040 : 16'h0FF0;
        request = make_store(line, strobe);
        op = make_snoop(line, variant % 2 == 0, 1, 0);
        if (offset >= 0) begin
          send(request);
          step(offset);
          agent(op);
        end else begin
          agent(op);
          step(-offset);
          send(request);
        end
        wait_request(request);
        wait_op(op);
        if (request.store_index < op.placed_after) ahead++;
        else behind++;
        read_line(line);
      end
      note($sformatf("store-snoop variant %0d: store ahead %0d times, behind %0d times", variant, ahead, behind));
      if (ahead == 0 || behind == 0) fail("store-snoop sweep did not reach both orders");
    end

    // two snoops to one set
    for (int gap = 0; gap < 4; gap++) begin
      line = line_at(tag++, 180 + gap);
      own_line(line, 1);
      op = make_snoop(line, 0, 1, 0);
      second = make_snoop(line, 1, 1, 0);
      second.stack = 1;
      agent(op);
      step(gap);
      agent(second);
      wait_op(second);
      if (op.status[1:0] != 2'b11) fail("shared snoop of an M line sent no data");
      if (second.status[1:0] != 2'b01) fail($sformatf("invalidating snoop after a shared one answered %b", second.status));

      line = line_at(tag++, 180 + gap);
      own_line(line, 1);
      op = make_snoop(line, 1, 1, 0);
      second = make_snoop(line, 0, 0, 1);
      second.stack = 1;
      agent(op);
      step(gap);
      agent(second);
      wait_op(second);

      line = line_at(tag++, 185 + gap);
      other = line_at(tag++, 185 + gap);
      own_line(line, 1);
      own_line(other, 1);
      op = make_snoop(line, 1, 1, 0);
      second = make_snoop(other, gap % 2, 1, 0);
      agent(op);
      step(gap);
      agent(second);
      wait_op(op);
      wait_op(second);
      if (op.status[1:0] != 2'b11 || second.status[1:0] != 2'b11) fail("snoops to both ways of a set lost data");
      read_line(line);
      read_line(other);
    end

    // snoops right after a refill handshake (M-1, M-2 and DR-5); with the response queue full, the refill also waits
    // in the buffer for its install while the snoop meets it
    own_line(line_at(tag, 250), 0);
    hit_line = line_at(tag++, 250);
    for (int trial = 0; trial < 100; trial++) begin
      int kind = trial % 5;
      int delay = (trial / 5) % 10;
      bit queue_full = trial >= 50;
      begin
        line = line_at(tag++, delay + 10 * kind);
        op = make_snoop(line, kind == 1 || kind == 2 || kind == 4, 1, 0);
        op.grant_delay = delay;
        follow_grant(line, op);
        modified_percent = kind == 2 ? 100 : 0;
        if (queue_full) begin
          channel_closed[PACE_CORE_RESPONSE] = 1;
          for (int h = 0; h < 3 + trial % 4; h++) send(make_read(hit_line));
        end
        if (kind <= 2) begin
          request = make_store(line, 16'h0F00);
          send(request);
        end else begin
          request = make_read(line);
          send(request);
        end
        for (int waited = 0; waited < 300 && !op.done; waited++) step();
        channel_closed[PACE_CORE_RESPONSE] = 0;
        wait_op(op);
        wait_request(request);
        if (kind <= 2 && (op.status[1:0] != 2'b11 || request.store_index >= op.placed_after))
          fail($sformatf("snoop %0d cycles after a store miss's refill answered %b without the store", delay + 1,
                         op.status));
        if (kind >= 3 && op.status[1:0] != 2'b01)
          fail($sformatf("snoop %0d cycles after a read refill answered %b", delay + 1, op.status));
        previous = fetches(line);
        read_line(line);
        if ((kind == 0 || kind == 3) && fetches(line) != previous) fail("read after a shared snoop of a refill missed");
        if ((kind == 1 || kind == 2 || kind == 4) && fetches(line) == previous)
          fail("read after an invalidating snoop of a refill hit");
        if (kind == 0 || kind == 3) begin
          previous = line_of(line).requests[REQ_UPGRADE];
          store_line(line, 16'h0001);
          if (line_of(line).requests[REQ_UPGRADE] != previous + 1) fail("store after a shared snoop sent no upgrade");
        end
        wait_quiet();
      end
    end
    modified_percent = 0;

    // two snoops right after a refill: the second finds the line gone
    for (int delay = 0; delay < 4; delay++) begin
      line = line_at(tag++, 60 + delay);
      op = make_snoop(line, 1, 1, 0);
      op.grant_delay = delay;
      second = make_snoop(line, 0, 0, 1);
      second.grant_delay = delay;
      second.stack = 1;
      follow_grant(line, op);
      follow_grant(line, second);
      request = make_read(line);
      send(request);
      wait_request(request);
      wait_op(op);
      wait_op(second);
    end

    // preload line snooped right after its refill
    for (int delay = 0; delay < 6; delay++) begin
      line = line_at(tag++, 70 + delay);
      op = make_snoop(line, delay % 2, 1, 0);
      op.grant_delay = delay;
      follow_grant(line, op);
      configure(REG_PRELOAD, preload_value(line, 1));
      wait_op(op);
      wait_quiet();
    end

    // snoop of a line whose refill is not yet answered
    for (int variant = 0; variant < 2; variant++) begin
      line = line_at(tag++, 80 + variant);
      hold_line(line);
      request = make_read(line);
      send(request);
      while (line_of(line).requests[REQ_SHARED_READ] == 0) step();
      op = make_snoop(line, variant, 0, 1);
      op.stack = 1;
      agent(op);
      wait_op(op);
      release_line(line);
      wait_request(request);
    end

    // snoops of a line being written back and of one waiting for its clean evict
    for (int variant = 0; variant < 2; variant++) begin
      line = line_at(tag++, 90 + variant);
      other = line_at(tag++, 90 + variant);
      own_line(line, variant == 0);
      own_line(other, variant == 0);
      line_of(line).hold_acks = 1;
      line_of(other).hold_acks = 1;
      previous = evictions(line) + evictions(other);
      request = make_read(line_at(tag++, 90 + variant));
      send(request);
      while (evictions(line) + evictions(other) == previous) step();
      step(8);
      op = make_snoop(line, 0, 0, 0);
      second = make_snoop(other, 0, 0, 0);
      agent(op);
      agent(second);
      wait_op(op);
      wait_op(second);
      not_present = !op.status[0] + !second.status[0];
      if (variant == 0 && (op.status[1:0] != 2'b11 || second.status[1:0] != 2'b11))
        fail("snoop of a line being written back not answered with its data");
      if (variant == 1 && not_present != 1)
        fail($sformatf("%0d snoops answered not present beside one clean evict in flight", not_present));
      request = make_read(evictions(line) != previous ? line : other);
      send(request);
      step(20);
      if (request.done) fail("read of a line whose eviction is not acknowledged was answered");
      foreach (responses[i]) responses[i].held = 0;
      line_of(line).hold_acks = 0;
      line_of(other).hold_acks = 0;
      wait_request(request);
      wait_quiet();
    end

    // a write-back still goes out after a snoop took its data
    line = line_at(tag++, 95);
    other = line_at(tag++, 95);
    own_line(line, 1);
    own_line(other, 1);
    previous = line_of(line).requests[REQ_WRITE_BACK] + line_of(other).requests[REQ_WRITE_BACK];
    channel_closed[PACE_FABRIC_REQUEST] = 1;
    send(make_read(line_at(tag++, 95)));
    step(40);
    op = make_snoop(line, 1, 1, 0);
    second = make_snoop(other, 1, 1, 0);
    agent(op);
    agent(second);
    wait_op(op);
    wait_op(second);
    channel_closed[PACE_FABRIC_REQUEST] = 0;
    wait_quiet();
    if (line_of(line).requests[REQ_WRITE_BACK] + line_of(other).requests[REQ_WRITE_BACK] != previous + 1)
      fail("victim's write-back did not go out after snoops took its data");

    // snoops of a write-back behind a closed request channel, held in the request register with fab_req_ready low, and
    // sent but not acknowledged; misses held ahead of it move the write-back through the buffer's entries
    for (int ahead_count = 0; ahead_count < MEB_DEPTH - 1; ahead_count++) begin
      bit [27:0] held[$];
      bit [27:0] incoming;
      bit [127:0] first_data;
      int attempt;
      line = line_at(tag++, 242 + ahead_count);
      other = line_at(tag++, 242 + ahead_count);
      incoming = line_at(tag++, 242 + ahead_count);
      own_line(line, 1);
      own_line(other, 1);
      for (int i = 0; i < ahead_count; i++) held.push_back(line_at(tag++, 208 + i));
      hold_misses(held);
      previous = line_of(line).requests[REQ_WRITE_BACK];
      request_credits = 0;
      step(2);
      send(make_read(incoming));
      step(30);
      op = make_snoop(line, 0, 1, 0);
      agent(op);
      wait_op(op);
      first_data = op.data;
      if (op.status[1:0] != 2'b11) fail($sformatf("snoop of a write-back waiting to be sent answered %b", op.status));

      // one request at a time until the write-back sits in the request register with fab_req_ready low
      for (attempt = 0; attempt < 4; attempt++) begin
        if (fab_req_valid && fab_req_opcode == REQ_WRITE_BACK && fab_req_addr == address_of(line)) break;
        request_credits = 1;
        for (int waited = 0; waited < 100 && request_credits > 0; waited++) step();
        step(4);
      end
      if (!(fab_req_valid && fab_req_opcode == REQ_WRITE_BACK && fab_req_addr == address_of(line)))
        fail("write-back of the victim never reached the fabric request register");
      op = make_snoop(line, 0, 1, 0);
      agent(op);
      wait_op(op);
      if (op.status[1:0] != 2'b11 || op.data != first_data)
        fail($sformatf("snoop of a write-back held in the request register answered %b with %h, expected 11 with %h",
                       op.status, op.data, first_data));

      // sent, acknowledgement held
      line_of(line).hold_acks = 1;
      request_credits = -1;
      for (int waited = 0; waited < 100 && line_of(line).requests[REQ_WRITE_BACK] == previous; waited++) step();
      if (line_of(line).requests[REQ_WRITE_BACK] == previous) fail("write-back of the victim never went out");
      step(3);
      note($sformatf("snoop race: write-back in flight as fabric id %0d behind %0d held misses",
                     line_of(line).last_id, ahead_count));
      op = make_snoop(line, 1, 1, 0);
      agent(op);
      wait_op(op);
      if (op.status[1:0] != 2'b11 || op.data != first_data)
        fail($sformatf("snoop of a write-back sent but not acknowledged answered %b with %h, expected 11 with %h",
                       op.status, op.data, first_data));

      line_of(line).hold_acks = 0;
      foreach (responses[i]) responses[i].held = 0;
      release_lines(held);
      wait_quiet();
      foreach (held[i]) snoop_line(held[i], 1, 1, 0, op);
      read_line(line);
    end

    // shared snoop against the eviction of a shared line (M-3)
    exclusive_percent = 0;
    for (int offset = -3; offset <= 3; offset++) begin
      line = line_at(tag++, 200 + offset + 3);
      other = line_at(tag++, 200 + offset + 3);
      read_line(line);
      read_line(other);
      read_line(other);
      step(6);
      previous = line_of(line).requests[REQ_CLEAN_EVICT];
      request = make_read(line_at(tag++, 200 + offset + 3));
      op = make_snoop(line, 0, 0, 0);
      if (offset >= 0) begin
        send(request);
        step(offset);
        agent(op);
      end else begin
        agent(op);
        step(-offset);
        send(request);
      end
      wait_request(request);
      wait_op(op);
      wait_quiet();
      if (op.status[1]) fail("shared snoop of an S line sent data");
      if (line_of(line).requests[REQ_CLEAN_EVICT] != previous + 1)
        fail($sformatf("shared line evicted beside a snoop sent %0d clean evicts",
                       line_of(line).requests[REQ_CLEAN_EVICT] - previous));
    end
    exclusive_percent = 100;

    // refill answered at once gives one response and installs once (P-1)
    for (int i = 0; i < 6; i++) begin
      response_delay_min = 0;
      response_delay_max = 0;
      line = line_at(tag++, 230 + i);
      read_line(line);
      step(i);
      previous = fetches(line);
      read_line(line);
      if (fetches(line) != previous) fail("read after a refill answered at once missed");
      response_delay_min = 1;
      response_delay_max = 4;
    end

    // shared snoop of an M line against a partial store and a whole-word store behind it (P-2)
    ahead = 0;
    for (int offset = -3; offset <= 2; offset++) begin
      line = line_at(tag++, 236 + offset + 3);
      own_line(line, 1);
      request = make_store(line, 16'h0002);
      op = make_snoop(line, 0, 1, 0);
      if (offset >= 0) begin
        send(request);
        send(make_store(line, 16'h00F0));
        step(offset);
        agent(op);
      end else begin
        agent(op);
        step(-offset);
        send(request);
        send(make_store(line, 16'h00F0));
      end
      wait_op(op);
      wait_quiet();
      if (op.status[1:0] != 2'b11) fail("shared snoop of an M line sent no data");
      if (request.store_index < op.placed_after) ahead++;
      read_line(line);
    end
    if (ahead == 0) fail("no partial store was ordered ahead of the shared snoop");

    // random snoop pressure on a few lines
    pool.delete();
    read_only_pool.delete();
    for (int i = 0; i < 6; i++) pool.push_back(line_at(300 + i % 3, 220 + i / 3));
    store_percent = 50;
    partial_percent = 40;
    exclusive_percent = 60;
    modified_percent = 40;
    pace_all(10, 2, 20);
    random_traffic(2500, 70, 25, 3, 3);
    flush_and_check();
  endtask

  task automatic test_partial();
    bit [27:0] line;
    bit [15:0] pattern[5][5] = '{'{16'h0001, 16'h0002, 16'h0004, 16'h0008, 16'h0000},
                                 '{16'h0001, 16'h0001, 16'h0001, 16'h0000, 16'h0000},
                                 '{16'h0002, 16'h0040, 16'h0008, 16'h0000, 16'h0000},
                                 '{16'h0010, 16'h00F0, 16'h0020, 16'h00F1, 16'h0000},
                                 '{16'h0300, 16'h0C00, 16'h8000, 16'h0001, 16'h3000}};
    int tag = 400;
    start_bench();

    // back-to-back partial stores to one word, with a read right behind (DR-8)
    for (int start_state = 0; start_state < 3; start_state++)
      for (int p = 0; p < 5; p++)
        for (int gap = 0; gap < 4; gap++) begin
          line = line_at(tag++, 16 * start_state + 4 * p + gap);
          if (start_state == 1) own_line(line, 0);
          if (start_state == 2) own_line(line, 1);
          for (int s = 0; s < 5 && pattern[p][s] != 0; s++) begin
            send(make_store(line, pattern[p][s]));
            if (gap > 0) step(gap);
          end
          send(make_read(line));
          wait_quiet();
        end

    // partial stores alternating between the two ways of a set
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 12; i++) begin
        send(make_store(line_at(500 + i % 2, 90 + round), 16'h0001 << (i % 16)));
        if (i % 3 == 2) send(make_read(line_at(500 + i % 2, 90 + round)));
      end
      wait_quiet();
    end

    // partial stores under back-pressure and snoops
    pool.delete();
    read_only_pool.delete();
    for (int i = 0; i < 6; i++) pool.push_back(line_at(520 + i % 3, 100 + i / 3));
    store_percent = 65;
    partial_percent = 80;
    exclusive_percent = 70;
    modified_percent = 30;
    pace_all(15, 3, 40);
    random_traffic(3500, 85, 8, 2, 2);
    flush_and_check();
  endtask

  task automatic test_backpressure();
    bit [27:0] lines_m[$];
    agent_op ops[$];
    start_bench();
    for (int i = 0; i < 24; i++) begin
      lines_m.push_back(line_at(600 + i % 2, 30 + i / 2));
      read_line(lines_m[i]);
    end

    // core_rsp_ready held low while hits and stores queue up (DR-6)
    for (int round = 0; round < 3; round++) begin
      channel_closed[PACE_CORE_RESPONSE] = 1;
      for (int i = 0; i < 40; i++) begin
        if (i % 3 == 1) send(make_store(lines_m[(i + round) % 24], i % 2 ? 16'hFFFF : 16'h0180));
        else send(make_read(lines_m[(i * 7 + round) % 24]));
      end
      step(200 + 100 * round);
      channel_closed[PACE_CORE_RESPONSE] = 0;
      wait_quiet();
    end

    // fab_snprsp_ready held low under snoops of M lines and configuration writes
    for (int i = 0; i < 12; i++) store_line(lines_m[i], 16'hFFFF);
    channel_closed[PACE_SNOOP_RESPONSE] = 1;
    for (int i = 0; i < 12; i++) begin
      ops.push_back(make_snoop(lines_m[i], i % 2, 1, 0));
      agent(ops[i]);
      if (i % 4 == 0) void'(push_config(REG_SCRUB_INTERVAL, 0));
    end
    for (int i = 12; i < 24; i++) send(make_read(lines_m[i]));
    step(250);
    channel_closed[PACE_SNOOP_RESPONSE] = 0;
    foreach (ops[i]) wait_op(ops[i]);
    wait_quiet();

    // fab_req_ready held low under misses and evictions
    channel_closed[PACE_FABRIC_REQUEST] = 1;
    for (int i = 0; i < 30; i++) begin
      if (i % 2) send(make_store(line_at(610 + i, 30 + i % 12), 16'h0FF0));
      else send(make_read(line_at(610 + i, 30 + i % 12)));
    end
    step(300);
    channel_closed[PACE_FABRIC_REQUEST] = 0;
    wait_quiet();

    // slow fabric responses
    response_delay_min = 20;
    response_delay_max = 60;
    response_long_percent = 20;
    response_long_max = 400;
    for (int i = 0; i < 24; i++) send(make_read(line_at(650 + i % 3, 40 + i)));
    wait_quiet();

    // long stretches on every channel
    pool.delete();
    read_only_pool.delete();
    for (int i = 0; i < 10; i++) pool.push_back(line_at(700 + i % 4, 50 + i % 3));
    for (int i = 0; i < 8; i++) pool.push_back(lines_m[i]);
    store_percent = 45;
    partial_percent = 30;
    exclusive_percent = 70;
    modified_percent = 50;
    response_delay_min = 1;
    response_delay_max = 15;
    response_long_percent = 3;
    response_long_max = 300;
    pace_all(25, 10, 400);
    random_traffic(9000, 80, 12, 3, 4);
    flush_and_check();
  endtask

  // Scrub write-backs against snoops and stores at every offset around the scrub read (DR-3, DR-5)
  localparam int SCRUB_STEP = 12;
  localparam int TRIALS = 92;
  localparam int OFFSETS = 23;

  task automatic plant_error(bit [27:0] line, bit data, int bit_index, int word);
    configure(REG_ERR_INJECT, inject_value(data, 0, bit_index, word));
    store_line(line, 16'hFFFF);
  endtask

  task automatic wait_pulse(longint first, longint last, output longint found);
    found = -1;
    while (found < 0 && cycle <= last) begin
      foreach (corrected_pulses[i]) if (found < 0 && corrected_pulses[i] >= first) found = corrected_pulses[i];
      if (found < 0) step();
    end
  endtask

  task automatic test_scrub_race();
    bit [27:0] region_base = line_at(40, 0);
    bit [27:0] target_line[TRIALS];
    int variant_of[TRIALS];
    int offset_of[TRIALS];
    longint launched[TRIALS];
    int launch_offset[TRIALS];
    int earliest = 1000;
    int latest = -1000;
    bit scrub_seen[TRIALS];
    longint pulse;
    longint previous_pulse;
    int previous_set = 0;
    int pilot_set;
    int target_set;
    int pass;
    int variant;
    int offset;
    longint target_time;
    longint expected;
    int tag_bit;
    core_request request;
    agent_op op;
    int previous;
    bit quiet_ok;
    string name[4] = '{"store", "invalidate, data error", "invalidate, tag error", "shared, tag error"};
    start_bench();
    errors_expected = 1;

    // one locked line in every set, all in E
    configure(REG_PRELOAD, preload_value(region_base, 256));
    wait_quiet();
    for (int s = 0; s < 256; s++) begin
      if (fetches(region_base + s) != 1) fail($sformatf("preload of 256 lines missed set %0d", s));
      mark_locked(region_base + s);
    end

    // find the scrubber with a planted error in set 0
    plant_error(region_base, 1, 3, 0);
    configure(REG_SCRUB_INTERVAL, SCRUB_STEP);
    wait_pulse(cycle, cycle + 256 * SCRUB_STEP + 400, previous_pulse);
    if (previous_pulse < 0) begin
      fail("scrubber never reported a planted error in a locked line");
      finish_run();
    end

    for (int trial = 0; trial < TRIALS; trial++) begin
      variant = trial / OFFSETS;
      offset = trial % OFFSETS - 12;
      pass = trial / 15;
      pilot_set = 16 * (trial % 15) + 16;
      target_set = pilot_set + 2 + pass;
      target_line[trial] = region_base + target_set;
      variant_of[trial] = variant;
      offset_of[trial] = offset;

      // plant the pilot's data error and the target's error behind the scrubber
      step_until(previous_pulse + 10);
      plant_error(region_base + pilot_set, 1, random_range(0, 31), random_range(0, 3));
      if (variant >= 2) begin
        tag_bit = random_range(0, 25);
        if (tag_bit > 19) tag_bit = tag_bit + 3;
        plant_error(target_line[trial], 0, tag_bit, 0);
      end else begin
        plant_error(target_line[trial], 1, random_range(0, 31), random_range(0, 3));
      end
      expected = previous_pulse + SCRUB_STEP * ((pilot_set - previous_set + 256) % 256);
      if (cycle > expected - 8) fail("planting the scrub race ran past the scrubber");
      wait_pulse(expected - 8, expected + 80, pulse);
      if (pulse < 0) begin
        fail($sformatf("scrubber did not report the pilot error in set %0d", pilot_set));
        finish_run();
      end

      // race the target's scrub read
      target_time = pulse + SCRUB_STEP * (target_set - pilot_set);
      step_until(target_time + offset - 2);
      if (variant == 0) begin
        request = make_store(target_line[trial], 16'hFFFF);
        send(request);
        wait_request(request);
        launched[trial] = request.accepted;
      end else begin
        op = make_snoop(target_line[trial], variant <= 2, 1, 0);
        op.allow_bad = 1;
        agent(op);
        wait_op(op);
        launched[trial] = op.accepted;
        if (op.status[1:0] != 2'b11) fail($sformatf("race snoop of an M line answered %b", op.status));
      end
      launch_offset[trial] = launched[trial] - target_time;
      if (launch_offset[trial] < earliest) earliest = launch_offset[trial];
      if (launch_offset[trial] > latest) latest = launch_offset[trial];
      step_until(target_time + 12);
      scrub_seen[trial] = pulses_between(corrected_pulses, target_time - 4, target_time + 2) != 0;
      if (offset == -12 && variant != 1 && scrub_seen[trial])
        fail($sformatf("%s race: scrubber still reported the target after the earliest race at %0d",
                       name[variant], launched[trial] - target_time));
      if (offset == 10 && !scrub_seen[trial])
        fail($sformatf("%s race: scrubber did not reach the target before the latest race", name[variant]));
      previous_pulse = pulse;
      previous_set = pilot_set;
    end
    configure(REG_SCRUB_INTERVAL, 0);
    wait_quiet();
    note($sformatf("scrub race: %0d trials, races accepted %0d to %0d cycles from the scrubber's expected report",
                   TRIALS, earliest, latest));

    // every raced line is gone, downgraded or holds the racing store
    for (int trial = 0; trial < TRIALS; trial++) begin
      case (variant_of[trial])
        0: read_line(target_line[trial]);
        1, 2: begin
          snoop_line(target_line[trial], 0, 0, 0, op);
          quiet_ok = !op.status[0];
          assert (quiet_ok)
          else begin
            fail($sformatf("scrub write-back restored line %h after an invalidating snoop (offset %0d)",
                           address_of(target_line[trial]), offset_of[trial]));
            $error("scrub write-back restored an invalidated line");
          end
          previous = fetches(target_line[trial]);
          read_line(target_line[trial]);
          assert (fetches(target_line[trial]) == previous + 1)
          else begin
            fail($sformatf("read of invalidated line %h hit after the scrub race (offset %0d)",
                           address_of(target_line[trial]), offset_of[trial]));
            $error("scrub write-back restored an invalidated line");
          end
        end
        3: begin
          snoop_line(target_line[trial], 0, 1, 0, op);
          quiet_ok = op.status[1:0] == 2'b01;
          assert (quiet_ok)
          else begin
            fail($sformatf("scrub write-back restored M in line %h after a shared snoop (offset %0d)",
                           address_of(target_line[trial]), offset_of[trial]));
            $error("scrub write-back restored a downgraded line");
          end
          previous = line_of(target_line[trial]).requests[REQ_UPGRADE];
          store_line(target_line[trial], 16'h00FF);
          assert (line_of(target_line[trial]).requests[REQ_UPGRADE] == previous + 1)
          else begin
            fail($sformatf("store to downgraded line %h sent no upgrade after the scrub race (offset %0d)",
                           address_of(target_line[trial]), offset_of[trial]));
            $error("scrub write-back restored a downgraded line");
          end
        end
        default: ;
      endcase
    end
    flush_and_check();
  endtask

  // Store to an M line against an invalidating snoop, the snoop taken from two cycles before the store to six after
  task automatic test_store_snoop();
    bit [15:0] strobes[3] = '{16'hFFFF, 16'h0F0F, 16'h0040};
    string kinds[3] = '{"whole-line", "whole-word", "one-byte"};
    bit reached[3][9];
    int tag = 800;
    int set = 0;
    int ahead;
    int behind;
    int offset;
    int previous;
    bit [27:0] line;
    core_request request;
    agent_op op;
    start_bench();
    for (int kind = 0; kind < 3; kind++) begin
      ahead = 0;
      behind = 0;
      for (int launch = -2; launch <= 6; launch++) begin
        line = line_at(tag++, set++);
        own_line(line, 1);
        previous = fetches(line);
        request = make_store(line, strobes[kind]);
        op = make_snoop(line, 1, 1, 0);
        if (launch >= 0) begin
          send(request);
          step(launch);
          agent(op);
        end else begin
          agent(op);
          step(-launch);
          send(request);
        end
        wait_request(request);
        wait_op(op);
        offset = op.accepted - request.accepted;
        if (offset >= -2 && offset <= 6) reached[kind][offset + 2] = 1;
        if (op.status[1:0] != 2'b11)
          fail($sformatf("invalidating snoop of M line %h, %0d cycles after a %s store, answered %b",
                         address_of(line), offset, kinds[kind], op.status));

        // a store behind the snoop must miss and fetch the line again
        if (request.store_index < op.placed_after) begin
          ahead++;
        end else begin
          behind++;
          if (fetches(line) != previous + 1)
            fail($sformatf("%s store to line %h behind an invalidating snoop (%0d cycles) sent no unique read",
                           kinds[kind], address_of(line), offset));
        end
        read_line(line);
      end
      note($sformatf("store against snoop, %s: store ahead %0d times, behind %0d times", kinds[kind], ahead, behind));
      for (int k = 1; k < 9; k++)
        if (!reached[kind][k])
          fail($sformatf("%s store: no snoop taken %0d cycles after the store", kinds[kind], k - 2));
    end
    flush_and_check();
  endtask

  // Three store misses to one set outstanding at once, and two lock-range misses to one set
  task automatic test_set_misses();
    bit [27:0] dirty;
    bit [27:0] first;
    bit [27:0] second;
    bit [27:0] misses[3];
    core_request request;
    int set;
    int outstanding;
    int kept;
    int evicted_first;
    int evicted_second;
    start_bench();

    // no victim is chosen from a way that an outstanding fill will take, so the third miss waits
    for (int variant = 0; variant < 4; variant++) begin
      set = 30 + variant;
      if (variant >= 2) begin
        dirty = line_at(820, set);
        own_line(dirty, 1);
      end
      for (int i = 0; i < 3; i++) begin
        misses[i] = line_at(821 + i, set);
        hold_line(misses[i]);
        send(make_store(misses[i], variant % 2 ? 16'h0FF0 : 16'h0010 << i));
      end
      step(80);
      outstanding = 0;
      for (int i = 0; i < 3; i++) outstanding += fetches(misses[i]);
      if (outstanding != 2)
        fail($sformatf("%0d of three store misses to set %0d went to the fabric with all fills held, expected 2",
                       outstanding, set));
      if (fetches(misses[2]) != 0) fail($sformatf("third store miss to set %0d did not wait for a free way", set));
      if (variant >= 2 && line_of(dirty).requests[REQ_WRITE_BACK] != 1)
        fail($sformatf("dirty line %h of set %0d was not written back for the second miss", address_of(dirty), set));

      // one fill at a time, first or second
      release_line(misses[variant % 2]);
      wait_answered(misses[variant % 2]);
      step(40);
      if (fetches(misses[2]) != 1)
        fail($sformatf("third store miss to set %0d did not go out after a fill was installed", set));
      for (int i = 0; i < 3; i++) release_line(misses[i]);
      wait_quiet(3000);
      for (int i = 0; i < 3; i++) read_line(misses[i]);
      if (variant >= 2) read_line(dirty);
    end

    // at most one way of a set is locked, however the fills come back
    lock_range(0, line_at(830, 40), line_at(831, 43));
    for (int variant = 0; variant < 4; variant++) begin
      set = 40 + variant;
      first = line_at(830, set);
      second = line_at(831, set);
      hold_line(first);
      hold_line(second);
      send(variant == 1 ? make_store(first, 16'h00FF) : make_read(first));
      wait_fetches(first, 1);
      if (variant == 2) configure(REG_PRELOAD, preload_value(second, 1));
      else send(variant == 1 ? make_store(second, 16'hFF00) : make_read(second));
      wait_fetches(second, 1);
      release_line(variant == 3 ? second : first);
      step(3);
      release_line(variant == 3 ? first : second);
      wait_quiet(3000);

      // exactly one of the two stays locked, the first when the fills come back in order; the bench's own lock
      // record follows the order of the fills, so it is cleared here
      line_of(first).lock = LOCK_UNKNOWN;
      line_of(second).lock = LOCK_UNKNOWN;
      set_has_lock[set] = 0;
      evicted_first = evictions(first);
      evicted_second = evictions(second);
      for (int round = 0; round < 2; round++)
        for (int t = 0; t < 3; t++) begin
          request = make_read(line_at(832 + t, set));
          send(request);
          wait_request(request, 3000);
        end
      kept = (evictions(first) == evicted_first) + (evictions(second) == evicted_second);
      if (kept != 1)
        fail($sformatf("%0d of two lock-range lines of set %0d held their way against misses, expected exactly one",
                       kept, set));
      if (variant < 3 && evictions(first) != evicted_first)
        fail($sformatf("lock-range line %h, the first of two misses to set %0d and filled first, was not locked",
                       address_of(first), set));
      if (evictions(first) == evicted_first) mark_locked(first);
      if (evictions(second) == evicted_second) mark_locked(second);
    end
    flush_and_check();
  endtask

  // A snoop to a line whose read is outstanding, ordered before the read (answered not present while the fabric holds
  // the refill for the answer) or after it (sent after the refill's handshake and answered from the refilled line)
  task automatic test_refill_order();
    bit [27:0] line;
    core_request request;
    agent_op op;
    int tag = 840;
    bit write;
    bit invalidate;
    start_bench();

    for (int variant = 0; variant < 8; variant++) begin
      write = variant[0];
      invalidate = variant[1];
      line = line_at(tag++, 130 + variant);
      if (variant >= 4) own_line(line, 0);
      if (variant >= 4) snoop_line(line, 1, 1, 0, op);
      hold_line(line);
      request = write ? make_store(line, 16'h0F00) : make_read(line);
      send(request);
      while (fetches(line) == (variant >= 4 ? 1 : 0)) step();
      op = make_snoop(line, invalidate, 0, 1);
      op.stack = 1;
      agent(op);
      wait_op(op, 60);
      if (op.answered - op.accepted > 10)
        fail($sformatf("snoop of line %h with its read outstanding answered after %0d cycles", address_of(line),
                       op.answered - op.accepted));
      if (request.done) fail($sformatf("request to line %h answered before its refill", address_of(line)));
      release_line(line);
      wait_request(request, 200);
      read_line(line);
      if (write) begin
        snoop_line(line, 1, 1, 0, op);
        if (op.status[1:0] != 2'b11)
          fail($sformatf("store miss to line %h after an earlier snoop left no M line (snoop answered %b)",
                         address_of(line), op.status));
      end
    end

    // the other agent's write, ordered right behind the read, is snooped only once the refill is accepted
    response_delay_min = 6;
    response_delay_max = 10;
    for (int variant = 0; variant < 4; variant++) begin
      line = line_at(tag++, 120 + variant);
      request = variant % 2 ? make_store(line, 16'hF000) : make_read(line);
      send(request);
      while (fetches(line) == 0) step();
      op = make_op(line, 1);
      op.force_snoop = 1;
      agent(op);
      wait_op(op);
      wait_request(request);
      if (op.accepted <= line_of(line).last_fill)
        fail($sformatf("snoop of line %h ordered after its read was taken before the refill's handshake",
                       address_of(line)));
      if (op.status[0] != 1)
        fail($sformatf("snoop of line %h after its refill answered %b", address_of(line), op.status));
    end
    response_delay_min = 1;
    response_delay_max = 4;

    for (int variant = 0; variant < 8; variant++) begin
      line = line_at(tag++, 140 + variant);
      write = variant < 4;
      op = make_snoop(line, 1, 1, 0);
      op.grant_delay = variant % 4;
      follow_grant(line, op);
      request = write ? make_store(line, 16'h00F0) : make_read(line);
      send(request);
      wait_op(op);
      wait_request(request);
      if (op.accepted <= line_of(line).last_fill)
        fail($sformatf("snoop of line %h taken before its refill's handshake", address_of(line)));
      if (write && (op.status[1:0] != 2'b11 || request.store_index >= op.placed_after))
        fail($sformatf("snoop %0d cycles after the refill of a store miss answered %b without the store",
                       variant % 4 + 1, op.status));
      if (!write && op.status[1:0] != 2'b01)
        fail($sformatf("snoop %0d cycles after a read refill answered %b", variant % 4 + 1, op.status));
    end
    flush_and_check();
  endtask

  // A locked line invalidated by a snoop leaves its way free for misses and for a new locked line
  task automatic test_snoop_unlock();
    bit [27:0] locked;
    bit [27:0] fresh;
    bit [27:0] others[2];
    agent_op op;
    int set;
    int previous[2];
    int evicted;
    start_bench();
    for (int variant = 0; variant < 4; variant++) begin
      set = 150 + variant;
      locked = line_at(850, set);
      if (variant < 2) begin
        configure(REG_PRELOAD, preload_value(locked, 1));
        wait_quiet();
        mark_locked(locked);
      end else begin
        lock_range(0, locked, locked);
        read_line(locked);
      end
      evicted = evictions(locked);
      press_set(set, 855);
      if (evictions(locked) != evicted) fail($sformatf("line %h was not locked before the snoop", address_of(locked)));
      if (variant % 2) store_line(locked, 16'hFFFF);
      snoop_line(locked, 1, 1, 0, op);
      if (op.status[1:0] != (variant % 2 ? 2'b11 : 2'b01))
        fail($sformatf("invalidating snoop of locked line %h answered %b", address_of(locked), op.status));

      // two other lines of the set stay together
      for (int i = 0; i < 2; i++) begin
        others[i] = line_at(851 + i, set);
        read_line(others[i]);
        previous[i] = fetches(others[i]);
      end
      for (int i = 0; i < 2; i++) read_line(others[i]);
      for (int i = 0; i < 2; i++)
        if (fetches(others[i]) != previous[i])
          fail($sformatf("set %0d held only one line after its locked line %h was invalidated", set,
                         address_of(locked)));

      // a preload into the set is installed locked
      fresh = line_at(853, set);
      configure(REG_PRELOAD, preload_value(fresh, 1));
      wait_quiet();
      if (fetches(fresh) != 1) fail($sformatf("preload of line %h after the invalidation not fetched", address_of(fresh)));
      mark_locked(fresh);
      evicted = evictions(fresh);
      press_set(set, 854);
      if (evictions(fresh) != evicted)
        fail($sformatf("preload line %h was not locked in set %0d after its locked line was invalidated",
                       address_of(fresh), set));
      read_line(fresh);
    end
    flush_and_check();
  endtask

  // Partial stores into a word with an uncorrectable error leave the row as it was
  task automatic test_uncorrectable_store();
    bit [27:0] line;
    core_request request;
    agent_op op;
    bit [127:0] expected;
    bit [127:0] mask;
    bit [15:0] strobe;
    int word;
    int bit_index;
    bit modified;
    start_bench();
    errors_expected = 1;
    for (int trial = 0; trial < 8; trial++) begin
      line = line_at(860, 160 + trial);
      word = trial % 4;
      bit_index = 3 + 7 * (trial % 4);
      modified = trial < 4;

      // M lines get the error from a store, E lines from the refill's install
      if (modified) begin
        read_line(line);
        configure(REG_ERR_INJECT, inject_value(1, 1, bit_index, word));
        store_line(line, 16'hFFFF);
        expected = newest(line_of(line));
        expected = merge(expected, 16'hFFFF, line_of(line).stores[line_of(line).stores.size() - 1].data);
      end else begin
        configure(REG_ERR_INJECT, inject_value(1, 1, bit_index, word));
        read_line(line);
        expected = newest(line_of(line));
      end
      expected[32 * word + bit_index +: 2] = ~expected[32 * word + bit_index +: 2];
      line_of(line).poisoned = 1;
      strobe = (16'h0001 << (4 * word + trial / 4 + 1)) | (16'h000F << (4 * ((word + 1) % 4)));
      request = make_store(line, strobe);
      request.expect_error = 1;
      send(request);
      wait_request(request);
      if (pulses_between(uncorrected_pulses, request.accepted, request.answered) == 0)
        fail($sformatf("no err_uncorrected for a partial store into an uncorrectable word of line %h",
                       address_of(line)));

      // the row still holds the old line, error included
      request = make_read(line);
      request.expect_error = 1;
      send(request);
      wait_request(request);
      mask = word_mask(4'b0001 << word);
      if (request.data != expected)
        fail($sformatf("%s line %h after a refused partial store into uncorrectable word %0d reads %h, expected %h",
                       modified ? "M" : "E", address_of(line), word, request.data, expected));
      op = make_snoop(line, 1, 1, 0);
      op.allow_bad = 1;
      agent(op);
      wait_op(op);
      if (op.status[1:0] != 2'b11 || !op.data_status[2])
        fail($sformatf("snoop of %s line %h after a refused partial store answered %b then %b, expected M data flagged",
                       modified ? "M" : "E", address_of(line), op.status, op.data_status));
      else if (op.data != expected)
        fail($sformatf("snoop data of line %h after a refused partial store is %h, expected %h", address_of(line),
                       op.data, expected));
    end
    flush_and_check();
  endtask

  // A dirty line with an uncorrectable word is written back flagged, and the fabric answers it with an error from then on
  task automatic test_poison_writeback();
    bit [27:0] line;
    core_request request;
    int previous;
    start_bench();
    errors_expected = 1;
    for (int trial = 0; trial < 4; trial++) begin
      line = line_at(870, 170 + trial);
      read_line(line);
      configure(REG_ERR_INJECT, inject_value(1, 1, 5 + 6 * trial, trial));
      store_line(line, 16'hFFFF);
      line_of(line).poisoned = 1;
      line_of(line).expect_flag = 1;
      previous = line_of(line).flagged_writebacks;
      if (trial % 2) store_line(line_at(871, 170 + trial), 16'h0FF0);
      press_set(170 + trial, 872);
      if (line_of(line).requests[REQ_WRITE_BACK] != 1)
        fail($sformatf("line %h with an uncorrectable word was not written back", address_of(line)));
      if (line_of(line).flagged_writebacks != previous + 1)
        fail($sformatf("write-back of line %h carried no fab_req_error", address_of(line)));
      line_of(line).expect_flag = 0;
      request = make_read(line);
      request.expect_error = 1;
      request.skip_check = 1;
      send(request);
      wait_request(request);
      if (fetches(line) != 2) fail($sformatf("read of flagged line %h was not fetched again", address_of(line)));
    end
    flush_and_check();
  endtask

  // The scrubber's data read of a locked row against a whole-line store to that row (DR-5). Each trial sends the
  // store at one offset from the scrub step of its set. A plant trial's store puts a single-bit error into a clean
  // row, and a clear trial's store rewrites a row that holds one. The step must report exactly the errors of the row
  // after every write up to its read, and a store that writes in the cycle of the read is seen through the repeat, one
  // cycle after the step's usual report.
  localparam int REPEAT_INTERVAL = 32;
  localparam int REPEAT_OFFSETS = 16;
  localparam int REPEAT_FIRST = -12;
  localparam int REPEAT_SPACING = 5;
  localparam int NO_REPORT = 1000;

  task automatic test_port1_repeat();
    bit [27:0] base = line_at(880, 0);
    bit [27:0] target[2][REPEAT_OFFSETS];
    int report[2][REPEAT_OFFSETS];
    int launched[2][REPEAT_OFFSETS];
    string kinds[2] = '{"plant", "clear"};
    int trials = 2 * REPEAT_OFFSETS;
    int usual = NO_REPORT;
    int last_plant = -1;
    int first_clear = REPEAT_OFFSETS;
    int kind;
    int index;
    int pilot_set;
    longint planted;
    longint pilot_pulse;
    longint expected;
    core_request request;
    start_bench();
    errors_expected = 1;

    // one locked line in every set that the trials use, targets in M
    configure(REG_PRELOAD, preload_value(base + 4, REPEAT_SPACING * trials));
    wait_quiet();
    for (int s = 4; s < 4 + REPEAT_SPACING * trials; s++) mark_locked(base + s);
    for (int t = 0; t < trials; t++) store_line(base + REPEAT_SPACING * t + 5, 16'hFFFF);

    for (int t = 0; t < trials; t++) begin
      kind = t % 2;
      index = t / 2;
      pilot_set = REPEAT_SPACING * t + 4;
      target[kind][index] = base + pilot_set + 1;

      // a tag error in the pilot line gives the step's time; a clear trial's row takes its data error here
      plant_error(base + pilot_set, 0, 2 + t % 17, 0);
      if (kind == 1) plant_error(target[kind][index], 1, 3 + 5 * (index % 6), index % 4);
      planted = cycle;
      if (t == 0) configure(REG_SCRUB_INTERVAL, REPEAT_INTERVAL);
      wait_pulse(cycle, cycle + 256 * REPEAT_INTERVAL, pilot_pulse);
      if (pilot_pulse < 0) begin
        fail($sformatf("scrubber never reported the pilot error in set %0d", pilot_set));
        finish_run();
      end
      if (pilot_pulse - planted < 12) fail($sformatf("repeat trial %0d planted its errors too close to the pilot step", t));
      expected = pilot_pulse + REPEAT_INTERVAL;

      // a plant trial arms the injection for its own store, after the pilot's write-back
      if (kind == 0) begin
        step(4);
        configure(REG_ERR_INJECT, inject_value(1, 0, 3 + 5 * (index % 6), index % 4));
      end
      if (cycle > expected + REPEAT_FIRST + index - 2)
        fail($sformatf("repeat trial %0d ran past its store slot", t));
      step_until(expected + REPEAT_FIRST + index - 2);
      request = make_store(target[kind][index], 16'hFFFF);
      send(request);
      wait_request(request);
      launched[kind][index] = request.accepted - expected;
      step_until(expected + 16);
      report[kind][index] = NO_REPORT;
      foreach (corrected_pulses[i])
        if (report[kind][index] == NO_REPORT && corrected_pulses[i] > expected - 16 && corrected_pulses[i] <= expected + 16)
          report[kind][index] = corrected_pulses[i] - expected;
    end
    configure(REG_SCRUB_INTERVAL, 0);
    wait_quiet();
    for (int i = 0; i < REPEAT_OFFSETS; i++)
      note($sformatf("port-1 repeat: store at %0d, plant reported at %0d, clear reported at %0d (%0d is none)",
                     launched[0][i], report[0][i], report[1][i], NO_REPORT));

    // the store slots are consecutive cycles, and the stores meet the read somewhere inside the sweep
    for (int k = 0; k < 2; k++)
      for (int i = 0; i < REPEAT_OFFSETS; i++)
        if (launched[k][i] != REPEAT_FIRST + i)
          fail($sformatf("%s trial store taken at %0d, expected %0d", kinds[k], launched[k][i], REPEAT_FIRST + i));
    for (int i = 0; i < REPEAT_OFFSETS; i++) begin
      if (report[0][i] != NO_REPORT) last_plant = i;
      if (report[1][i] != NO_REPORT && first_clear == REPEAT_OFFSETS) first_clear = i;
    end
    if (last_plant < 1 || first_clear > REPEAT_OFFSETS - 2)
      fail($sformatf("port-1 repeat sweep did not cross the scrub read (last plant report %0d, first clear report %0d)",
                     last_plant, first_clear));
    if (first_clear != last_plant + 1)
      fail($sformatf("scrub reports disagree: plant stores up to slot %0d were seen, clear stores from slot %0d",
                     last_plant, first_clear));
    for (int i = first_clear; i < REPEAT_OFFSETS; i++) begin
      if (report[1][i] == NO_REPORT) fail($sformatf("clear store at slot %0d, after the scrub read, hid the error", i));
      else if (usual == NO_REPORT) usual = report[1][i];
      else if (report[1][i] != usual)
        fail($sformatf("clear trial reported at %0d, others at %0d", report[1][i], usual));
    end
    for (int i = 0; i < first_clear; i++)
      if (report[1][i] != NO_REPORT) fail($sformatf("clear store at slot %0d, before the scrub read, left the error", i));
    // a store in L4 may make the scrubber repeat a read that the store did not meet, which delays the report by one
    for (int i = 0; i <= last_plant; i++) begin
      if (report[0][i] == NO_REPORT) fail($sformatf("plant store at slot %0d, before the scrub read, was not seen", i));
      else if (report[0][i] != usual && report[0][i] != usual + 1)
        fail($sformatf("plant trial at slot %0d reported at %0d, the usual report is at %0d", i, report[0][i], usual));
    end
    if (last_plant >= 0 && usual != NO_REPORT && report[0][last_plant] != usual + 1)
      fail($sformatf("the store that wrote the row in the cycle of the scrub read (slot %0d) was reported at %0d, not through the repeat at %0d",
                     last_plant, report[0][last_plant], usual + 1));

    // the plant stores after the read left their error in place, and the clear stores left clean rows
    for (int i = 0; i < REPEAT_OFFSETS; i++) begin
      request = make_read(target[0][i]);
      send(request);
      wait_request(request);
      if (i > last_plant && pulses_between(corrected_pulses, request.accepted, request.answered) == 0)
        fail($sformatf("plant store at slot %0d left no error in the row", i));
      request = make_read(target[1][i]);
      send(request);
      wait_request(request);
      if (pulses_between(corrected_pulses, request.accepted, request.answered) != 0)
        fail($sformatf("clear store at slot %0d left an error in the row", i));
    end
    flush_and_check();
  endtask

  // Run selection
  initial begin
    string name;
    string part;
    bit known;
    rst_n = 1;
    clk = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    core_req_valid = 0;
    core_req_write = 0;
    core_req_id = 0;
    core_req_addr = 0;
    core_req_wdata = 0;
    core_req_wstrb = 0;
    core_rsp_ready = 0;
    fab_req_ready = 0;
    fab_rsp_valid = 0;
    fab_rsp_id = 0;
    fab_rsp_state = 0;
    fab_rsp_error = 0;
    fab_rsp_data = 0;
    fab_snp_valid = 0;
    fab_snp_opcode = 0;
    fab_snp_addr = 0;
    fab_snp_data = 0;
    fab_snprsp_ready = 0;
    watchdog_cycles = 400000;
    cycle = 0;
    since_release = 0;
    reset_checks = 0;
    reset_noise = 0;
    walk_done = 0;
    errors_expected = 0;
    failures = 0;
    first_failure = "";
    core_current = null;
    response_current = null;
    snoop_current = null;
    id_busy = 0;
    next_id = 0;
    fabric_id_open = 0;
    agent_open = 0;
    last_fabric_request = 0;
    record_responses = 0;
    held_core_response = 0;
    held_fabric_request = 0;
    held_snoop_answer = 0;
    store_percent = 40;
    partial_percent = 30;
    for (int n = 0; n < 4; n++) lock_enable[n] = 0;
    for (int s = 0; s < 256; s++) set_has_lock[s] = 0;
    pace_open();
    exclusive_percent = 100;
    modified_percent = 0;

    period_ns = 12.5;
    if (!$value$plusargs("period_ns=%f", period_ns)) note("no +period_ns, using 12.5 ns");
    if (!$value$plusargs("test=%s", name)) name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    test_name = name;
    random_state = 64'h9e3779b97f4a7c15 ^ (64'(seed) * 64'hbf58476d1ce4e5b9);
    if (random_state == 0) random_state = 1;
    if (!$value$plusargs("fabric_order_fault=%d", fabric_order_fault)) fabric_order_fault = 0;

    // a run names one test, or several separated by commas that run one after the other
    part_names.delete();
    part = "";
    foreach (name[i]) begin
      if (name[i] == ",") begin
        part_names.push_back(part);
        part = "";
      end else begin
        part = {part, string'(name[i])};
      end
    end
    part_names.push_back(part);
    foreach (part_names[i]) begin
      known = 0;
      foreach (test_names[k]) if (test_names[k] == part_names[i]) known = 1;
      if (!known) begin
        fail($sformatf("unknown test %s", part_names[i]));
        finish_run();
      end
    end
    clock_running = 1;
  end

  // Each test has its own initial block, which keeps the simulator's code for each test apart; the parts of a run
  // take turns through part_running
  initial begin
    wait (clock_running);
    foreach (part_names[i]) begin
      if (part_names.size() > 1) part_label = {part_names[i], ": "};
      errors_expected = 0;
      request_credits = -1;
      for (int k = 0; k < TEST_NAMES; k++) if (test_names[k] == part_names[i]) part_running = k;
      wait (part_running < 0);
    end
    finish_run();
  end

  initial begin
    wait (clock_running);
    forever begin
      wait (part_running == 0);
      test_workload();
      part_running = -1;
    end
  end

  initial begin
    wait (clock_running);
    forever begin
      wait (part_running == 1);
      test_reset();
      part_running = -1;
    end
  end

  initial begin
    wait (clock_running);
    forever begin
      wait (part_running == 2);
      test_random();
      part_running = -1;
    end
  end

  initial begin
    wait (clock_running);
    forever begin
      wait (part_running == 3);
      test_lock_preload();
      part_running = -1;
    end
  end

  initial begin
    wait (clock_running);
    forever begin
      wait (part_running == 4);
      test_queue_full();
      part_running = -1;
    end
  end

  initial begin
    wait (clock_running);
    forever begin
      wait (part_running == 5);
      test_errors();
      part_running = -1;
    end
  end

  initial begin
    wait (clock_running);
    forever begin
      wait (part_running == 6);
      test_snoop_race();
      part_running = -1;
    end
  end

  initial begin
    wait (clock_running);
    forever begin
      wait (part_running == 7);
      test_partial();
      part_running = -1;
    end
  end

  initial begin
    wait (clock_running);
    forever begin
      wait (part_running == 8);
      test_backpressure();
      part_running = -1;
    end
  end

  initial begin
    wait (clock_running);
    forever begin
      wait (part_running == 9);
      test_scrub_race();
      part_running = -1;
    end
  end

  initial begin
    wait (clock_running);
    forever begin
      wait (part_running == 10);
      test_store_snoop();
      part_running = -1;
    end
  end

  initial begin
    wait (clock_running);
    forever begin
      wait (part_running == 11);
      test_set_misses();
      part_running = -1;
    end
  end

  initial begin
    wait (clock_running);
    forever begin
      wait (part_running == 12);
      test_refill_order();
      part_running = -1;
    end
  end

  initial begin
    wait (clock_running);
    forever begin
      wait (part_running == 13);
      test_snoop_unlock();
      part_running = -1;
    end
  end

  initial begin
    wait (clock_running);
    forever begin
      wait (part_running == 14);
      test_port1_repeat();
      part_running = -1;
    end
  end

  initial begin
    wait (clock_running);
    forever begin
      wait (part_running == 15);
      test_uncorrectable_store();
      part_running = -1;
    end
  end

  initial begin
    wait (clock_running);
    forever begin
      wait (part_running == 16);
      test_poison_writeback();
      part_running = -1;
    end
  end

  initial begin
    wait (clock_running);
    forever #(period_ns / 2) clk = ~clk;
  end

endmodule
