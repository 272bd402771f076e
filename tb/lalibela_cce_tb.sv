// Self-checking top-level testbench of Lalibela-CCE
`timescale 1ns / 1ps

module lalibela_cce_tb;

  import cce_pkg::*;
  import cce_model_pkg::*;

  localparam int FLOWS = 1024;
  localparam int CANDIDATES = 4;
  localparam int HISTORY = 256;
  localparam int READY_RING = 64;
  localparam int READY_WINDOW = 48;
  localparam int MAX_ERRORS = 200;
  localparam int REPEATS_SHOWN = 3;
  localparam int LATENCY_LIMIT = 10;
  localparam int ROUND_ROBIN_ROUNDS = 16;
  localparam longint RUNNING_TOLERANCE = 3;
  localparam longint LATENESS_BOUND = 1024 * (SCAN_WAIT + 1) + 32;
  localparam longint LATENESS_SLACK = 160;
  localparam longint NEVER = -1;
  localparam longint FAR_PAST = -64'sd1000000000;
  localparam longint TIME_RANGE = 64'd1 << TIME_BITS;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  wire axi_phase;
  logic event_valid = 1'b0;
  wire event_ready;
  logic [63:0] event_data = 64'd0;
  wire upd_valid;
  logic upd_ready = 1'b0;
  wire [63:0] upd_data;
  logic [11:0] s_axi_awaddr = 12'd0;
  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [31:0] s_axi_wdata = 32'd0;
  logic [3:0] s_axi_wstrb = 4'd0;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = 12'd0;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic s_axi_aresetn = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;

  lalibela_cce dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_phase(axi_phase),
    .event_valid(event_valid),
    .event_ready(event_ready),
    .event_data(event_data),
    .upd_valid(upd_valid),
    .upd_ready(upd_ready),
    .upd_data(upd_data),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_aresetn(s_axi_aresetn),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run options
  string test_name = "workload";
  int unsigned seed = 1;
  real period_ns = 1.25;
  real drive_delay = 0.125;
  longint cycle_limit = 2000000;

  // Lanes as CONFIG reports them, the specification's value until it is read
  int lanes = 2;
  int flow_count = 512;
  bit lanes_known = 1'b0;

  function automatic int lane_of(input int flow);
    return flow_lane(flow, lanes);
  endfunction

  // The index-th valid flow ID, so that indices below flow_count cover every lane in turn
  function automatic int valid_flow(input int index);
    return flow_of(index % lanes, (index / lanes) % 256, lanes);
  endfunction

  function automatic int random_flow();
    return valid_flow(int'(random_below(flow_count)));
  endfunction

  // Clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.25;
    end
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // Errors
  int error_count = 0;
  longint cycle = 0;

  int error_repeats [string];

  // Repeats of one check are counted, and only the first few are printed
  function automatic string error_kind(input string message);
    string kind;
    kind = "";
    for (int i = 0; i < message.len() && kind.len() < 28; i++) begin
      if (message[i] < "0" || message[i] > "9") kind = {kind, message.substr(i, i)};
    end
    return kind;
  endfunction

  function automatic void fail(input string message);
    string kind;
    kind = error_kind(message);
    error_count++;
    if (!error_repeats.exists(kind)) error_repeats[kind] = 0;
    error_repeats[kind]++;
    if (error_repeats[kind] <= REPEATS_SHOWN) $display("ERROR %s cycle %0d: %s", test_name, cycle, message);
    if (error_count >= MAX_ERRORS) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // Random numbers, independent of the simulator's own generator
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic int unsigned random_below(input int unsigned limit);
    if (limit == 0) return 0;
    return random32() % limit;
  endfunction

  function automatic bit random_percent(input int unsigned percent);
    return random_below(100) < percent;
  endfunction

  // Samples of the outputs in the middle of each cycle
  logic smp_event_ready = 1'b0;
  logic smp_upd_valid = 1'b0;
  logic [63:0] smp_upd_data = 64'd0;
  logic smp_axi_phase = 1'b0;
  logic smp_awready = 1'b0;
  logic smp_wready = 1'b0;
  logic smp_bvalid = 1'b0;
  logic [1:0] smp_bresp = 2'd0;
  logic smp_arready = 1'b0;
  logic smp_rvalid = 1'b0;
  logic [31:0] smp_rdata = 32'd0;
  logic [1:0] smp_rresp = 2'd0;
  logic prev_axi_phase = 1'b0;
  logic prev_awready = 1'b0;
  logic prev_wready = 1'b0;
  logic prev_bvalid = 1'b0;
  logic [1:0] prev_bresp = 2'd0;
  logic prev_arready = 1'b0;
  logic prev_rvalid = 1'b0;
  logic [31:0] prev_rdata = 32'd0;
  logic [1:0] prev_rresp = 2'd0;
  bit monitor_armed = 1'b0;

  // Reset bookkeeping
  bit core_in_reset = 1'b1;
  longint core_release_cycle = 0;
  longint edges_since_core_release = 0;
  bit port_pin_low_1 = 1'b0;
  bit port_pin_low_2 = 1'b0;
  longint axi_edges_since_port_release = 1000;
  bit port_certainly_in_reset = 1'b0;
  bit port_falling = 1'b0;
  logic [4:0] port_fall_outputs = 5'd0;
  int port_fall_edges = 0;
  int late_writes = 0;
  bit clear_seen = 1'b0;
  bit axi_phase_started = 1'b0;
  bit axi_edge = 1'b0;
  bit check_core_first_answer = 1'b0;
  bit check_port_first_answer = 1'b0;
  int core_resets = 0;
  int port_resets = 0;

  // Handshakes at the current edge, for the drivers
  bit event_taken = 1'b0;
  bit hs_write = 1'b0;
  bit hs_aw = 1'b0;
  bit hs_w = 1'b0;
  bit monitor_aw_seen = 1'b0;
  bit monitor_w_seen = 1'b0;
  bit hs_b = 1'b0;
  bit hs_read = 1'b0;
  bit hs_r = 1'b0;
  logic [1:0] hs_bresp = 2'd0;
  logic [31:0] hs_rdata = 32'd0;
  logic [1:0] hs_rresp = 2'd0;

  // Register model
  logic [31:0] tick_value = 32'd256;
  logic [255:0] shadow_words [PROFILES];
  logic [255:0] version_words [PROFILES][$];
  longint version_aw_cycle [PROFILES][$];
  longint version_b_cycle [PROFILES][$];
  int lane_version [MAX_LANES][PROFILES];

  // Counter totals since the last core reset, and the totals at the last clear
  longint total_accepted = 0;
  longint total_updates = 0;
  longint total_timers = 0;
  longint total_malformed = 0;
  longint malformed_dropped_low = 0;
  longint history_accepted [HISTORY];
  longint history_updates [HISTORY];
  longint history_timers [HISTORY];
  longint clear_accepted_low = 0;
  longint clear_accepted_high = 0;
  longint clear_updates_low = 0;
  longint clear_updates_high = 0;
  longint clear_timers_low = 0;
  longint clear_timers_high = 0;
  longint clear_dropped_low = 0;
  longint clear_dropped_high = 0;
  longint malformed_sequence [$];

  // Register-port transfers seen by the monitor
  bit write_outstanding = 1'b0;
  logic [11:0] outstanding_write_address = 12'd0;
  logic [31:0] outstanding_write_data = 32'd0;
  logic [3:0] outstanding_write_strobe = 4'd0;
  longint outstanding_write_aw_cycle = 0;
  bit response_b_taken = 1'b1;
  bit read_outstanding = 1'b0;
  logic [11:0] outstanding_read_address = 12'd0;
  longint outstanding_read_cycle = 0;
  bit response_r_taken = 1'b1;
  bit last_write_performed = 1'b0;
  int writes_performed = 0;
  int reads_checked = 0;
  longint last_read_hs_cycle = 0;
  longint last_read_rise_cycle = 0;
  longint axi_edge_count = 0;
  longint write_taken_edge = 0;
  longint read_taken_edge = 0;
  bit write_answered = 1'b0;
  longint write_answer_cycle = 0;
  bit read_answered = 1'b0;
  bit read_with_write = 1'b0;
  bit read_before_write = 1'b0;
  bit port_pin_low_in_transfer = 1'b0;
  int reads_with_write = 0;
  int reads_before_write = 0;

  // Time model: TIME during cycle c is value + floor((c - anchor) / tick), anchor within [low, high]
  bit time_valid = 1'b0;
  bit time_stopped = 1'b0;
  longint time_anchor_low = 0;
  longint time_anchor_high = 0;
  longint time_anchor_value = 0;
  longint time_tick = 256;
  longint time_valid_from = 0;
  longint time_hint = 0;
  longint last_tick_write_cycle = 0;

  // Flow model
  typedef struct packed {
    state_t s;
    timer_t t;
    logic [63:0] increase_low;
    logic [63:0] increase_high;
    logic [63:0] decay_low;
    logic [63:0] decay_high;
    logic increase_known;
    logic decay_known;
  } candidate_t;

  typedef struct packed {
    logic [1:0] kind;
    logic [2:0] profile;
    logic [31:0] argument;
    logic [63:0] accept_cycle;
    logic [63:0] sequence_number;
  } pending_t;

  candidate_t candidates [FLOWS][CANDIDATES];
  int candidate_count [FLOWS];
  pending_t pending [FLOWS][$];
  longint increase_due_since [FLOWS];
  longint decay_due_since [FLOWS];
  longint increase_low_reference [FLOWS];
  longint decay_low_reference [FLOWS];
  int pending_total = 0;
  int lane_pending [MAX_LANES];
  longint sequence_counter = 0;
  longint sequence_done = 0;
  longint last_accept_cycle = 0;

  // Update stream
  bit update_holding = 1'b0;
  logic [63:0] update_hold_data = 64'd0;
  longint update_present_cycle = 0;
  longint ready_ring [READY_RING];
  longint ready_count = 0;
  longint ready_low_cycles = 0;
  int max_latency = 0;
  bit latency_check = 1'b0;
  int updates_checked = 0;
  int timer_updates_checked = 0;
  int timer_updates_with_time = 0;
  longint max_timer_delay = 0;
  int ambiguous_updates = 0;
  bit round_robin_check = 1'b0;
  int round_robin_last_lane = -1;
  int round_robin_checked = 0;
  int round_robin_index = 0;
  bit round_robin_timer_seen [MAX_LANES];
  int round_robin_timer_ahead = 0;
  bit expect_event_ready_high = 1'b0;
  logic [63:0] last_update_word = 64'd0;

  // Timer updates per flow, and the order of a lane's timer updates while time stands still
  int flow_timer_updates [FLOWS];
  bit timer_order_check = 1'b0;
  int timer_order [MAX_LANES][$];

  // After a commit under a long stall, each lane's first 4 updates were surely issued before the commit edge (its
  // output queue) and the next 2 may have been (the merge's output register and skid buffer). The rest were not.
  localparam int QUEUE_ENTRIES = 4;
  localparam int MERGE_ENTRIES = 2;
  bit stall_commit_check = 1'b0;
  int stall_old_version [PROFILES];
  int stall_lane_updates [MAX_LANES];
  int stall_lane_old [MAX_LANES];
  bit stall_lane_new_seen [MAX_LANES];
  longint event_ready_low_cycles = 0;

  // Event source and update sink
  logic [63:0] source_queue [$];
  real source_rate = 1.0;
  real source_tokens = 0.0;
  bit source_hold_in_reset = 1'b0;
  int sink_mode = 0;
  int sink_ready_percent = 100;
  int sink_burst_left = 0;

  localparam int SINK_ALWAYS = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_STOPPED = 2;
  localparam int SINK_BURSTS = 3;
  localparam int SINK_TOGGLE = 4;

  // Register master
  bit write_request = 1'b0;
  logic [11:0] request_write_address = 12'd0;
  logic [31:0] request_write_data = 32'd0;
  logic [3:0] request_write_strobe = 4'd0;
  int request_write_lag = 0;
  bit read_request = 1'b0;
  logic [11:0] request_read_address = 12'd0;
  bit request_any_edge = 1'b0;
  bit read_on_first_half = 1'b0;
  bit read_on_second_half = 1'b0;
  bit write_done = 1'b0;
  bit write_aborted = 1'b0;
  logic [1:0] write_response = 2'd0;
  bit read_done = 1'b0;
  bit read_aborted = 1'b0;
  logic [1:0] read_response = 2'd0;
  logic [31:0] read_data = 32'd0;
  int write_phase = 0;
  int read_phase = 0;
  int write_lag_left = 0;
  int bready_wait = 0;
  int rready_wait = 0;
  int response_wait_max = 0;
  longint write_aw_cycle = 0;
  longint read_ar_cycle = 0;
  longint write_hs_cycle = 0;
  longint read_hs_cycle = 0;
  int master_timeout = 0;

  // Per-profile field helpers
  function automatic logic [255:0] current_active(input int profile);
    return version_words[profile][version_words[profile].size() - 1];
  endfunction

  function automatic longint floor_div(input longint a, input longint b);
    if (a >= 0) return a / b;
    return -((-a + b - 1) / b);
  endfunction

  // Time model
  function automatic longint time_low(input longint at_cycle);
    longint value;
    if (time_stopped) return time_anchor_value;
    value = time_anchor_value + floor_div(at_cycle - time_anchor_high, time_tick);
    return (value < 0) ? 0 : value;
  endfunction

  function automatic longint time_high(input longint at_cycle);
    longint value;
    if (time_stopped) return time_anchor_value;
    value = time_anchor_value + floor_div(at_cycle - time_anchor_low, time_tick);
    return (value < 0) ? 0 : value;
  endfunction

  function automatic longint unwrap_time(input logic [19:0] value);
    longint base;
    base = time_hint - (time_hint % TIME_RANGE) + longint'(value);
    if (base - time_hint > TIME_RANGE / 2) base -= TIME_RANGE;
    else if (time_hint - base > TIME_RANGE / 2) base += TIME_RANGE;
    if (base < 0) base += TIME_RANGE;
    return base;
  endfunction

  function automatic bit now_range(input longint lower_cycle, input longint upper_cycle, output longint now_low,
                                   output longint now_high);
    now_low = 0;
    now_high = 0;
    if (!time_valid || lower_cycle < time_valid_from) return 1'b0;
    if (upper_cycle < lower_cycle) upper_cycle = lower_cycle;
    now_low = time_low(lower_cycle);
    now_high = time_high(upper_cycle);
    return 1'b1;
  endfunction

  // Core reset of the whole model
  function automatic void model_core_reset();
    for (int f = 0; f < FLOWS; f++) begin
      candidates[f][0] = '0;
      candidate_count[f] = 1;
      pending[f].delete();
      increase_due_since[f] = NEVER;
      decay_due_since[f] = NEVER;
      flow_timer_updates[f] = 0;
    end
    for (int p = 0; p < PROFILES; p++) begin
      shadow_words[p] = profile_reset_words();
      version_words[p].delete();
      version_aw_cycle[p].delete();
      version_b_cycle[p].delete();
      version_words[p].push_back(profile_reset_words());
      version_aw_cycle[p].push_back(FAR_PAST);
      version_b_cycle[p].push_back(FAR_PAST);
      for (int l = 0; l < MAX_LANES; l++) begin
        lane_version[l][p] = 0;
      end
    end
    for (int l = 0; l < MAX_LANES; l++) begin
      lane_pending[l] = 0;
    end
    pending_total = 0;
    tick_value = 32'd256;
    time_valid = 1'b0;
    time_stopped = 1'b0;
    time_hint = 0;
    total_accepted = 0;
    total_updates = 0;
    total_timers = 0;
    total_malformed = 0;
    malformed_dropped_low = 0;
    malformed_sequence.delete();
    clear_accepted_low = 0;
    clear_accepted_high = 0;
    clear_updates_low = 0;
    clear_updates_high = 0;
    clear_timers_low = 0;
    clear_timers_high = 0;
    clear_dropped_low = 0;
    clear_dropped_high = 0;
    for (int i = 0; i < HISTORY; i++) begin
      history_accepted[i] = 0;
      history_updates[i] = 0;
      history_timers[i] = 0;
    end
    write_outstanding = 1'b0;
    read_outstanding = 1'b0;
    monitor_aw_seen = 1'b0;
    monitor_w_seen = 1'b0;
    response_b_taken = 1'b1;
    response_r_taken = 1'b1;
    update_holding = 1'b0;
    clear_seen = 1'b0;
    ready_count = 0;
    round_robin_last_lane = -1;
  endfunction

  // Versions of a profile that an update may have used
  function automatic void allowed_versions(input int profile, input longint lower_cycle, input longint present,
                                           input bit timer, input int lane, ref int list[$]);
    int certain;
    certain = 0;
    list.delete();
    for (int v = 1; v < version_words[profile].size(); v++) begin
      if (timer ? (version_b_cycle[profile][v] + 2 < lower_cycle) : (version_b_cycle[profile][v] <= lower_cycle)) begin
        certain = v;
      end
    end
    if (lane_version[lane][profile] > certain) certain = lane_version[lane][profile];
    list.push_back(certain);
    for (int v = certain + 1; v < version_words[profile].size(); v++) begin
      if (version_aw_cycle[profile][v] <= present) list.push_back(v);
    end

    // Issue order decides the version, not the accept and present cycles
    if (stall_commit_check && !timer) begin
      int position;
      position = stall_lane_updates[lane];
      list.delete();
      if (position < QUEUE_ENTRIES + MERGE_ENTRIES && !stall_lane_new_seen[lane]) list.push_back(stall_old_version[profile]);
      if (position >= QUEUE_ENTRIES) list.push_back(stall_old_version[profile] + 1);
    end
  endfunction

  function automatic void add_candidate(ref candidate_t list[$], input candidate_t c);
    foreach (list[i]) begin
      if (list[i] == c) return;
    end
    list.push_back(c);
  endfunction

  function automatic string describe_update(input logic [63:0] word);
    string text;
    text = $sformatf("cause %0d inc %0d dec %0d flow %0d rate %0d window %0d", word[63:62], word[61], word[60],
                     word[57:48], word[47:24], word[23:0]);
    if (word[59:58] != 2'd0) text = {text, " with bits 59:58 set"};
    return text;
  endfunction

  // Event update against the model
  function automatic void check_event_update(input int flow, input pending_t entry, input logic [63:0] word,
                                             input longint present);
    candidate_t next [$];
    int versions [$];
    int lane;
    int lowest_version;
    longint now_low;
    longint now_high;
    bit known;
    logic [63:0] expected;
    logic [63:0] first_expected;
    candidate_t first_candidate;
    bit have_first;
    bit profile_changed;

    lane = lane_of(flow);
    known = now_range(entry.accept_cycle + 1, present - 2, now_low, now_high);
    allowed_versions(int'(entry.profile), longint'(entry.accept_cycle), present, 1'b0, lane, versions);
    if (versions.size() > 1) ambiguous_updates++;
    lowest_version = 1 << 30;
    have_first = 1'b0;
    profile_changed = candidates[flow][0].s.valid && candidates[flow][0].s.profile != entry.profile;

    for (int c = 0; c < candidate_count[flow]; c++) begin
      foreach (versions[vi]) begin
        candidate_t candidate;
        profile_t fields;
        bit first;
        candidate = candidates[flow][c];
        fields = profile_fields(version_words[entry.profile][versions[vi]]);
        first = !candidate.s.valid;
        expected = apply_event(candidate.s, candidate.t, entry.kind, entry.argument, 10'(flow), entry.profile,
                               fields, now_low[19:0]);
        if (first || entry.kind == TYPE_CNP) begin
          candidate.increase_low = now_low + longint'(fields.increase_period);
          candidate.increase_high = now_high + longint'(fields.increase_period);
          candidate.decay_low = now_low + longint'(fields.decay_period);
          candidate.decay_high = now_high + longint'(fields.decay_period);
          candidate.increase_known = known;
          candidate.decay_known = known;
        end
        if (!have_first) begin
          first_expected = expected;
          first_candidate = candidate;
          have_first = 1'b1;
        end
        if (expected == word) begin
          if (next.size() < CANDIDATES) add_candidate(next, candidate);
          if (versions[vi] < lowest_version) lowest_version = versions[vi];
        end
      end
    end

    if (stall_commit_check) begin
      if (next.size() != 0 && lowest_version == stall_old_version[entry.profile]) stall_lane_old[lane]++;
      else stall_lane_new_seen[lane] = 1'b1;
      stall_lane_updates[lane]++;
    end

    if (next.size() == 0) begin
      fail($sformatf("flow %0d event %0d (type %0d profile %0d argument 0x%08h, accepted %0d, presented %0d): expected %s, seen %s",
                     flow, entry.sequence_number, entry.kind, entry.profile, entry.argument, entry.accept_cycle,
                     present, describe_update(first_expected), describe_update(word)));
      next.push_back(first_candidate);
    end else if (lowest_version > lane_version[lane][entry.profile] && lowest_version < (1 << 30)) begin
      lane_version[lane][entry.profile] = lowest_version;
    end

    candidate_count[flow] = next.size();
    foreach (next[i]) begin
      candidates[flow][i] = next[i];
    end

    // Lateness clocks restart when the deadlines move or the profile changes
    if (entry.kind == TYPE_CNP) begin
      increase_due_since[flow] = NEVER;
      decay_due_since[flow] = NEVER;
    end else if (profile_changed) begin
      if (increase_due_since[flow] != NEVER) increase_due_since[flow] = cycle;
      if (decay_due_since[flow] != NEVER) decay_due_since[flow] = cycle;
      increase_low_reference[flow] = ready_low_cycles;
      decay_low_reference[flow] = ready_low_cycles;
    end
  endfunction

  // Timer update against the model
  function automatic void check_timer_update(input int flow, input logic [63:0] word, input longint present);
    candidate_t next [$];
    int versions [$];
    int lane;
    int lowest_version;
    longint lower_cycle;
    longint now_low;
    longint now_high;
    bit known;
    bit increase;
    bit decay;
    logic [63:0] expected;
    string reason;

    lane = lane_of(flow);
    increase = word[UPDATE_INCREASE_BIT];
    decay = word[UPDATE_DECAY_BIT];
    lower_cycle = (ready_count > READY_WINDOW) ? ready_ring[(ready_count - READY_WINDOW) % READY_RING] : core_release_cycle;
    known = now_range(lower_cycle, present - 2, now_low, now_high);
    lowest_version = 1 << 30;
    reason = "";
    expected = 64'd0;
    if (!increase && !decay) reason = "timer update with neither step";

    for (int c = 0; c < candidate_count[flow] && (increase || decay); c++) begin
      candidate_t candidate;
      candidate = candidates[flow][c];
      if (!candidate.s.valid) begin
        reason = "timer update for a flow that has seen no event";
        continue;
      end
      if (known && candidate.increase_known) begin
        if (increase && now_high < longint'(candidate.increase_low)) begin
          reason = $sformatf("increase applied before its deadline (deadline %0d..%0d, time %0d..%0d)",
                             candidate.increase_low, candidate.increase_high, now_low, now_high);
          continue;
        end
        if (!increase && now_low >= longint'(candidate.increase_high)) begin
          reason = $sformatf("due increase not applied (deadline %0d..%0d, time %0d..%0d)",
                             candidate.increase_low, candidate.increase_high, now_low, now_high);
          continue;
        end
      end
      if (known && candidate.decay_known) begin
        if (decay && now_high < longint'(candidate.decay_low)) begin
          reason = $sformatf("decay applied before its deadline (deadline %0d..%0d, time %0d..%0d)",
                             candidate.decay_low, candidate.decay_high, now_low, now_high);
          continue;
        end
        if (!decay && now_low >= longint'(candidate.decay_high)) begin
          reason = $sformatf("due decay not applied (deadline %0d..%0d, time %0d..%0d)",
                             candidate.decay_low, candidate.decay_high, now_low, now_high);
          continue;
        end
      end
      allowed_versions(int'(candidate.s.profile), lower_cycle, present, 1'b1, lane, versions);
      foreach (versions[vi]) begin
        candidate_t stepped;
        profile_t fields;
        stepped = candidate;
        fields = profile_fields(version_words[candidate.s.profile][versions[vi]]);
        expected = apply_timer_steps(stepped.s, stepped.t, increase, decay, 10'(flow), fields, now_low[19:0]);
        if (increase) begin
          stepped.increase_low = now_low + longint'(fields.increase_period);
          stepped.increase_high = now_high + longint'(fields.increase_period);
          stepped.increase_known = known;
        end
        if (decay) begin
          stepped.decay_low = now_low + longint'(fields.decay_period);
          stepped.decay_high = now_high + longint'(fields.decay_period);
          stepped.decay_known = known;
        end
        if (expected == word) begin
          if (next.size() < CANDIDATES) add_candidate(next, stepped);
          if (versions[vi] < lowest_version) lowest_version = versions[vi];
        end
      end
      if (next.size() == 0 && reason == "") reason = $sformatf("expected %s", describe_update(expected));
    end

    if (next.size() == 0) begin
      fail($sformatf("flow %0d timer update presented %0d: %s, seen %s", flow, present, reason, describe_update(word)));
      return;
    end
    if (lowest_version > lane_version[lane][next[0].s.profile] && lowest_version < (1 << 30)) begin
      lane_version[lane][next[0].s.profile] = lowest_version;
    end
    candidate_count[flow] = next.size();
    foreach (next[i]) begin
      candidates[flow][i] = next[i];
    end
    if (increase && increase_due_since[flow] != NEVER && present - increase_due_since[flow] > max_timer_delay) begin
      max_timer_delay = present - increase_due_since[flow];
    end
    if (decay && decay_due_since[flow] != NEVER && present - decay_due_since[flow] > max_timer_delay) begin
      max_timer_delay = present - decay_due_since[flow];
    end
    if (increase) increase_due_since[flow] = NEVER;
    if (decay) decay_due_since[flow] = NEVER;
    timer_updates_checked++;
    if (known) timer_updates_with_time++;
  endfunction

  // Lateness of due deadlines
  function automatic void check_lateness();
    longint now_low;
    now_low = time_low(cycle);
    for (int f = 0; f < FLOWS; f++) begin
      longint increase_high;
      longint decay_high;
      bit increase_known;
      bit decay_known;
      if (!candidates[f][0].s.valid) continue;
      increase_high = 0;
      decay_high = 0;
      increase_known = 1'b1;
      decay_known = 1'b1;
      for (int c = 0; c < candidate_count[f]; c++) begin
        if (longint'(candidates[f][c].increase_high) > increase_high) increase_high = candidates[f][c].increase_high;
        if (longint'(candidates[f][c].decay_high) > decay_high) decay_high = candidates[f][c].decay_high;
        increase_known &= candidates[f][c].increase_known;
        decay_known &= candidates[f][c].decay_known;
      end
      if (increase_known && now_low >= increase_high) begin
        if (increase_due_since[f] == NEVER) begin
          increase_due_since[f] = cycle;
          increase_low_reference[f] = ready_low_cycles;
        end else if ((cycle - increase_due_since[f]) - (ready_low_cycles - increase_low_reference[f])
                     > LATENESS_BOUND + LATENESS_SLACK) begin
          fail($sformatf("flow %0d increase deadline %0d due since cycle %0d not applied within %0d cycles",
                         f, increase_high, increase_due_since[f], LATENESS_BOUND));
          increase_due_since[f] = cycle;
          increase_low_reference[f] = ready_low_cycles;
        end
      end
      if (decay_known && now_low >= decay_high) begin
        if (decay_due_since[f] == NEVER) begin
          decay_due_since[f] = cycle;
          decay_low_reference[f] = ready_low_cycles;
        end else if ((cycle - decay_due_since[f]) - (ready_low_cycles - decay_low_reference[f])
                     > LATENESS_BOUND + LATENESS_SLACK) begin
          fail($sformatf("flow %0d decay deadline %0d due since cycle %0d not applied within %0d cycles",
                         f, decay_high, decay_due_since[f], LATENESS_BOUND));
          decay_due_since[f] = cycle;
          decay_low_reference[f] = ready_low_cycles;
        end
      end
    end
  endfunction

  // Event accepted at the event port
  function automatic void record_event(input logic [63:0] word);
    int flow;
    pending_t entry;
    total_accepted++;
    sequence_counter++;
    last_accept_cycle = cycle;
    if (event_malformed(word, lanes)) begin
      total_malformed++;
      malformed_sequence.push_back(sequence_counter);
      return;
    end
    flow = int'(word[EVENT_FLOW_LSB +: 10]);
    entry.kind = word[EVENT_TYPE_LSB +: 2];
    entry.profile = word[EVENT_PROFILE_LSB +: 3];
    entry.argument = word[31:0];
    entry.accept_cycle = cycle;
    entry.sequence_number = sequence_counter;
    pending[flow].push_back(entry);
    pending_total++;
    lane_pending[lane_of(flow)]++;
  endfunction

  // Update taken at the update port
  function automatic void record_update(input logic [63:0] word, input longint present);
    int flow;
    int lane;
    logic [1:0] cause;
    flow = int'(word[UPDATE_FLOW_LSB +: 10]);
    lane = lane_of(flow);
    cause = word[UPDATE_CAUSE_LSB +: 2];
    total_updates++;
    updates_checked++;
    if (word[59:58] != 2'd0) fail($sformatf("update bits 59:58 not zero: %s", describe_update(word)));

    // Lane order after a stall that filled every output queue
    // The first one or two updates come from the merge's output register and skid buffer, and the next 4 x lanes
    // are the queues' contents, so updates 3 to 4 x lanes + 1 are surely taken with every queue holding one.
    if (round_robin_check) begin
      round_robin_index++;
      if (round_robin_index >= 4 && round_robin_index <= 4 * lanes + 1) begin
        if (lane != (round_robin_last_lane + 1) % lanes) begin
          fail($sformatf("merge served lane %0d after lane %0d with every output queue holding updates", lane,
                         round_robin_last_lane));
        end
        round_robin_checked++;
      end
      if (round_robin_index >= 3 && round_robin_index <= 4 * lanes + 1) begin
        if (cause == TYPE_TIMER) begin
          round_robin_timer_seen[lane] = 1'b1;
        end else if (round_robin_timer_seen[lane]) begin
          round_robin_timer_ahead++;
          round_robin_timer_seen[lane] = 1'b0;
        end
      end
    end
    round_robin_last_lane = lane;

    if (cause == TYPE_TIMER) begin
      total_timers++;
      flow_timer_updates[flow]++;
      if (timer_order_check) timer_order[lane].push_back(flow);
      check_timer_update(flow, word, present);
      return;
    end
    if (pending[flow].size() == 0) begin
      if (word == last_update_word) fail($sformatf("update transferred twice: %s", describe_update(word)));
      else fail($sformatf("update with no pending event: %s", describe_update(word)));
      last_update_word = word;
      return;
    end
    last_update_word = word;
    begin
      pending_t entry;
      int latency;
      entry = pending[flow].pop_front();
      pending_total--;
      lane_pending[lane]--;
      if (entry.sequence_number > sequence_done) sequence_done = entry.sequence_number;
      if (entry.kind != cause) begin
        fail($sformatf("flow %0d event %0d of type %0d answered with cause %0d", flow, entry.sequence_number,
                       entry.kind, cause));
      end
      // Counted in edges, from the edge that took the event to the edge at which upd_valid rose
      latency = int'(present - longint'(entry.accept_cycle)) - 1;
      if (latency_check) begin
        if (latency > max_latency) max_latency = latency;
        if (latency > LATENCY_LIMIT) begin
          fail($sformatf("flow %0d latency %0d cycles on an idle engine, limit %0d", flow, latency, LATENCY_LIMIT));
        end
      end
      check_event_update(flow, entry, word, present);
    end
  endfunction

  // Register model: write performed at the edge that ends the cycle in which bvalid rose
  function automatic void perform_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                        input longint aw_cycle);
    reg_kind_t kind;
    kind = register_kind(address);
    writes_performed++;
    case (kind)
      REG_TICK: begin
        tick_value = masked_write(tick_value, data, strobe, 32'h0000_FFFF);
        time_valid = 1'b0;
        last_tick_write_cycle = cycle;
      end
      REG_COMMIT: begin
        if (strobe[0]) begin
          for (int p = 0; p < PROFILES; p++) begin
            if (data[p]) begin
              version_words[p].push_back(shadow_words[p]);
              version_aw_cycle[p].push_back(aw_cycle);
              version_b_cycle[p].push_back(cycle);
            end
          end
        end
      end
      REG_COUNTER: begin
        if (strobe != 4'd0) begin
          case ({address[11:2], 2'b00})
            ADDR_ACCEPTED: begin
              clear_accepted_low = history_accepted[(cycle - 2) % HISTORY];
              clear_accepted_high = total_accepted;
            end
            ADDR_DROPPED: begin
              clear_dropped_low = malformed_dropped_low;
              clear_dropped_high = total_malformed;
            end
            ADDR_UPDATES: begin
              clear_updates_low = history_updates[(cycle - 2) % HISTORY];
              clear_updates_high = total_updates;
            end
            default: begin
              clear_timers_low = history_timers[(cycle - 2) % HISTORY];
              clear_timers_high = total_timers;
            end
          endcase
        end
      end
      REG_SHADOW: begin
        int profile;
        int word;
        profile = int'(address[7:5]);
        word = int'(address[4:2]);
        shadow_words[profile][word*32 +: 32] = masked_write(shadow_words[profile][word*32 +: 32], data, strobe,
                                                            profile_word_mask(word));
      end
      default: begin
      end
    endcase
  endfunction

  function automatic bit counter_in_range(input longint value, input longint low, input longint high);
    return value >= low && value <= high;
  endfunction

  // Register read against the model; the value was sampled between the handshake and the response
  function automatic void check_read(input logic [11:0] address, input logic [31:0] data, input logic [1:0] response,
                                     input longint hs_cycle, input longint rise_cycle);
    reg_kind_t kind;
    logic [31:0] expected;
    bit exact;
    longint low;
    longint high;
    longint early;
    string name;
    kind = register_kind(address);
    exact = 1'b1;
    expected = 32'd0;
    early = hs_cycle - 4;
    if (early < cycle - HISTORY + 8) early = cycle - HISTORY + 8;
    name = $sformatf("read 0x%03h", address);
    reads_checked++;
    if (response != ((kind == REG_UNMAPPED) ? RESP_SLVERR : RESP_OKAY)) begin
      fail($sformatf("%s: response %0d, expected %0d", name, response, (kind == REG_UNMAPPED) ? RESP_SLVERR : RESP_OKAY));
    end
    case (kind)
      REG_ID: expected = ID_VALUE;
      REG_CONFIG: begin
        if (!lanes_known) begin
          if (data[11:8] < 4'd2 || data[11:8] > 4'(MAX_LANES)) begin
            fail($sformatf("%s: CONFIG 0x%08h gives %0d lanes, expected 2 to %0d", name, data, data[11:8], MAX_LANES));
          end else begin
            lanes = int'(data[11:8]);
            flow_count = lanes * 256;
            lanes_known = 1'b1;
          end
        end
        expected = config_value(lanes);
      end
      REG_TICK: expected = tick_value & 32'h0000_FFFF;
      REG_COMMIT: expected = 32'd0;
      REG_STATUS: begin
        if (data[31:1] != 31'd0) fail($sformatf("%s: STATUS 0x%08h has bits above 0 set", name, data));
        exact = 1'b0;
        if (clear_seen && hs_cycle > core_release_cycle + 540 && data[0] != 1'b1) begin
          fail($sformatf("%s: STATUS ready 0 after the memory clear", name));
        end
        if (rise_cycle < core_release_cycle + 500 && data[0] != 1'b0) begin
          fail($sformatf("%s: STATUS ready 1 during the memory clear", name));
        end
      end
      REG_TIME: begin
        exact = 1'b0;
        if (data[31:20] != 12'd0) fail($sformatf("%s: TIME 0x%08h has bits above 19 set", name, data));
        if (time_valid && hs_cycle - 1 >= time_valid_from) begin
          longint value;
          value = unwrap_time(data[19:0]);
          if (value < time_low(hs_cycle - 1) || value > time_high(rise_cycle)) begin
            fail($sformatf("%s: TIME %0d, expected %0d..%0d", name, data[19:0], time_low(hs_cycle - 1) % TIME_RANGE,
                           time_high(rise_cycle) % TIME_RANGE));
          end
          time_hint = value;
        end
      end
      REG_COUNTER: begin
        exact = 1'b0;
        case ({address[11:2], 2'b00})
          ADDR_ACCEPTED: begin
            low = history_accepted[early % HISTORY] - clear_accepted_high;
            high = total_accepted - clear_accepted_low;
          end
          ADDR_DROPPED: begin
            low = malformed_dropped_low - clear_dropped_high;
            high = total_malformed - clear_dropped_low;
          end
          ADDR_UPDATES: begin
            low = history_updates[early % HISTORY] - clear_updates_high;
            high = total_updates - clear_updates_low;
          end
          default: begin
            low = history_timers[early % HISTORY] - clear_timers_high;
            high = total_timers - clear_timers_low;
          end
        endcase
        if (low < 0) low = 0;
        if (!counter_in_range(longint'(data), low, high)) begin
          fail($sformatf("%s: counter %0d, expected %0d..%0d", name, data, low, high));
        end
      end
      REG_SHADOW: expected = shadow_words[address[7:5]][address[4:2]*32 +: 32];
      REG_ACTIVE: expected = current_active(int'(address[7:5]))[address[4:2]*32 +: 32];
      default: expected = 32'd0;
    endcase
    if (exact && data != expected) begin
      fail($sformatf("%s: data 0x%08h, expected 0x%08h", name, data, expected));
    end
  endfunction

  // Port trace for failure reports, printed over the cycles that +trace_from and +trace_to give
  longint trace_from = -1;
  longint trace_to = -1;

  function automatic void print_trace();
    $display("- trace %0d rst_n %0d aresetn %0d phase %0d aw %0d/%0d %03h w %0d/%0d %08h/%h b %0d/%0d %0d ar %0d/%0d %03h r %0d/%0d %08h %0d",
             cycle, rst_n, s_axi_aresetn, axi_phase, s_axi_awvalid, s_axi_awready, s_axi_awaddr, s_axi_wvalid,
             s_axi_wready, s_axi_wdata, s_axi_wstrb, s_axi_bvalid, s_axi_bready, s_axi_bresp, s_axi_arvalid,
             s_axi_arready, s_axi_araddr, s_axi_rvalid, s_axi_rready, s_axi_rdata, s_axi_rresp);
  endfunction

  // Output checks in the middle of each cycle
  always @(negedge clk) begin
    if (cycle >= trace_from && cycle <= trace_to) print_trace();
    prev_axi_phase = smp_axi_phase;
    prev_awready = smp_awready;
    prev_wready = smp_wready;
    prev_bvalid = smp_bvalid;
    prev_bresp = smp_bresp;
    prev_arready = smp_arready;
    prev_rvalid = smp_rvalid;
    prev_rdata = smp_rdata;
    prev_rresp = smp_rresp;
    smp_event_ready = event_ready;
    smp_upd_valid = upd_valid;
    smp_upd_data = upd_data;
    smp_axi_phase = axi_phase;
    smp_awready = s_axi_awready;
    smp_wready = s_axi_wready;
    smp_bvalid = s_axi_bvalid;
    smp_bresp = s_axi_bresp;
    smp_arready = s_axi_arready;
    smp_rvalid = s_axi_rvalid;
    smp_rdata = s_axi_rdata;
    smp_rresp = s_axi_rresp;
    if (monitor_armed) monitor_cycle();
  end

  function automatic void monitor_cycle();

    // Everything low while the core reset is in effect
    if (!rst_n) begin
      if (smp_event_ready || smp_upd_valid || smp_axi_phase || smp_awready || smp_wready || smp_bvalid ||
          smp_arready || smp_rvalid) begin
        fail($sformatf("output high while rst_n is low: event_ready %0d upd_valid %0d axi_phase %0d awready %0d wready %0d bvalid %0d arready %0d rvalid %0d",
                       smp_event_ready, smp_upd_valid, smp_axi_phase, smp_awready, smp_wready, smp_bvalid,
                       smp_arready, smp_rvalid));
      end
      return;
    end

    // Divider phase alternates once it has started
    if (axi_phase_started && smp_axi_phase == prev_axi_phase) begin
      fail($sformatf("axi_phase %0d in two cycles running", smp_axi_phase));
    end
    if (smp_axi_phase) axi_phase_started = 1'b1;

    // Outputs kept after s_axi_aresetn falls until the synchronized reset takes them low, at the second or third
    // axi_clk edge after the fall
    if (port_falling) begin
      logic [4:0] outputs;
      outputs = {smp_awready, smp_wready, smp_arready, smp_bvalid, smp_rvalid};
      if (port_fall_edges < 2 && outputs != port_fall_outputs) begin
        fail($sformatf("awready wready arready bvalid rvalid %b became %b %0d axi_clk edges after s_axi_aresetn fell, before the synchronized reset",
                       port_fall_outputs, outputs, port_fall_edges));
      end
      if (port_fall_edges == 2 && (outputs & ~port_fall_outputs) != 5'd0) begin
        fail($sformatf("awready wready arready bvalid rvalid %b rose to %b while s_axi_aresetn was low",
                       port_fall_outputs, outputs));
      end
    end

    // Register-port outputs change only at axi_clk edges, unless test mode routes the reset pin straight through
    if (!prev_axi_phase && edges_since_core_release > 1 && !test_mode) begin
      if (smp_awready != prev_awready || smp_wready != prev_wready || smp_arready != prev_arready ||
          smp_bvalid != prev_bvalid || smp_rvalid != prev_rvalid || (smp_bvalid && smp_bresp != prev_bresp) ||
          (smp_rvalid && (smp_rdata != prev_rdata || smp_rresp != prev_rresp))) begin
        fail($sformatf("register-port output changed between axi_clk edges: awready %0d>%0d wready %0d>%0d arready %0d>%0d bvalid %0d>%0d rvalid %0d>%0d, %0d edges after rst_n, s_axi_aresetn %0d",
                       prev_awready, smp_awready, prev_wready, smp_wready, prev_arready, smp_arready, prev_bvalid,
                       smp_bvalid, prev_rvalid, smp_rvalid, edges_since_core_release, s_axi_aresetn));
      end
    end

    // Register port in reset, which test mode releases with the pin itself
    if (port_certainly_in_reset && !(test_mode && s_axi_aresetn) &&
        (smp_awready || smp_wready || smp_bvalid || smp_arready || smp_rvalid)) begin
      fail("register-port ready or valid high while the port is in reset");
    end

    // Memory clear and the first event_ready
    if (smp_event_ready && !clear_seen) begin
      clear_seen = 1'b1;
      if (edges_since_core_release < 514 || edges_since_core_release > 530) begin
        fail($sformatf("event_ready rose %0d cycles after rst_n rose, expected 514..530", edges_since_core_release));
      end
    end
    if (!smp_event_ready && clear_seen) begin
      event_ready_low_cycles++;
      if (expect_event_ready_high) fail("event_ready low while the offered load is within the engine's rate");
    end
  endfunction

  // Edge bookkeeping: handshakes of the cycle that just ended
  always @(posedge clk) begin
    edge_bookkeeping();
  end

  function automatic void edge_bookkeeping();
    bit b_rise;
    bit r_rise;
    event_taken = 1'b0;
    hs_write = 1'b0;
    hs_aw = 1'b0;
    hs_w = 1'b0;
    hs_b = 1'b0;
    hs_read = 1'b0;
    hs_r = 1'b0;
    axi_edge = 1'b0;

    if (!rst_n) begin
      if (!core_in_reset) begin
        core_in_reset = 1'b1;
        core_resets++;
      end
      model_core_reset();
      edges_since_core_release = 0;
      axi_phase_started = 1'b0;
      port_certainly_in_reset = 1'b0;
      port_falling = 1'b0;
      port_pin_low_1 = 1'b1;
      port_pin_low_2 = 1'b1;
      cycle++;
      return;
    end
    if (core_in_reset) begin
      core_in_reset = 1'b0;
      core_release_cycle = cycle;
      time_valid_from = cycle;
    end
    edges_since_core_release++;
    axi_edge = monitor_armed && smp_axi_phase;

    // Register-port reset tracking
    // The port is surely in reset after an axi_clk edge when its pin was low at the two edges before, because its
    // synchronizer may miss the first of them. A core reset clears the synchronizer as a low pin would.
    if (axi_edge) begin
      if (s_axi_aresetn) axi_edges_since_port_release++;
      if (s_axi_aresetn) port_falling = 1'b0;
      else port_fall_edges++;
      if (!s_axi_aresetn && (s_axi_awvalid || s_axi_wvalid || s_axi_arvalid)) begin
        fail($sformatf("master valid high at an axi_clk edge while s_axi_aresetn is low: awvalid %0d wvalid %0d arvalid %0d",
                       s_axi_awvalid, s_axi_wvalid, s_axi_arvalid));
      end
      port_certainly_in_reset = port_pin_low_1 && port_pin_low_2;
      port_pin_low_2 = port_pin_low_1;
      port_pin_low_1 = !s_axi_aresetn;
    end
    if (port_certainly_in_reset) begin
      monitor_aw_seen = 1'b0;
      monitor_w_seen = 1'b0;
      write_outstanding = 1'b0;
      read_outstanding = 1'b0;
      response_b_taken = 1'b1;
      response_r_taken = 1'b1;
    end

    // Event port
    if (monitor_armed && event_valid && smp_event_ready) begin
      event_taken = 1'b1;
      record_event(event_data);
    end

    // Update port
    if (monitor_armed && smp_upd_valid) begin
      if (!update_holding) begin
        update_present_cycle = cycle;
        update_hold_data = smp_upd_data;
        if (!clear_seen) fail($sformatf("update during the memory clear: %s", describe_update(smp_upd_data)));
      end else if (smp_upd_data != update_hold_data) begin
        fail($sformatf("upd_data changed before the transfer: %s then %s", describe_update(update_hold_data),
                       describe_update(smp_upd_data)));
        update_hold_data = smp_upd_data;
      end
      if (upd_ready) begin
        record_update(smp_upd_data, update_present_cycle);
        update_holding = 1'b0;
      end else begin
        update_holding = 1'b1;
      end
    end else if (update_holding) begin
      fail("upd_valid fell before the transfer");
      update_holding = 1'b0;
    end
    if (upd_ready) begin
      ready_ring[ready_count % READY_RING] = cycle;
      ready_count++;
    end else begin
      ready_low_cycles++;
    end

    // Register port: responses that rose in the cycle that just ended
    // A write whose bvalid rose before the synchronized reset is performed, even with the pin already low
    b_rise = monitor_armed && smp_bvalid && (!prev_bvalid || response_b_taken);
    r_rise = monitor_armed && smp_rvalid && (!prev_rvalid || response_r_taken);
    if (b_rise && !s_axi_aresetn) late_writes++;
    if (b_rise) begin
      response_b_taken = 1'b0;
      if (!write_outstanding) begin
        fail("bvalid with no complete write outstanding");
      end else begin
        logic [1:0] expected_response;
        if (read_outstanding && read_before_write) fail("write answered before the read taken while half of it was in");
        expected_response = (register_kind(outstanding_write_address) == REG_UNMAPPED) ? RESP_SLVERR : RESP_OKAY;
        if (smp_bresp != expected_response) begin
          fail($sformatf("write 0x%03h: response %0d, expected %0d", outstanding_write_address, smp_bresp,
                         expected_response));
        end
        perform_write(outstanding_write_address, outstanding_write_data, outstanding_write_strobe,
                      outstanding_write_aw_cycle);
        last_write_performed = 1'b1;
        write_answered = 1'b1;
        write_answer_cycle = cycle;
      end
    end
    if (r_rise) begin
      response_r_taken = 1'b0;
      if (!read_outstanding) begin
        fail("rvalid with no read outstanding");
      end else begin
        read_answered = 1'b1;
        if (read_with_write && !(write_answered && write_answer_cycle < cycle)) begin
          fail($sformatf("read of 0x%03h answered before the write of 0x%03h taken at the same edge",
                         outstanding_read_address, outstanding_write_address));
        end
        last_read_hs_cycle = outstanding_read_cycle;
        last_read_rise_cycle = cycle;
        check_read(outstanding_read_address, smp_rdata, smp_rresp, outstanding_read_cycle, cycle);
      end
    end

    // Register port: handshakes at axi_clk edges
    if (axi_edge) begin
      bit idle;
      bit settled;
      bit hs_ar;
      axi_edge_count++;
      idle = !monitor_aw_seen && !monitor_w_seen && !write_outstanding && !read_outstanding && response_b_taken &&
             response_r_taken;
      if (idle) port_pin_low_in_transfer = 1'b0;
      if (!s_axi_aresetn) port_pin_low_in_transfer = 1'b1;
      settled = edges_since_core_release >= 9 && s_axi_aresetn && axi_edges_since_port_release >= 4;

      // Ready outputs while idle and while a response is pending
      if (idle && settled && !(smp_awready && smp_wready && smp_arready)) begin
        fail($sformatf("register port idle with awready %0d wready %0d arready %0d", smp_awready, smp_wready,
                       smp_arready));
      end
      if ((write_outstanding || read_outstanding) && (smp_awready || smp_wready || smp_arready)) begin
        fail($sformatf("awready %0d wready %0d arready %0d while a response is pending", smp_awready, smp_wready,
                       smp_arready));
      end

      // Each response in the axi_clk cycle after its request
      if (!port_pin_low_in_transfer && write_outstanding && !write_answered && axi_edge_count > write_taken_edge) begin
        fail($sformatf("write 0x%03h taken %0d axi_clk edges ago not answered", outstanding_write_address,
                       axi_edge_count - write_taken_edge));
        write_answered = 1'b1;
      end
      if (!port_pin_low_in_transfer && read_outstanding && !read_answered && !read_with_write &&
          axi_edge_count > read_taken_edge) begin
        fail($sformatf("read 0x%03h taken %0d axi_clk edges ago not answered", outstanding_read_address,
                       axi_edge_count - read_taken_edge));
        read_answered = 1'b1;
      end

      hs_aw = s_axi_awvalid && smp_awready;
      hs_w = s_axi_wvalid && smp_wready;
      hs_ar = s_axi_arvalid && smp_arready;
      if (hs_aw) begin
        if (monitor_aw_seen) fail("second write address taken before the write was complete");
        monitor_aw_seen = 1'b1;
        outstanding_write_address = s_axi_awaddr;
        outstanding_write_aw_cycle = write_aw_cycle;
      end
      if (hs_w) begin
        if (monitor_w_seen) fail("second write data taken before the write was complete");
        monitor_w_seen = 1'b1;
        outstanding_write_data = s_axi_wdata;
        outstanding_write_strobe = s_axi_wstrb;
      end
      if (monitor_aw_seen && monitor_w_seen) begin
        hs_write = 1'b1;
        monitor_aw_seen = 1'b0;
        monitor_w_seen = 1'b0;
        write_outstanding = 1'b1;
        write_answered = 1'b0;
        write_taken_edge = axi_edge_count;
        write_hs_cycle = cycle;
      end
      if (hs_ar) begin
        hs_read = 1'b1;
        read_outstanding = 1'b1;
        read_answered = 1'b0;
        read_with_write = hs_write;
        read_before_write = monitor_aw_seen || monitor_w_seen;
        if (read_with_write) reads_with_write++;
        if (read_before_write) reads_before_write++;
        read_taken_edge = axi_edge_count;
        outstanding_read_address = s_axi_araddr;
        outstanding_read_cycle = cycle;
        read_hs_cycle = cycle;
      end
      if (hs_aw || hs_w || hs_ar) begin
        if (check_core_first_answer) begin
          check_core_first_answer = 1'b0;
          if (edges_since_core_release > 9) begin
            fail($sformatf("first register transfer after rst_n at edge %0d, expected by edge 9",
                           edges_since_core_release));
          end
        end
        if (check_port_first_answer) begin
          int first_edge;
          check_port_first_answer = 1'b0;
          first_edge = test_mode ? 2 : 4;
          if (axi_edges_since_port_release > first_edge) begin
            fail($sformatf("first register transfer after s_axi_aresetn at axi_clk edge %0d, expected by edge %0d",
                           axi_edges_since_port_release, first_edge));
          end
        end
      end
      if (smp_bvalid && s_axi_bready) begin
        hs_b = 1'b1;
        hs_bresp = smp_bresp;
        response_b_taken = 1'b1;
        write_outstanding = 1'b0;
      end
      if (smp_rvalid && s_axi_rready) begin
        hs_r = 1'b1;
        hs_rdata = smp_rdata;
        hs_rresp = smp_rresp;
        response_r_taken = 1'b1;
        read_outstanding = 1'b0;
      end
    end

    // Malformed events are surely dropped once a later event has left or the engine is idle
    while (malformed_sequence.size() > 0 && malformed_sequence[0] < sequence_done) begin
      void'(malformed_sequence.pop_front());
      malformed_dropped_low++;
    end
    if (pending_total == 0 && cycle - last_accept_cycle > 64) begin
      malformed_sequence.delete();
      malformed_dropped_low = total_malformed;
    end

    // Counter history at the start of the next cycle
    history_accepted[(cycle + 1) % HISTORY] = total_accepted;
    history_updates[(cycle + 1) % HISTORY] = total_updates;
    history_timers[(cycle + 1) % HISTORY] = total_timers;

    if (time_valid && cycle % 64 == 0) check_lateness();
    cycle++;
  endfunction

  // Event source
  function automatic void source_step();
    if (event_taken) event_valid = 1'b0;
    if (!rst_n && !source_hold_in_reset) event_valid = 1'b0;

    // A held word does not build up credit for a burst afterwards
    source_tokens += source_rate;
    if (event_valid && source_tokens > 1.0) source_tokens = 1.0;
    if (!event_valid && source_queue.size() > 0 && source_tokens >= 1.0 && (rst_n || source_hold_in_reset)) begin
      event_data = source_queue.pop_front();
      event_valid = 1'b1;
      source_tokens -= 1.0;
    end else if (!event_valid) begin
      event_data = {random32(), random32()};
    end
  endfunction

  // Update sink
  function automatic void sink_step();
    case (sink_mode)
      SINK_ALWAYS: upd_ready = 1'b1;
      SINK_RANDOM: upd_ready = random_percent(sink_ready_percent);
      SINK_STOPPED: upd_ready = 1'b0;
      SINK_TOGGLE: upd_ready = !upd_ready;
      default: begin
        if (sink_burst_left == 0) begin
          upd_ready = !upd_ready;
          sink_burst_left = upd_ready ? 1 + random_below(60) : 1 + random_below(30);
        end
        sink_burst_left--;
      end
    endcase
  endfunction

  // Input drivers, a little after each clk edge
  always begin
    @(posedge clk);
    #(drive_delay);
    traffic_step();
    source_step();
    sink_step();
    master_step();
  end

  function automatic int response_wait();
    return (response_wait_max > 0) ? random_below(response_wait_max + 1) : 0;
  endfunction

  // The master is reset with either reset, and holds its valids low from the instant the reset pin falls
  function automatic void master_reset();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    if (write_phase != 0) begin
      write_phase = 0;
      write_aborted = 1'b1;
      write_done = 1'b1;
    end
    if (read_phase != 0 || read_on_first_half || read_on_second_half) begin
      read_phase = 0;
      read_aborted = 1'b1;
      read_done = 1'b1;
    end
    read_on_first_half = 1'b0;
    read_on_second_half = 1'b0;
  endfunction

  function automatic void master_step();
    if (!rst_n || !s_axi_aresetn) begin
      master_reset();
      return;
    end
    if (!axi_edge && !request_any_edge) return;

    // Write channel
    if (write_phase == 1) begin
      if (hs_aw) s_axi_awvalid = 1'b0;
      if (hs_w) s_axi_wvalid = 1'b0;
      if (hs_write) begin
        write_phase = 2;
        bready_wait = response_wait();
        s_axi_bready = (bready_wait == 0);
      end else begin
        if ((hs_aw || hs_w) && read_on_first_half) begin
          read_on_first_half = 1'b0;
          read_request = 1'b1;
        end
        if (write_lag_left > 0) begin
          write_lag_left--;
          if (write_lag_left == 0) begin
            if (request_write_lag > 0) s_axi_wvalid = 1'b1;
            else s_axi_awvalid = 1'b1;
            if (read_on_second_half) begin
              read_on_second_half = 1'b0;
              read_request = 1'b1;
            end
          end
        end
        master_timeout++;
      end
    end else if (write_phase == 2) begin
      if (hs_b) begin
        s_axi_bready = 1'b0;
        write_response = hs_bresp;
        write_phase = 0;
        write_done = 1'b1;
      end else begin
        if (bready_wait > 0) bready_wait--;
        if (bready_wait == 0) s_axi_bready = 1'b1;
        master_timeout++;
      end
    end

    // Read channel
    if (read_phase == 1) begin
      if (hs_read) begin
        s_axi_arvalid = 1'b0;
        read_phase = 2;
        rready_wait = response_wait();
        s_axi_rready = (rready_wait == 0);
      end else begin
        master_timeout++;
      end
    end else if (read_phase == 2) begin
      if (hs_r) begin
        s_axi_rready = 1'b0;
        read_data = hs_rdata;
        read_response = hs_rresp;
        read_phase = 0;
        read_done = 1'b1;
      end else begin
        if (rready_wait > 0) rready_wait--;
        if (rready_wait == 0) s_axi_rready = 1'b1;
        master_timeout++;
      end
    end

    // New requests
    if (write_phase == 0 && write_request) begin
      write_request = 1'b0;
      s_axi_awaddr = request_write_address;
      s_axi_wdata = request_write_data;
      s_axi_wstrb = request_write_strobe;
      write_lag_left = (request_write_lag < 0) ? -request_write_lag : request_write_lag;
      s_axi_awvalid = (request_write_lag >= 0);
      s_axi_wvalid = (request_write_lag <= 0);
      write_aw_cycle = cycle;
      write_phase = 1;
      last_write_performed = 1'b0;
      master_timeout = 0;
    end
    if (read_phase == 0 && read_request) begin
      read_request = 1'b0;
      s_axi_araddr = request_read_address;
      s_axi_arvalid = 1'b1;
      read_ar_cycle = cycle;
      read_phase = 1;
      master_timeout = 0;
    end
    if (!write_request && !read_request) request_any_edge = 1'b0;
    if (master_timeout > 200) begin
      fail($sformatf("register transfer not answered: write phase %0d read phase %0d", write_phase, read_phase));
      master_timeout = 0;
    end
  endfunction

  // Register access tasks
  task automatic start_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                             input int lag = 0);
    request_write_address = address;
    request_write_data = data;
    request_write_strobe = strobe;
    request_write_lag = lag;
    write_done = 1'b0;
    write_aborted = 1'b0;
    write_request = 1'b1;
  endtask

  task automatic start_read(input logic [11:0] address);
    request_read_address = address;
    read_done = 1'b0;
    read_aborted = 1'b0;
    read_request = 1'b1;
  endtask

  // A read offered once the first half of the write is taken, or together with its second half
  task automatic start_read_with_half(input logic [11:0] address, input bit second_half);
    request_read_address = address;
    read_done = 1'b0;
    read_aborted = 1'b0;
    if (second_half) read_on_second_half = 1'b1;
    else read_on_first_half = 1'b1;
  endtask

  task automatic wait_write();
    wait (write_done);
  endtask

  task automatic wait_read();
    wait (read_done);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    start_write(address, data, strobe);
    wait_write();
    if (write_aborted) fail($sformatf("write 0x%03h aborted", address));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    start_read(address);
    wait_read();
    if (read_aborted) fail($sformatf("read 0x%03h aborted", address));
    data = read_data;
  endtask

  task automatic reg_check(input logic [11:0] address);
    logic [31:0] data;
    reg_read(address, data);
  endtask

  // Time calibration from TIME reads
  task automatic calibrate_time();
    longint low;
    longint high;
    longint reference;
    logic [31:0] data;
    longint value;
    longint steps;
    int reads;
    bit changed;
    time_tick = longint'(tick_value[15:0]);
    time_valid = 1'b0;
    if (time_tick == 0) begin
      reg_read(ADDR_TIME, data);
      time_anchor_value = unwrap_time(data[19:0]);
      time_stopped = 1'b1;
      time_valid = 1'b1;
      return;
    end
    time_stopped = 1'b0;
    low = FAR_PAST;
    high = -FAR_PAST;
    reference = 0;
    reads = 0;
    changed = 1'b0;
    while (reads < 60) begin
      reg_read(ADDR_TIME, data);
      value = unwrap_time(data[19:0]);
      time_hint = value;
      if (reads == 0) reference = value;
      if (value != reference) changed = 1'b1;
      steps = value - reference;
      if (last_read_hs_cycle - 1 - (steps + 1) * time_tick + 1 > low) low = last_read_hs_cycle - 1 - (steps + 1) * time_tick + 1;
      if (last_read_rise_cycle - steps * time_tick < high) high = last_read_rise_cycle - steps * time_tick;
      reads++;
      if (high - low <= 8 && (changed || reads >= 3)) break;
      if (changed && time_tick >= 64 && high - low <= 24) break;
    end
    if (low > high) begin
      fail($sformatf("TIME reads do not fit a tick of %0d cycles", time_tick));
      high = low;
    end
    time_anchor_low = low;
    time_anchor_high = high;
    time_anchor_value = reference;
    time_valid_from = (last_tick_write_cycle > core_release_cycle) ? last_tick_write_cycle + 2 : core_release_cycle;
    time_valid = 1'b1;
  endtask

  task automatic set_tick(input int unsigned ticks);
    reg_write(ADDR_TICK, ticks);
    calibrate_time();
  endtask

  // Profiles
  function automatic logic [11:0] profile_address(input int profile, input int word, input bit active = 1'b0);
    return (active ? ADDR_ACTIVE_BASE : ADDR_SHADOW_BASE) + 12'(profile * 32 + word * 4);
  endfunction

  task automatic write_profile(input int profile, input logic [255:0] words);
    for (int w = 0; w < PROFILE_WORDS; w++) begin
      reg_write(profile_address(profile, w), words[w*32 +: 32]);
    end
  endtask

  task automatic commit_profiles(input logic [7:0] mask);
    reg_write(ADDR_COMMIT, {24'd0, mask});
  endtask

  function automatic logic [255:0] make_profile(input logic [23:0] rate_min, input logic [23:0] rate_max,
                                                input logic [3:0] alpha_shift, input logic [15:0] rate_step,
                                                input logic [15:0] window_step, input logic [23:0] window_min,
                                                input logic [23:0] window_max, input logic [23:0] byte_threshold,
                                                input logic [7:0] delay_gain, input logic [19:0] rtt_target,
                                                input logic [9:0] delay_max, input logic [15:0] increase_period,
                                                input logic [15:0] decay_period);
    logic [255:0] words;
    words = '0;
    words[0*32 +: 32] = {4'd0, alpha_shift, rate_min};
    words[1*32 +: 32] = {8'd0, rate_max};
    words[2*32 +: 32] = {window_step, rate_step};
    words[3*32 +: 32] = {8'd0, window_min};
    words[4*32 +: 32] = {8'd0, window_max};
    words[5*32 +: 32] = {delay_gain, byte_threshold};
    words[6*32 +: 32] = {2'd0, delay_max, rtt_target};
    words[7*32 +: 32] = {decay_period, increase_period};
    return words;
  endfunction

  function automatic logic [23:0] random_value24();
    case (random_below(6))
      0: return 24'(random_below(4096));
      1: return 24'(random_below(24'h10_0000));
      2: return 24'hFF_FFFF - 24'(random_below(4096));
      default: return 24'(random32());
    endcase
  endfunction

  function automatic logic [255:0] random_profile(input int style, input logic [15:0] increase_period,
                                                  input logic [15:0] decay_period);
    logic [23:0] rate_min;
    logic [23:0] rate_max;
    logic [23:0] window_min;
    logic [23:0] window_max;
    logic [23:0] threshold;
    rate_min = 24'(random_below(24'h2_0000));
    rate_max = rate_min + 24'(random_below(24'hE0_0000));
    window_min = 24'(random_below(24'h1000));
    window_max = window_min + 24'(random_below(24'h40_0000));
    threshold = 24'(1 + random_below(24'h4_0000));
    case (style)
      1: begin
        window_max = 24'hFF_FFFF;
        rate_max = 24'hFF_FFFF;
      end
      2: threshold = 24'd0;
      3: begin
        rate_min = 24'h80_0000;
        rate_max = 24'h10_0000;
      end
      4: begin
        window_min = 24'h00_0000;
        rate_min = 24'h00_0000;
      end
      default: begin
      end
    endcase
    return make_profile(rate_min, rate_max, 4'(random32()), 16'(random32()), 16'(random32()), window_min, window_max,
                        threshold, 8'(random32()), 20'(random_below(20000)), 10'(random32()), increase_period,
                        decay_period);
  endfunction

  // Events
  function automatic logic [1:0] random_kind(input int ack_percent, input int cnp_percent);
    int unsigned pick;
    pick = random_below(100);
    if (pick < ack_percent) return TYPE_ACK;
    if (pick < ack_percent + cnp_percent) return TYPE_CNP;
    return TYPE_RTT;
  endfunction

  function automatic logic [31:0] random_argument(input logic [1:0] kind);
    logic [31:0] value;
    value = random32();
    if (kind == TYPE_ACK) begin
      case (random_below(6))
        0: value[23:0] = 24'd0;
        1: value[23:0] = 24'hFF_FFFF;
        2: value[23:0] = 24'(random_below(2048));
        3: value[23:0] = 24'(random_below(24'h4_0000));
        default: value[23:0] = 24'(random_below(24'h1_0000));
      endcase
    end else if (kind == TYPE_RTT) begin
      case (random_below(6))
        0: value[19:0] = 20'd0;
        1: value[19:0] = 20'hF_FFFF;
        2: value[19:0] = 20'(random_below(8000));
        3: value[19:0] = 20'(random_below(40000));
        default: value[19:0] = 20'(3000 + random_below(3000));
      endcase
    end
    return value;
  endfunction

  function automatic logic [63:0] make_event(input logic [1:0] kind, input logic [2:0] profile, input int flow);
    return event_word(kind, profile, 16'(flow), random_argument(kind), 11'(random32()));
  endfunction

  // A flow ID with a bit above the entry set, or a lane field of LANES or more
  function automatic logic [15:0] malformed_flow();
    int upper_lsb;
    logic [15:0] flow;
    upper_lsb = 8 + lane_bits(lanes);
    flow = 16'(random_flow());
    case (random_below(4))
      0: flow |= 16'd1 << upper_lsb;
      1: flow |= 16'hFFFF << upper_lsb;
      2: flow |= 16'(1 + random_below((1 << (16 - upper_lsb)) - 1)) << upper_lsb;
      default: begin
        if (lanes == 3) flow |= 16'd3;
        else flow |= 16'd1 << (15 - random_below(16 - upper_lsb));
      end
    endcase
    return flow;
  endfunction

  function automatic logic [63:0] malformed_event();
    if (random_percent(40)) begin
      return event_word(TYPE_TIMER, 3'(random32()), 16'(random_flow()), random32(), 11'(random32()));
    end
    return event_word(random_kind(40, 30), 3'(random32()), malformed_flow(), random32(), 11'(random32()));
  endfunction

  task automatic push_event(input logic [63:0] word);
    source_queue.push_back(word);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_source_below(input int level);
    while (source_queue.size() >= level) @(posedge clk);
  endtask

  task automatic wait_idle(input int timeout = 20000);
    int waited;
    waited = 0;
    while ((pending_total != 0 || source_queue.size() != 0 || event_valid) && waited < timeout) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= timeout) begin
      fail($sformatf("engine did not drain: %0d events without an update, %0d waiting at the source", pending_total,
                     source_queue.size()));
    end
    wait_cycles(80);
  endtask

  task automatic wait_clear(input int timeout = 700);
    int waited;
    waited = 0;
    while (!clear_seen && waited < timeout) begin
      @(posedge clk);
      waited++;
    end
    if (!clear_seen) fail("event_ready did not rise after rst_n");
  endtask

  task automatic read_lanes();
    if (!lanes_known) reg_check(ADDR_CONFIG);
    if (!lanes_known) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // Power-up reset of both domains
  task automatic power_up(input int low_cycles = 8);
    #(0.3);
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    master_reset();
    monitor_armed = 1'b1;
    wait_cycles(low_cycles);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    wait_clear();
    wait_cycles(4);
    read_lanes();
  endtask

  task automatic check_outputs_fell(input string what);
    #(0.02);
    if (event_ready || upd_valid || axi_phase || s_axi_awready || s_axi_wready || s_axi_bvalid || s_axi_arready ||
        s_axi_rvalid) begin
      fail($sformatf("outputs did not fall at once when %s fell", what));
    end
  endtask

  // Core reset pulse, asserted at a fraction of the cycle after an edge
  task automatic pulse_core_reset(input real low_ns, input real fraction, input bit access_after = 1'b0,
                                  input bit access_write = 1'b0);
    @(posedge clk);
    #(period_ns * fraction);
    rst_n = 1'b0;
    master_reset();
    check_outputs_fell("rst_n");
    #(low_ns - 0.02);
    if (access_after) begin
      if (access_write) begin
        start_write(ADDR_TICK, 32'd256);
      end else begin
        start_read(ADDR_ID);
      end
      request_any_edge = 1'b1;
      check_core_first_answer = 1'b1;
    end
    rst_n = 1'b1;
  endtask

  // Register-port reset pulse
  task automatic pulse_port_reset(input real low_ns, input real fraction, input bit access_after = 1'b0);
    logic [4:0] outputs;
    @(posedge clk);
    #(period_ns * fraction);
    outputs = {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid};
    s_axi_aresetn = 1'b0;
    master_reset();
    port_resets++;
    if (rst_n && !test_mode) begin
      port_fall_outputs = outputs;
      port_fall_edges = 0;
      port_falling = 1'b1;
    end
    #(0.02);
    if (test_mode && {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} != 5'd0) begin
      fail($sformatf("awready wready arready bvalid rvalid %b did not fall at once when s_axi_aresetn fell in test mode",
                     {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}));
    end
    if (rst_n && !test_mode && {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} != outputs) begin
      fail($sformatf("awready wready arready bvalid rvalid %b became %b at once when s_axi_aresetn fell, before the synchronized reset",
                     outputs, {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}));
    end
    #(low_ns - 0.02);
    if (access_after) begin
      start_read(ADDR_TICK);
      check_port_first_answer = 1'b1;
    end
    s_axi_aresetn = 1'b1;
    axi_edges_since_port_release = 0;
  endtask

  // Random traffic over many flows
  int traffic_flows = FLOWS;
  int traffic_malformed_percent = 0;
  int traffic_same_flow_percent = 20;
  int traffic_ack_percent = 50;
  int traffic_cnp_percent = 15;
  bit traffic_on = 1'b0;
  int last_flow = 0;
  logic [2:0] flow_profile [FLOWS];

  function automatic logic [63:0] traffic_event();
    int flow;
    if (random_percent(traffic_malformed_percent)) return malformed_event();
    flow = random_percent(traffic_same_flow_percent) ? last_flow
         : valid_flow(int'(random_below((traffic_flows < flow_count) ? traffic_flows : flow_count)));
    last_flow = flow;
    if (random_percent(10)) flow_profile[flow] = 3'(random32());
    return make_event(random_kind(traffic_ack_percent, traffic_cnp_percent), flow_profile[flow], flow);
  endfunction

  function automatic void traffic_step();
    if (traffic_on && source_queue.size() < 4) source_queue.push_back(traffic_event());
  endfunction


  // Spread load, consecutive events visiting every lane in turn, returns the events accepted in the window
  // An entry never repeats in its lane back to back, so that no event forwards its timer word to a scan.
  task automatic spread_load(input int warmup, input int window, output longint accepted);
    int lane;
    int last_entry [MAX_LANES];
    longint start_count;
    lane = 0;
    start_count = 0;
    accepted = 0;
    for (int l = 0; l < MAX_LANES; l++) last_entry[l] = -1;
    for (int i = 0; i < warmup + window + 200; i++) begin
      if (source_queue.size() < 8) begin
        for (int k = 0; k < 8; k++) begin
          int entry;
          entry = int'(random_below(256));
          if (entry == last_entry[lane]) entry = (entry + 1) % 256;
          last_entry[lane] = entry;
          push_event(make_event(random_kind(50, 15), 3'(random32()), flow_of(lane, entry, lanes)));
          lane = (lane + 1) % lanes;
        end
      end
      if (i == warmup) start_count = total_accepted;
      if (i == warmup + window) accepted = total_accepted - start_count;
      @(posedge clk);
    end
  endtask

  // Throughput, latency and activity for power
  task automatic test_workload();
    longint accepted;
    longint start_ns;
    longint running;
    longint running_expected;
    power_up();
    sink_mode = SINK_ALWAYS;

    // Latency with the engine otherwise idle
    latency_check = 1'b1;
    for (int i = 0; i < 64; i++) begin
      int flow;
      flow = (i < 8) ? 5 : random_flow();
      push_event(make_event(random_kind(40, 30), 3'(random32()), flow));
      wait_idle();
      wait_cycles(int'(random_below(6)));
    end
    latency_check = 1'b0;
    $display("FIGURE latency_cycles %0d", max_latency);

    // Time stopped, so that no deadline comes due and no scan slot is forced
    set_tick(0);
    start_ns = longint'($realtime);
    source_rate = 1.0;
    spread_load(200, 10000, accepted);
    $display("FIGURE spread_events_per_kcycle %0d", accepted / 10);
    if (accepted < 9990) fail($sformatf("spread throughput %0d events in 10000 cycles with TICK = 0", accepted));
    wait_idle();

    // One flow
    for (int i = 0; i < 10400; i++) begin
      if (source_queue.size() < 8) begin
        for (int k = 0; k < 8; k++) begin
          push_event(make_event(random_kind(50, 15), 3'(random32()), 37));
        end
      end
      if (i == 200) accepted = total_accepted;
      if (i == 10200) accepted = total_accepted - accepted;
      @(posedge clk);
    end
    $display("FIGURE single_flow_events_per_kcycle %0d", accepted / 10);
    if (accepted < 4990) fail($sformatf("single-flow throughput %0d events in 10000 cycles with TICK = 0", accepted));
    wait_idle();

    // Time running at the reset TICK, with every deadline still at least 100 ticks ahead
    // At three or more lanes no lane is fed beyond its rate, so no slot is forced and the dispatcher's one event per
    // cycle holds. At two lanes each lane gives one read slot in SCAN_WAIT + 1 to its scanner, 8/9 of 1,000. The
    // window is 500 periods of that 18-cycle pattern, so its ends move the count by at most two events per lane.
    set_tick(TICK_RESET);
    running_expected = (lanes * 1000 * SCAN_WAIT + SCAN_WAIT + 1) / (2 * (SCAN_WAIT + 1));
    if (running_expected > 1000) running_expected = 1000;
    spread_load(400, 9000, accepted);
    running = (accepted * 1000 + 4500) / 9000;
    $display("FIGURE spread_running_events_per_kcycle %0d", running);
    if (running < running_expected - RUNNING_TOLERANCE || running > running_expected + RUNNING_TOLERANCE) begin
      fail($sformatf("spread throughput with time running %0d events in 9000 cycles, %0d per 1,000, expected %0d +- %0d",
                     accepted, running, running_expected, RUNNING_TOLERANCE));
    end
    wait_idle();

    // Random flows with time running, for information
    for (int i = 0; i < 10400; i++) begin
      if (source_queue.size() < 8) begin
        for (int k = 0; k < 8; k++) push_event(make_event(random_kind(50, 15), 3'(random32()), random_flow()));
      end
      if (i == 200) accepted = total_accepted;
      if (i == 10200) accepted = total_accepted - accepted;
      @(posedge clk);
    end
    $display("FIGURE random_flow_events_per_kcycle %0d", accepted / 10);
    wait_idle();
    $display("FIGURE workload_from_ns %0d", start_ns);
    $display("FIGURE workload_to_ns %0d", longint'($realtime));
    for (int a = ADDR_ACCEPTED; a <= ADDR_TIMERS; a += 4) reg_check(12'(a));
  endtask

  // Laws on all eight profiles, with malformed events mixed in
  task automatic test_laws();
    logic [255:0] words;
    power_up();
    sink_mode = SINK_RANDOM;
    sink_ready_percent = 90;
    for (int p = 0; p < PROFILES; p++) begin
      words = random_profile(p % 5, 16'd4000 + 16'(random_below(20000)), 16'd4000 + 16'(random_below(20000)));
      words[0*32+28 +: 4] = 4'(random32());
      words[6*32+30 +: 2] = 2'(random32());
      write_profile(p, words);
    end
    commit_profiles(8'hFF);
    for (int p = 0; p < PROFILES; p++) begin
      for (int w = 0; w < PROFILE_WORDS; w++) begin
        reg_check(profile_address(p, w, 1'b1));
      end
    end

    // Back-to-back events of one flow that change profile
    for (int i = 0; i < 400; i++) begin
      int flow;
      flow = random_flow();
      for (int k = 0; k < 2 + int'(random_below(6)); k++) begin
        push_event(make_event(random_kind(45, 20), 3'(random32()), flow));
      end
      wait_source_below(8);
    end

    // Bounds of the flow ID: first and last entry of every lane, and the same IDs with the bit above the entry set
    for (int round = 0; round < 4; round++) begin
      for (int l = 0; l < lanes; l++) begin
        logic [15:0] above;
        above = 16'd1 << (8 + lane_bits(lanes));
        push_event(make_event(random_kind(40, 30), 3'(round), flow_of(l, 0, lanes)));
        push_event(event_word(random_kind(40, 30), 3'(round), 16'(flow_of(l, 0, lanes)) | above, random32(), 11'd0));
        push_event(make_event(random_kind(40, 30), 3'(round + 4), flow_of(l, 255, lanes)));
        push_event(event_word(random_kind(40, 30), 3'(round), 16'(flow_of(l, 255, lanes)) | above, random32(), 11'd0));
        push_event(event_word(random_kind(40, 30), 3'(round), 16'(flow_of(l, 255, lanes)) | 16'h8000, random32(),
                              11'd0));
        push_event(event_word(TYPE_TIMER, 3'(round), 16'(flow_of(l, 255, lanes)), random32(), 11'd0));
      end
      push_event(event_word(random_kind(40, 30), 3'(round), 16'hFFFF, random32(), 11'h7FF));
      if (lanes == 3) push_event(event_word(random_kind(40, 30), 3'(round), 16'(flow_of(3, 9, lanes)), random32(), 11'd0));
    end
    wait_idle();
    reg_check(ADDR_DROPPED);

    // Every profile on every lane, random order, malformed events mixed in
    for (int f = 0; f < FLOWS; f++) flow_profile[f] = 3'(f >> 2);
    traffic_malformed_percent = 6;
    traffic_same_flow_percent = 30;
    traffic_on = 1'b1;
    source_rate = 0.9;
    wait_cycles(12000);
    traffic_on = 1'b0;
    sink_mode = SINK_ALWAYS;
    wait_idle();
    for (int a = ADDR_ACCEPTED; a <= ADDR_TIMERS; a += 4) reg_check(12'(a));
    $display("laws: %0d updates checked, %0d malformed events", updates_checked, total_malformed);
  endtask

  // Offered load of 744 events per 1,000 cycles with every flow's timers armed
  task automatic test_timers(input bit one_lane);
    logic [255:0] words;
    int armed [MAX_LANES];
    int armed_total;
    int order [256];
    int lane;
    longint load_start;
    longint arm_cycles;
    longint accepted_start;
    power_up();
    sink_mode = SINK_ALWAYS;

    // A lane fed beyond its rate with no deadline due: with time stopped the scanner takes no forced slot, so the
    // lane takes one event every two cycles, and with time running it takes one read slot in SCAN_WAIT + 1, so 8
    // events in 18 cycles. Consecutive events of a lane never share an entry, so none forwards its timer word.
    if (one_lane) begin
      longint overload_start;
      longint overload_accepted;
      longint expected;
      int entry;
      source_rate = 1.0;
      entry = 0;
      for (int running = 0; running < 2; running++) begin
        set_tick(running ? TICK_RESET : 0);
        expected = running ? 1800 * SCAN_WAIT / (2 * (SCAN_WAIT + 1)) : 900;
        for (int l = 0; l < lanes; l++) begin
          overload_start = 0;
          for (int i = 0; i < 2000; i++) begin
            if (source_queue.size() < 4) begin
              entry = (entry + 1 + int'(random_below(200))) % 256;
              push_event(make_event(random_kind(50, 15), 3'(random32()), flow_of(l, entry, lanes)));
            end
            if (i == 200) overload_start = total_accepted;
            @(posedge clk);
          end
          overload_accepted = total_accepted - overload_start;
          $display("timers: lane %0d took %0d events in 1800 cycles with TICK = %0d, expected %0d", l,
                   overload_accepted, tick_value, expected);
          if (overload_accepted < expected - 2 || overload_accepted > expected + 2) begin
            fail($sformatf("lane %0d took %0d events in 1800 cycles with TICK = %0d, expected %0d", l, overload_accepted,
                           tick_value, expected));
          end
          source_queue.delete();
          wait_idle();
        end
      end
      if (timer_updates_checked != 0) fail("timer update before any deadline was due");
    end

    set_tick(16);
    for (int p = 0; p < PROFILES; p++) begin
      logic [15:0] increase_period;
      logic [15:0] decay_period;
      increase_period = one_lane ? 16'(400 + 20 * p) : 16'(800 + 25 * p);
      decay_period = (p % 2 == 0) ? increase_period : increase_period + 16'(150);
      words = make_profile(24'h1000, 24'hC3_5000, 4'd4, 16'h0A00, 16'h0100, 24'h100, 24'h10_0000, 24'h2_0000, 8'h40,
                           20'd4000, 10'h200, increase_period, decay_period);
      write_profile(p, words);
    end
    commit_profiles(8'hFF);
    for (int f = 0; f < FLOWS; f++) flow_profile[f] = 3'(random32());
    for (int e = 0; e < 256; e++) order[e] = e;
    for (int f = 255; f > 0; f--) begin
      int j;
      int swap;
      j = int'(random_below(f + 1));
      swap = order[f];
      order[f] = order[j];
      order[j] = swap;
    end
    for (int l = 0; l < MAX_LANES; l++) armed[l] = 0;
    armed_total = 0;

    // Arm every flow, spread over one period so that the deadlines spread too
    arm_cycles = one_lane ? 6400 : 12800;
    source_rate = one_lane ? 0.3 : 0.744;
    load_start = cycle;
    lane = 0;
    while (armed_total < flow_count) begin
      if (source_queue.size() < 2) begin
        int flow;
        longint target;
        target = (cycle - load_start) * 256 / arm_cycles + 1;
        if (armed[lane] < target && armed[lane] < 256) begin
          flow = flow_of(lane, order[armed[lane]], lanes);
          armed[lane]++;
          armed_total++;
        end else begin
          flow = flow_of(lane, order[random_below(armed[lane] > 0 ? armed[lane] : 1)], lanes);
        end
        push_event(make_event(random_kind(60, 2), flow_profile[flow], flow));
        lane = (lane + 1) % lanes;
      end
      @(posedge clk);
    end

    // Sustained load
    if (!one_lane) expect_event_ready_high = 1'b1;
    source_rate = 0.744;
    event_ready_low_cycles = 0;
    accepted_start = total_accepted;
    load_start = cycle;
    while (cycle - load_start < (one_lane ? 20000 : 22000)) begin
      if (source_queue.size() < 2) begin
        int flow;
        if (one_lane) begin
          flow = flow_of(int'((cycle - load_start) * lanes / 20000), int'(random_below(256)), lanes);
        end else begin
          flow = flow_of(lane, int'(random_below(256)), lanes);
          lane = (lane + 1) % lanes;
        end
        push_event(make_event(random_kind(60, 2), flow_profile[flow], flow));
      end
      @(posedge clk);
    end
    expect_event_ready_high = 1'b0;
    $display("timers: %0d events accepted in %0d cycles, event_ready low %0d cycles", total_accepted - accepted_start,
             cycle - load_start, event_ready_low_cycles);
    if (one_lane && event_ready_low_cycles == 0) fail("event_ready never fell with one lane over its rate");
    source_queue.delete();
    wait_idle();
    $display("timers: %0d timer updates checked, %0d with a known time", timer_updates_checked, timer_updates_with_time);
    if (timer_updates_with_time < flow_count) fail($sformatf("only %0d timer updates checked", timer_updates_with_time));
  endtask

  // Deadlines across the wrap of the 20-bit time
  task automatic test_wrap();
    logic [255:0] words;
    longint target;
    longint wrap_time;
    power_up();
    sink_mode = SINK_ALWAYS;
    set_tick(1);
    words = make_profile(24'h1000, 24'hC3_5000, 4'd4, 16'h0A00, 16'h0100, 24'h100, 24'h10_0000, 24'h2_0000, 8'h40,
                         20'd4000, 10'h200, 16'd600, 16'd650);
    write_profile(1, words);
    words[7*32 +: 32] = {16'hFFFF, 16'hFFFF};
    write_profile(2, words);
    words[7*32 +: 32] = {16'd1, 16'd0};
    write_profile(3, words);
    commit_profiles(8'h0E);

    // Long periods armed early, and flows whose zero increase period fires at every scan, so that TIMERS passes 2^16
    for (int i = 0; i < 8; i++) push_event(make_event(TYPE_ACK, 3'd2, valid_flow(flow_count - 20 + i)));
    for (int i = 0; i < 48; i++) push_event(make_event(TYPE_ACK, 3'd3, valid_flow(400 + i)));
    wait_idle();

    // Idle until shortly before the wrap
    wrap_time = TIME_RANGE;
    target = time_anchor_high + (wrap_time - 1000 - time_anchor_value) * time_tick;
    while (cycle < target) begin
      wait_cycles(1000 < target - cycle ? 1000 : int'(target - cycle));
    end
    reg_check(ADDR_TIME);

    // First events spread across the wrap, so deadlines land on both sides of it
    source_rate = 1.0;
    for (int i = 0; i < 120; i++) begin
      push_event(make_event(TYPE_RTT, 3'd1, valid_flow(8 + i * 3)));
      if (i % 10 == 0) push_event(make_event(TYPE_ACK, 3'd3, valid_flow(flow_count - 12 + i / 10)));
      wait_cycles(10);
    end
    reg_check(ADDR_TIME);
    wait_cycles(LATENESS_BOUND + 2000);
    reg_check(ADDR_TIME);
    wait_idle();
    $display("wrap: %0d timer updates checked, %0d with a known time", timer_updates_checked, timer_updates_with_time);
    if (timer_updates_with_time < 120) fail("timers across the wrap did not fire");
    if (total_timers < 70000) fail($sformatf("only %0d timer updates, too few for the upper bits of TIMERS", total_timers));
    for (int a = ADDR_ACCEPTED; a <= ADDR_TIMERS; a += 4) reg_check(12'(a));
  endtask

  // Time stopped by TICK = 0, with profiles whose periods are zero
  // A zero period is due whenever the scanner reads it, so such a flow fires at every visit, once per walk and in the
  // walk's entry order. A nonzero period never comes due until time runs again.
  int visit_flows [MAX_LANES][$];
  int visit_position [FLOWS];
  int still_flows [$];
  int still_period = 0;

  task automatic check_visits(input int window);
    int start_count [FLOWS];
    int minimum;
    int maximum;
    for (int l = 0; l < MAX_LANES; l++) timer_order[l].delete();
    for (int f = 0; f < FLOWS; f++) start_count[f] = flow_timer_updates[f];
    timer_order_check = 1'b1;
    wait_cycles(window);
    timer_order_check = 1'b0;
    reg_check(ADDR_TIME);

    for (int l = 0; l < lanes; l++) begin
      int count;
      int low;
      int high;
      int visits;

      // Each walk reads 256 entries, at most one per read slot, and an idle lane gives every read slot to its
      // scanner except those in which a pending timer event issues
      visits = visit_flows[l].size();
      maximum = window / 512 + 1;
      minimum = window / (2 * (256 + visits)) - 1;
      low = 1 << 30;
      high = 0;
      foreach (visit_flows[l][i]) begin
        count = flow_timer_updates[visit_flows[l][i]] - start_count[visit_flows[l][i]];
        if (count < low) low = count;
        if (count > high) high = count;
        if (count < minimum || count > maximum) begin
          fail($sformatf("lane %0d flow %0d with a zero period fired %0d times in %0d cycles with TICK = 0, expected %0d to %0d",
                         l, visit_flows[l][i], count, window, minimum, maximum));
        end
      end
      $display("tick_zero: lane %0d, %0d zero-period flows, %0d to %0d timer updates each in %0d cycles (%0d to %0d allowed)",
               l, visits, low, high, window, minimum, maximum);

      // Walk order
      for (int i = 1; i < timer_order[l].size(); i++) begin
        int previous;
        int expected;
        previous = timer_order[l][i - 1];
        if (visit_position[previous] < 0 || visit_position[timer_order[l][i]] < 0) continue;
        expected = visit_flows[l][(visit_position[previous] + 1) % visits];
        if (timer_order[l][i] != expected) begin
          fail($sformatf("lane %0d: timer update of flow %0d followed flow %0d, expected flow %0d, the next zero-period entry of the walk",
                         l, timer_order[l][i], previous, expected));
        end
      end
    end
    foreach (still_flows[i]) begin
      if (flow_timer_updates[still_flows[i]] != 0) begin
        fail($sformatf("flow %0d on a period of %0d ticks fired %0d times with TICK = 0", still_flows[i],
                       still_period, flow_timer_updates[still_flows[i]]));
      end
    end
  endtask

  task automatic test_tick_zero();
    logic [255:0] words;
    profile_t reset_fields;
    longint stopped_time;
    longint overload_start;
    longint overload_accepted;
    int entry;
    power_up();
    sink_mode = SINK_ALWAYS;
    set_tick(0);
    stopped_time = time_anchor_value;
    reset_fields = profile_fields(profile_reset_words());
    still_period = int'(reset_fields.increase_period);

    // Increase period zero, decay period zero, or both
    words = make_profile(24'h1000, 24'hC3_5000, 4'd4, 16'h0A00, 16'h0100, 24'h100, 24'h10_0000, 24'h2_0000, 8'h40,
                         20'd4000, 10'h200, 16'd0, 16'd0);
    write_profile(1, words);
    words[7*32 +: 32] = {16'd100, 16'd0};
    write_profile(2, words);
    words[7*32 +: 32] = {16'd0, 16'd100};
    write_profile(3, words);
    commit_profiles(8'h0E);

    // Six zero-period flows and four on the reset profile in every lane, at entries 7 to 232
    for (int f = 0; f < FLOWS; f++) begin
      flow_profile[f] = 3'd0;
      visit_position[f] = -1;
    end
    still_flows.delete();
    for (int l = 0; l < lanes; l++) begin
      visit_flows[l].delete();
      for (int k = 0; k < 10; k++) begin
        int flow;
        flow = flow_of(l, 7 + 25 * k, lanes);
        if (k < 6) begin
          flow_profile[flow] = 3'(1 + k % 3);
          visit_position[flow] = visit_flows[l].size();
          visit_flows[l].push_back(flow);
        end else begin
          still_flows.push_back(flow);
        end
      end
    end

    // Three CNPs and an ACK or RTT sample each, so that the increase steps and decays have a rate and alpha to work on
    source_rate = 1.0;
    for (int round = 0; round < 4; round++) begin
      for (int l = 0; l < lanes; l++) begin
        for (int k = 0; k < 10; k++) begin
          int flow;
          flow = flow_of(l, 7 + 25 * k, lanes);
          push_event(make_event((round < 3) ? TYPE_CNP : random_kind(50, 0), flow_profile[flow], flow));
        end
      end
    end
    wait_idle();
    check_visits(8000);

    // A CNP on every zero-period flow shows alpha after its decays
    foreach (visit_flows[l]) begin
      foreach (visit_flows[l][i]) push_event(make_event(TYPE_CNP, flow_profile[visit_flows[l][i]], visit_flows[l][i]));
    end
    wait_idle();

    // Lane 0 fed beyond its rate: with time stopped no slot is forced, even with due words in the lane, so it takes
    // one event every two cycles. Consecutive events never share an entry, so none forwards its timer word.
    entry = 0;
    overload_start = 0;
    for (int i = 0; i < 2000; i++) begin
      if (source_queue.size() < 4) begin
        int flow;
        entry = (entry + 1 + int'(random_below(200))) % 256;
        flow = flow_of(0, entry, lanes);
        push_event(make_event(random_kind(50, 15), flow_profile[flow], flow));
      end
      if (i == 200) overload_start = total_accepted;
      @(posedge clk);
    end
    overload_accepted = total_accepted - overload_start;
    $display("tick_zero: lane 0 took %0d events in 1800 cycles with due words waiting, expected 900", overload_accepted);
    if (overload_accepted < 898 || overload_accepted > 902) begin
      fail($sformatf("lane 0 took %0d events in 1800 cycles with TICK = 0 and due words in the lane, expected 900",
                     overload_accepted));
    end
    source_queue.delete();
    wait_idle();

    // The waiting words fire once the lane is idle
    check_visits(6000);

    $display("tick_zero: %0d timer updates checked with TICK = 0, %0d with a known time", timer_updates_checked,
             timer_updates_with_time);
    if (timer_updates_with_time != timer_updates_checked) fail("timer update with TICK = 0 checked without a known time");

    // Time runs on from where it stood, and the reset profile's deadlines come due
    set_tick(8);
    if (time_anchor_value < stopped_time || time_anchor_value > stopped_time + (cycle - last_tick_write_cycle) / 8 + 1) begin
      fail($sformatf("TIME %0d after TICK = 8, stood at %0d while TICK = 0", time_anchor_value, stopped_time));
    end
    wait_cycles(still_period * 8 + LATENESS_BOUND + 500);
    foreach (still_flows[i]) begin
      if (flow_timer_updates[still_flows[i]] == 0) begin
        fail($sformatf("flow %0d on a period of %0d ticks did not fire after time ran again", still_flows[i],
                       still_period));
      end
    end
    reg_check(ADDR_TIME);
    for (int a = ADDR_ACCEPTED; a <= ADDR_TIMERS; a += 4) reg_check(12'(a));
  endtask

  // Profile rewritten and committed while in use
  task automatic test_commit();
    logic [255:0] words;
    power_up();
    sink_mode = SINK_RANDOM;
    sink_ready_percent = 95;
    words = make_profile(24'd1000, 24'd10000, 4'd3, 16'd500, 16'h0100, 24'h100, 24'h10_0000, 24'h1_0000, 8'h40,
                         20'd4000, 10'h200, 16'd20000, 16'd20000);
    write_profile(2, words);
    commit_profiles(8'h04);
    for (int f = 0; f < FLOWS; f++) flow_profile[f] = (f % 3 == 0) ? 3'd2 : 3'(random32());
    traffic_flows = 64;
    traffic_same_flow_percent = 30;
    traffic_on = 1'b1;
    source_rate = 0.95;
    wait_cycles(400);

    // Bounds moved from [1,000, 10,000] to [20,000, 100,000], minimum first
    reg_write(profile_address(2, PROFILE_RATE_MIN), 32'd20000 | (32'd3 << 24));
    wait_cycles(50);
    reg_write(profile_address(2, PROFILE_RATE_MAX), 32'd100000);
    wait_cycles(50);
    commit_profiles(8'h04);
    wait_cycles(300);

    // Repeated commits of random profiles, some of several at once
    for (int i = 0; i < 24; i++) begin
      int profile;
      profile = int'(random_below(PROFILES));
      words = random_profile(int'(random_below(5)), 16'd20000, 16'd20000);
      for (int w = 0; w < PROFILE_WORDS; w++) begin
        if (random_percent(60)) reg_write(profile_address(profile, w), words[w*32 +: 32]);
      end
      wait_cycles(int'(random_below(40)));
      commit_profiles((i % 4 == 3) ? 8'(random32()) : 8'(1 << profile));
      reg_check(profile_address(profile, int'(random_below(8)), 1'b1));
      wait_cycles(int'(random_below(200)));
    end
    traffic_on = 1'b0;
    sink_mode = SINK_ALWAYS;
    wait_idle();
    for (int p = 0; p < PROFILES; p++) reg_check(profile_address(p, int'(random_below(8)), 1'b1));
    commit_while_stalled();
  endtask

  // Every profile committed while upd_ready is held low and events wait at issue
  // The old and new bounds of rate and window are disjoint, so each update shows which version it used.
  task automatic commit_while_stalled();
    int extra;
    int lane;
    longint updates_before;
    set_tick(0);
    for (int p = 0; p < PROFILES; p++) begin
      write_profile(p, make_profile(24'd1000 + 24'(random_below(500)), 24'd10000 + 24'(random_below(500)),
                                    4'(1 + random_below(8)), 16'(random32()), 16'(random32()), 24'h100,
                                    24'h10_0000 - 24'(random_below(4096)), 24'(1 + random_below(24'h4_0000)),
                                    8'(random32()), 20'(random_below(8000)), 10'(random32()), 16'd20000, 16'd20000));
    end
    commit_profiles(8'hFF);
    for (int p = 0; p < PROFILES; p++) begin
      stall_old_version[p] = version_words[p].size() - 1;
      write_profile(p, make_profile(24'd20000 + 24'(random_below(500)), 24'd100000 + 24'(random_below(500)),
                                    4'(1 + random_below(8)), 16'(random32()), 16'(random32()), 24'h20_0000,
                                    24'h40_0000 - 24'(random_below(4096)), 24'(1 + random_below(24'h4_0000)),
                                    8'(random32()), 20'(random_below(8000)), 10'(random32()), 16'd20000, 16'd20000));
    end
    for (int l = 0; l < MAX_LANES; l++) begin
      stall_lane_updates[l] = 0;
      stall_lane_old[l] = 0;
      stall_lane_new_seen[l] = 1'b0;
    end

    // Fill every lane's output queue, input queue and the FIFO, then commit with nothing able to issue
    sink_mode = SINK_STOPPED;
    wait_cycles(4);
    updates_before = total_updates;
    stall_commit_check = 1'b1;
    source_rate = 1.0;
    lane = 0;
    for (int i = 0; i < 14 * lanes; i++) begin
      push_event(make_event(random_kind(45, 25), 3'(random32()), flow_of(lane, int'(random_below(256)), lanes)));
      lane = (lane + 1) % lanes;
    end
    wait_cycles(300);
    commit_profiles(8'hFF);
    if (upd_ready) fail("upd_ready rose before the commit under stall was performed");
    for (int i = 0; i < 6 * lanes; i++) begin
      push_event(make_event(random_kind(45, 25), 3'(random32()), flow_of(lane, int'(random_below(256)), lanes)));
      lane = (lane + 1) % lanes;
    end
    wait_cycles(200);
    if (total_updates != updates_before) fail("update transferred while upd_ready was low");
    sink_mode = SINK_ALWAYS;
    wait_idle();
    stall_commit_check = 1'b0;

    // Old fields in the queued results only, new fields in every event that waited at issue
    extra = 0;
    for (int l = 0; l < lanes; l++) begin
      $display("commit: lane %0d gave %0d updates after the stall, %0d with the old profiles", l,
               stall_lane_updates[l], stall_lane_old[l]);
      if (stall_lane_old[l] < QUEUE_ENTRIES || stall_lane_old[l] > QUEUE_ENTRIES + MERGE_ENTRIES) begin
        fail($sformatf("lane %0d: %0d updates used the old profiles after a commit under stall, expected %0d to %0d",
                       l, stall_lane_old[l], QUEUE_ENTRIES, QUEUE_ENTRIES + MERGE_ENTRIES));
      end
      extra += stall_lane_old[l] - QUEUE_ENTRIES;
    end
    if (extra < 1 || extra > MERGE_ENTRIES) begin
      fail($sformatf("%0d old updates beyond the lanes' output queues, expected 1 to %0d held in the merge", extra,
                     MERGE_ENTRIES));
    end
    for (int p = 0; p < PROFILES; p++) reg_check(profile_address(p, PROFILE_RATE_MIN, 1'b1));
  endtask

  // Long and random upd_ready stalls
  task automatic test_stalls();
    logic [255:0] words;
    longint updates_toggle_start;
    power_up();
    set_tick(16);
    for (int p = 0; p < PROFILES; p++) begin
      words = random_profile(p % 5, 16'(300 + random_below(300)), 16'(300 + random_below(300)));
      write_profile(p, words);
    end
    commit_profiles(8'hFF);
    for (int f = 0; f < FLOWS; f++) flow_profile[f] = 3'(random32());
    traffic_flows = 512;
    traffic_malformed_percent = 2;
    traffic_same_flow_percent = 25;
    traffic_on = 1'b1;
    source_rate = 1.0;

    sink_mode = SINK_RANDOM;
    sink_ready_percent = 50;
    wait_cycles(6000);

    // Long stall fills every queue and the FIFO
    event_ready_low_cycles = 0;
    sink_mode = SINK_STOPPED;
    wait_cycles(3000);
    if (event_ready_low_cycles < 2500) fail($sformatf("event_ready low only %0d of 3000 stalled cycles", event_ready_low_cycles));
    sink_mode = SINK_ALWAYS;
    wait_cycles(1500);

    sink_mode = SINK_BURSTS;
    wait_cycles(8000);

    // upd_ready toggling every cycle, first over all flows so that a repeated word finds no pending event
    updates_toggle_start = total_updates;
    sink_mode = SINK_TOGGLE;
    traffic_flows = FLOWS;
    traffic_same_flow_percent = 0;
    wait_cycles(4000);
    traffic_flows = 8;
    traffic_same_flow_percent = 50;
    wait_cycles(2000);
    $display("stalls: %0d updates taken with upd_ready toggling every cycle", total_updates - updates_toggle_start);
    if (total_updates - updates_toggle_start < 2000) fail("too few updates taken with upd_ready toggling");
    traffic_same_flow_percent = 25;
    sink_mode = SINK_RANDOM;
    sink_ready_percent = 15;
    traffic_flows = 4;
    wait_cycles(3000);
    traffic_on = 1'b0;
    sink_mode = SINK_ALWAYS;
    wait_idle();
    for (int a = ADDR_ACCEPTED; a <= ADDR_TIMERS; a += 4) reg_check(12'(a));
    $display("stalls: %0d updates checked, %0d timer updates", updates_checked, timer_updates_checked);
  endtask

  // Every register, unmapped addresses, strobes, collisions and counters
  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] first;
    power_up();
    sink_mode = SINK_ALWAYS;
    response_wait_max = 3;

    // Reset values of every mapped register
    reg_check(ADDR_ID);
    reg_check(ADDR_CONFIG);
    reg_check(ADDR_TICK);
    reg_check(ADDR_COMMIT);
    reg_check(ADDR_STATUS);
    reg_check(ADDR_TIME);
    for (int a = ADDR_ACCEPTED; a <= ADDR_TIMERS; a += 4) reg_check(12'(a));
    for (int p = 0; p < PROFILES; p++) begin
      for (int w = 0; w < PROFILE_WORDS; w++) begin
        reg_check(profile_address(p, w));
        reg_check(profile_address(p, w, 1'b1));
      end
    end

    // Unmapped addresses answer SLVERR and change nothing
    for (int a = 12'h018; a < 12'h100; a += 4) begin
      if (a >= 12'h020 && a < 12'h030) continue;
      reg_check(12'(a));
      start_write(12'(a), random32(), 4'hF);
      wait_write();
    end
    for (int i = 0; i < 24; i++) begin
      logic [11:0] address;
      address = 12'h300 + 12'(random_below(12'hD00));
      reg_check(address);
      start_write(address, random32(), 4'(random32()));
      wait_write();
    end

    // Low address bits are ignored
    reg_check(12'h001);
    reg_check(12'h00B);
    reg_check(12'h107);

    // Byte strobes
    for (int i = 0; i < 40; i++) begin
      reg_write(ADDR_TICK, random32() | 32'h0000_0101, 4'(random32()));
      reg_check(ADDR_TICK);
    end
    reg_write(ADDR_TICK, 32'd256);
    for (int i = 0; i < 120; i++) begin
      logic [11:0] address;
      address = profile_address(int'(random_below(8)), int'(random_below(8)));
      reg_write(address, random32(), 4'(random32()));
      reg_check(address);
    end

    // Read-only registers ignore writes
    reg_write(ADDR_ID, random32());
    reg_write(ADDR_CONFIG, random32());
    reg_write(ADDR_STATUS, random32());
    reg_write(ADDR_TIME, random32());
    for (int i = 0; i < 8; i++) reg_write(profile_address(i, int'(random_below(8)), 1'b1), random32());
    reg_check(ADDR_ID);
    reg_check(ADDR_CONFIG);
    reg_check(ADDR_STATUS);
    for (int p = 0; p < PROFILES; p++) begin
      for (int w = 0; w < PROFILE_WORDS; w++) reg_check(profile_address(p, w, 1'b1));
    end

    // Commit and its strobes
    reg_write(ADDR_COMMIT, 32'h0000_00FF, 4'b1110);
    for (int p = 0; p < PROFILES; p++) reg_check(profile_address(p, 0, 1'b1));
    reg_write(ADDR_COMMIT, 32'h0000_0055);
    reg_check(ADDR_COMMIT);
    for (int p = 0; p < PROFILES; p++) begin
      for (int w = 0; w < PROFILE_WORDS; w++) reg_check(profile_address(p, w, 1'b1));
    end
    reg_write(ADDR_COMMIT, 32'hFFFF_FFAA);
    for (int p = 0; p < PROFILES; p++) reg_check(profile_address(p, 7, 1'b1));
    for (int p = 0; p < PROFILES; p++) write_profile(p, profile_reset_words());
    commit_profiles(8'hFF);

    // A read taken at the edge that completes a write is answered after it and sees it
    for (int i = 0; i < 24; i++) begin
      logic [11:0] address;
      int lag;
      address = (i % 2 == 0) ? ADDR_TICK : profile_address(int'(random_below(8)), int'(random_below(8)));
      lag = (i % 3 == 0) ? 0 : ((i % 3 == 1) ? 1 : -1) * (1 + int'(random_below(3)));
      start_write(address, (address == ADDR_TICK) ? 32'd256 + 32'(random_below(4)) : random32(), 4'hF, lag);
      if (lag == 0) start_read((i % 4 == 3) ? profile_address(int'(random_below(8)), int'(random_below(8))) : address);
      else start_read_with_half(address, 1'b1);
      wait_write();
      wait_read();
    end
    if (reads_with_write < 24) fail($sformatf("only %0d of 24 reads taken with a complete write", reads_with_write));

    // A read taken while half of a write is in is answered first and does not see it
    for (int i = 0; i < 24; i++) begin
      logic [11:0] address;
      int lag;
      address = (i % 2 == 0) ? ADDR_TICK : profile_address(int'(random_below(8)), int'(random_below(8)));
      lag = ((i % 2 == 0) ? 1 : -1) * (2 + int'(random_below(3)));
      start_write(address, (address == ADDR_TICK) ? 32'd256 + 32'(random_below(4)) : random32(), 4'hF, lag);
      if (i % 3 == 0) start_read(address);
      else start_read_with_half(address, 1'b0);
      wait_write();
      wait_read();
      reg_check(address);
    end
    if (reads_before_write < 24) fail($sformatf("only %0d of 24 reads taken while half a write was in", reads_before_write));
    reg_write(ADDR_TICK, 32'd256);

    // Write address and data offered apart
    for (int lag = -3; lag <= 3; lag++) begin
      start_write(profile_address(1, 2), random32(), 4'hF, lag);
      wait_write();
      reg_check(profile_address(1, 2));
    end

    // Counters, clear on write, and a clear while counting
    traffic_flows = FLOWS;
    traffic_malformed_percent = 10;
    traffic_on = 1'b1;
    source_rate = 0.7;
    wait_cycles(600);
    for (int a = ADDR_ACCEPTED; a <= ADDR_TIMERS; a += 4) reg_check(12'(a));
    reg_write(ADDR_ACCEPTED, 32'd0, 4'b0000);
    reg_check(ADDR_ACCEPTED);
    reg_write(ADDR_ACCEPTED, 32'd0, 4'b0100);
    reg_check(ADDR_ACCEPTED);
    reg_write(ADDR_UPDATES, random32(), 4'b0001);
    reg_check(ADDR_UPDATES);
    traffic_on = 1'b0;
    wait_idle();
    for (int a = ADDR_ACCEPTED; a <= ADDR_TIMERS; a += 4) begin
      reg_check(12'(a));
      reg_write(12'(a), 32'hFFFF_FFFF, 4'b1000);
      reg_check(12'(a));
    end

    // TIMERS counts timer updates
    set_tick(2);
    write_profile(4, make_profile(24'h1000, 24'hC3_5000, 4'd4, 16'h0A00, 16'h0100, 24'h100, 24'h10_0000, 24'h2_0000,
                                  8'h40, 20'd4000, 10'h200, 16'd20, 16'd30));
    commit_profiles(8'h10);
    for (int i = 0; i < 32; i++) push_event(make_event(TYPE_ACK, 3'd4, i * 7));
    wait_cycles(3000);
    reg_check(ADDR_TIMERS);
    reg_check(ADDR_UPDATES);
    reg_check(ADDR_TIME);

    // TICK of zero stops time
    set_tick(0);
    reg_read(ADDR_TIME, first);
    wait_cycles(300);
    reg_read(ADDR_TIME, data);
    if (data != first) fail($sformatf("TIME moved from %0d to %0d with TICK = 0", first, data));
    set_tick(3);
    wait_cycles(200);
    reg_check(ADDR_TIME);
    write_profile(4, profile_reset_words());
    commit_profiles(8'h10);
    set_tick(256);
    wait_idle();
    reg_check(ADDR_TIMERS);
    reg_check(ADDR_STATUS);
    $display("registers: %0d reads checked, %0d writes performed", reads_checked, writes_performed);
  endtask

  // Timer no-op cases and the round-robin merge
  task automatic test_races();
    logic [255:0] words;
    power_up();
    sink_mode = SINK_ALWAYS;
    set_tick(2);
    words = make_profile(24'h1000, 24'hC3_5000, 4'd4, 16'h0A00, 16'h0100, 24'h100, 24'h10_0000, 24'h2_0000, 8'h40,
                         20'd4000, 10'h200, 16'd40, 16'd60);
    write_profile(1, words);
    words = make_profile(24'h2_0000, 24'h40_0000, 4'd2, 16'h3100, 16'h0300, 24'h800, 24'h08_0000, 24'h0_4000, 8'h90,
                         20'd2500, 10'h3F0, 16'd45, 16'd70);
    write_profile(2, words);
    words[7*32 +: 32] = {16'd9000, 16'd9000};
    write_profile(3, words);
    commit_profiles(8'h0E);

    // Timer events meeting events of their flow, CNPs pushing deadlines out
    for (int f = 0; f < FLOWS; f++) flow_profile[f] = 3'd1;
    traffic_flows = 48;
    traffic_same_flow_percent = 60;
    traffic_cnp_percent = 30;
    traffic_on = 1'b1;
    source_rate = 0.5;
    wait_cycles(5000);

    // A profile change racing a scan
    for (int i = 0; i < 600; i++) begin
      int flow;
      flow = valid_flow(int'(random_below(48)));
      push_event(make_event(random_kind(50, 10), 3'(1 + (i % 2)), flow));
      wait_cycles(int'(random_below(12)));
    end
    traffic_on = 1'b0;
    wait_idle();

    // Timer results queued ahead of event results in lane 0 while the other lanes stay backlogged
    // Lane 0 flows have deadlines due all the time and the others none, and the sink stops at a random point of a
    // full load, so lane 0's output queue holds timer and event results in varying order when it resumes.
    set_tick(1);
    for (int f = 0; f < FLOWS; f++) flow_profile[f] = (lane_of(f) == 0) ? 3'd1 : 3'd3;
    for (int i = 0; i < 40; i++) push_event(make_event(TYPE_ACK, 3'd1, flow_of(0, i, lanes)));
    wait_idle();
    source_rate = 1.0;
    for (int round = 0; round < ROUND_ROBIN_ROUNDS; round++) begin
      sink_mode = SINK_ALWAYS;
      for (int i = 0; i < 500; i++) begin
        int lane;
        int flow;
        lane = i % lanes;
        flow = flow_of(lane, int'(random_below(lane == 0 ? 40 : 256)), lanes);
        push_event(make_event(random_kind(60, 0), flow_profile[flow], flow));
      end
      wait_cycles(40 + int'(random_below(160)));
      sink_mode = SINK_STOPPED;
      wait_cycles(120);
      round_robin_index = 0;
      for (int l = 0; l < MAX_LANES; l++) round_robin_timer_seen[l] = 1'b0;
      round_robin_check = 1'b1;
      sink_mode = SINK_ALWAYS;
      wait_idle();
      round_robin_check = 1'b0;
    end
    $display("races: %0d timer updates checked, %0d round-robin steps checked, %0d timer results ahead of an event result",
             timer_updates_checked, round_robin_checked, round_robin_timer_ahead);
    if (round_robin_checked != ROUND_ROBIN_ROUNDS * (4 * lanes - 2)) begin
      fail($sformatf("%0d round-robin steps checked, expected %0d", round_robin_checked,
                     ROUND_ROBIN_ROUNDS * (4 * lanes - 2)));
    end
    if (round_robin_timer_ahead == 0) fail("no timer result was seen queued ahead of an event result of its lane");

    // A timer event dropped between two events of its flow in consecutive read slots, in every lane
    // CNPs in every read slot keep the deadlines three ticks ahead, so a timer event that the scan found due is
    // dropped on the forwarded state, and the next event forwards the dropped event's result.
    set_tick(1);
    write_profile(4, make_profile(24'h1000, 24'hC3_5000, 4'd4, 16'h0A00, 16'h0100, 24'h100, 24'h10_0000, 24'h2_0000,
                                  8'h40, 20'd4000, 10'h200, 16'd3, 16'd3));
    commit_profiles(8'h10);
    for (int l = 0; l < lanes; l++) begin
      for (int i = 0; i < 1200; i++) begin
        push_event(make_event(random_percent(90) ? TYPE_CNP : TYPE_RTT, 3'd4, flow_of(l, 250, lanes)));
      end
      wait_idle();
    end

    // Deadlines applied within one walk of an idle lane's scanner, under one tick of 1,024 cycles
    set_tick(1024);
    write_profile(5, make_profile(24'h1000, 24'hC3_5000, 4'd3, 16'h0A00, 16'h0100, 24'h100, 24'h10_0000, 24'h2_0000,
                                  8'h40, 20'd4000, 10'h200, 16'd4, 16'd4));
    write_profile(6, make_profile(24'h1000, 24'hC3_5000, 4'd5, 16'h0A00, 16'h0100, 24'h100, 24'h10_0000, 24'h2_0000,
                                  8'h40, 20'd4000, 10'h200, 16'd5, 16'd9));
    write_profile(7, make_profile(24'h1000, 24'hC3_5000, 4'd2, 16'h0A00, 16'h0100, 24'h100, 24'h10_0000, 24'h2_0000,
                                  8'h40, 20'd4000, 10'h200, 16'd6, 16'd6));
    commit_profiles(8'hE0);
    for (int i = 0; i < 24; i++) push_event(make_event(TYPE_CNP, 3'(5 + i % 3), flow_of(i % lanes, 120 + i, lanes)));
    timer_updates_with_time = 0;
    wait_cycles(1024 * 20);
    wait_idle();
    $display("races: %0d timer updates with a known time at TICK = 1024", timer_updates_with_time);
    if (timer_updates_with_time < 60) fail("too few timer updates at TICK = 1024");
  endtask

  // rst_n alone and with s_axi_aresetn, at the minimum length, in traffic and within transfers
  task automatic test_reset_core();
    real fractions [6] = '{0.2, 0.3, 0.4, 0.6, 0.7, 0.8};
    int prelude_cycles;

    // Random inputs before the first reset, from whatever state the design starts in
    if (!$value$plusargs("prelude=%d", prelude_cycles)) prelude_cycles = 24;
    upd_ready = 1'b1;
    for (int i = 0; i < prelude_cycles; i++) begin
      @(posedge clk);
      #(drive_delay);
      event_valid = random32() % 2;
      event_data = {random32(), random32()};
      s_axi_awvalid = random32() % 2;
      s_axi_wvalid = random32() % 2;
      s_axi_arvalid = random32() % 2;
      s_axi_bready = random32() % 2;
      s_axi_rready = random32() % 2;
      s_axi_awaddr = 12'(random32());
      s_axi_araddr = 12'(random32());
    end
    event_valid = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    rst_n = 1'b0;
    master_reset();
    monitor_armed = 1'b1;
    check_outputs_fell("rst_n");
    #(2.0 * period_ns - 0.02);
    rst_n = 1'b1;
    wait_clear();
    read_lanes();

    // No update during or after the clear without events, with time running fast over cleared deadlines
    start_write(ADDR_TICK, 32'd1);
    wait_write();
    wait_cycles(1600);
    reg_write(ADDR_TICK, 32'd256);
    sink_mode = SINK_RANDOM;
    sink_ready_percent = 80;
    traffic_malformed_percent = 3;
    traffic_on = 1'b1;
    source_rate = 0.8;

    // Mid-traffic, at the minimum length, with an access in the first cycle after
    for (int i = 0; i < 8; i++) begin
      wait_cycles(200 + int'(random_below(300)));
      source_hold_in_reset = (i % 2 == 1);
      pulse_core_reset((i < 4) ? 2.0 * period_ns : (2.0 + real'(random_below(6))) * period_ns,
                       fractions[random_below(6)], 1'b1, i % 2 == 0);
      wait_clear();
    end

    // Within every cycle of a write and of a read
    for (int offset = 0; offset < 12; offset++) begin
      for (int kind = 0; kind < 2; kind++) begin
        wait_cycles(20 + int'(random_below(40)));
        if (kind == 0) begin
          start_write(profile_address(3, 1), random32());
          wait (write_phase == 1);
        end else begin
          start_read(profile_address(3, 1));
          wait (read_phase == 1);
        end
        wait_cycles(offset);
        pulse_core_reset(2.0 * period_ns, fractions[random_below(6)], offset % 3 == 0, 1'b0);
        if (kind == 0) wait_write();
        else wait_read();
        wait_clear();
        reg_check(profile_address(3, 1));
      end
    end

    // Both resets together
    for (int i = 0; i < 6; i++) begin
      wait_cycles(100 + int'(random_below(200)));
      start_write(ADDR_TICK, 32'd300);
      fork
        pulse_core_reset(2.0 * period_ns + real'(random_below(3)) * period_ns, fractions[random_below(6)]);
        pulse_port_reset(4.0 * period_ns + real'(random_below(3)) * period_ns, fractions[random_below(6)], 1'b1);
      join
      wait_write();
      wait_read();
      wait_clear();
      reg_check(ADDR_TICK);
    end
    traffic_on = 1'b0;
    sink_mode = SINK_ALWAYS;
    source_hold_in_reset = 1'b0;
    wait_idle();
    wait_cycles(500);
    reg_check(ADDR_STATUS);
    for (int a = ADDR_ACCEPTED; a <= ADDR_TIMERS; a += 4) reg_check(12'(a));
    $display("reset_core: %0d core resets, %0d updates checked", core_resets, updates_checked);
  endtask

  // s_axi_aresetn alone, within every cycle of each kind of transfer
  task automatic test_reset_port();
    real fractions [6] = '{0.2, 0.3, 0.4, 0.6, 0.7, 0.8};
    logic [31:0] data;
    power_up();
    sink_mode = SINK_RANDOM;
    sink_ready_percent = 85;
    traffic_on = 1'b1;
    source_rate = 0.6;
    response_wait_max = 2;

    // Each cycle of the transfer, with the pin falling in the first and in the second half of it
    for (int step = 0; step < 28; step++) begin
      int offset;
      real fraction;
      offset = step / 2;
      fraction = fractions[(step % 2) * 3 + int'(random_below(3))];
      for (int kind = 0; kind < 4; kind++) begin
        wait_cycles(10 + int'(random_below(30)));
        case (kind)
          0: start_write(profile_address(5, 3), random32());
          1: begin
            reg_write(profile_address(6, 1), 32'(random_below(24'hFF_FFFF)));
            start_write(ADDR_COMMIT, 32'h40);
          end
          2: start_write(ADDR_TICK, 32'd200 + 32'(random_below(100)));
          default: start_read(profile_address(5, 3));
        endcase
        if (kind < 3) wait (write_phase == 1);
        else wait (read_phase == 1);
        wait_cycles(offset);
        pulse_port_reset((offset % 4 == 0) ? 4.0 * period_ns : (4.0 + real'(random_below(8))) * period_ns, fraction,
                         1'b1);
        wait_write();
        wait_read();
        case (kind)
          0: reg_check(profile_address(5, 3));
          1: begin
            reg_check(profile_address(6, 1, 1'b1));
            reg_check(profile_address(6, 1));
          end
          2: reg_check(ADDR_TICK);
          default: reg_check(profile_address(5, 3));
        endcase
      end
    end

    // The pin falling while the port is idle, after either core edge of an axi_clk cycle and on either half of it
    for (int i = 0; i < 8; i++) begin
      wait_cycles(24 + i % 2);
      pulse_port_reset(4.0 * period_ns, (i % 4 < 2) ? 0.3 : 0.7, i % 4 == 3);
      if (i % 4 == 3) wait_read();
      wait_cycles(12);
      reg_check(ADDR_TICK);
    end

    // With test_mode high the port's reset follows its pin straight through, and the first request after it is
    // taken at the second axi_clk edge, the first one at which the master may offer it
    test_mode = 1'b1;
    for (int i = 0; i < 4; i++) begin
      wait_cycles(20 + i);
      pulse_port_reset(4.0 * period_ns, (i % 2 == 0) ? 0.3 : 0.7, 1'b1);
      wait_read();
      wait_cycles(8);
      reg_check(ADDR_TICK);
    end
    test_mode = 1'b0;
    wait_cycles(8);

    // Profiles, TICK and counters survive the port reset
    for (int p = 0; p < PROFILES; p++) reg_check(profile_address(p, 1, 1'b1));
    traffic_on = 1'b0;
    sink_mode = SINK_ALWAYS;
    wait_idle();
    for (int a = ADDR_ACCEPTED; a <= ADDR_TIMERS; a += 4) reg_check(12'(a));
    reg_read(ADDR_ACCEPTED, data);
    if (data == 0) fail("ACCEPTED lost its count in a register-port reset");
    $display("reset_port: %0d port resets, %0d writes performed with bvalid rising after s_axi_aresetn fell, %0d updates checked",
             port_resets, late_writes, updates_checked);
    if (late_writes == 0) fail("no write was taken in the cycle before s_axi_aresetn fell");
  endtask

  // The design's own assertions judge nothing before the first reset has acted
  initial begin
    $assertoff;
    wait (rst_n === 1'b0);
    wait (rst_n === 1'b1);
    @(posedge clk);
    $asserton;
  end

  // Watchdog
  initial begin
    wait (cycle >= cycle_limit);
    fail($sformatf("watchdog: run exceeded %0d cycles", cycle_limit));
    $display("BENCH FAIL");
    $finish;
  end

  // The worked example of the specification, section "Laws"
  function automatic void check_model_example();
    state_t s;
    timer_t t;
    logic [63:0] update;
    s = '0;
    t = '0;
    s.valid = 1'b1;
    s.rate = 24'd12_800_000;
    s.target = 24'd12_800_000;
    s.window = 24'h10_0000;
    s.alpha = 10'd512;
    update = apply_event(s, t, TYPE_CNP, 32'd0, 10'd0, 3'd0, profile_fields(profile_reset_words()), 20'd0);
    if (s.rate != 24'd9_600_000 || s.target != 24'd12_800_000 || s.alpha != 10'd543 || update[47:24] != 24'd9_600_000) begin
      fail($sformatf("model gives rate %0d target %0d alpha %0d for the worked CNP example", s.rate, s.target, s.alpha));
    end
  endfunction

  // Main sequence
  initial begin
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'h2545_F491_4F6C_DD1D);
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    drive_delay = period_ns / 10.0;
    for (int f = 0; f < FLOWS; f++) flow_profile[f] = 3'(f);
    model_core_reset();
    check_model_example();
    if (test_name == "wrap") cycle_limit = 1300000;
    else cycle_limit = 120000;

    case (test_name)
      "workload": test_workload();
      "laws": test_laws();
      "timers_spread": test_timers(1'b0);
      "timers_lane": test_timers(1'b1);
      "wrap": test_wrap();
      "tick_zero": test_tick_zero();
      "commit": test_commit();
      "stalls": test_stalls();
      "registers": test_registers();
      "races": test_races();
      "reset_core": test_reset_core();
      "reset_port": test_reset_port();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // Every well-formed event answered exactly once
    if (pending_total != 0) fail($sformatf("%0d events never answered", pending_total));
    $display("%s: %0d cycles, %0d events accepted, %0d updates checked, %0d timer updates, %0d reads checked",
             test_name, cycle, sequence_counter, updates_checked, timer_updates_checked, reads_checked);
    $display("%s: longest wait of a due timer %0d cycles (bound %0d), %0d updates in a commit window",
             test_name, max_timer_delay, LATENESS_BOUND, ambiguous_updates);
    $display("FIGURE cycles %0d", cycle);
    foreach (error_repeats[kind]) begin
      if (error_repeats[kind] > REPEATS_SHOWN) $display("ERROR %s: %0d failures of \"%s...\"", test_name, error_repeats[kind], kind);
    end
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
