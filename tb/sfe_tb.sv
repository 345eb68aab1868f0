// Hoopoe-SFE top-level testbench

module sfe_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Case files
  localparam int CASE_WORDS = 32768;
  localparam int INCREMENT_WORDS = 465;
  localparam int MAX_ROUNDS = 31;
  localparam int MAX_STREAMED_BEATS = 4096;
  localparam int SCRATCH_WORD = 504;

  // Ring packet kinds
  localparam logic [1:0] KIND_WRITE = 2'd0;
  localparam logic [1:0] KIND_READ = 2'd1;
  localparam logic [1:0] KIND_RESPONSE = 2'd2;
  localparam logic [1:0] KIND_RESERVED = 2'd3;

  // Register addresses
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_ROUNDS = 8'h03;
  localparam logic [7:0] REG_LOG_LENGTH = 8'h04;
  localparam logic [7:0] REG_INC_ADDR = 8'h05;
  localparam logic [7:0] REG_INC_DATA0 = 8'h06;
  localparam logic [7:0] REG_INC_WRITE = 8'h0A;

  // Timing rules of the interface
  localparam int EAST_BOUND = 8;
  localparam int NORTH_BOUND = 10;
  localparam int POLY_LATENCY = 9;
  localparam int START_TO_CREDIT = 2;
  localparam int MAYBE_HISTORY = 256;
  localparam int CORE_RESET_MIN = 4;
  localparam int RING_RESET_MIN = 4;
  localparam real RING_PERIOD_NS = 10.0;

  // Due results, named as in the interface's section of that title
  localparam int WRITEBACK_LATENCY = 4;
  localparam int LEAF_LATENCY = 7;
  localparam int FRAME_CYCLES = 6;
  localparam int FRAME_BEATS = 4;
  localparam int FRAME_READY = 3;
  localparam int LEAF_AFTER_LAST_BEAT = LEAF_LATENCY - (FRAME_BEATS - 1);

  // Cycle counts of the workload's rate, each kept as a running total: held-back cycles, and cycles
  // that are or may be frozen for lack of an east credit, which the rate's run must not have
  localparam int COUNT_HELD = 0;
  localparam int COUNT_EAST = 1;
  localparam int COUNTS = 2;

  // Pool's capacity, one pair a cycle after the scaling, with the printed rounding
  localparam real FOLD_RATE_MAX = 1.0005;

  // The request falls at the third ring edge after the acknowledge rises, two for the synchronizer
  // and one for the request register. The core lowers the acknowledge only after it sees the
  // request low, so the synchronized copy, and with it command open, stays high two edges longer.
  localparam int SYNC_EDGES = 2;
  localparam int OPEN_EDGES_AFTER_ACK = 2 * SYNC_EDGES + 1;

  // Clock edges fall on whole picoseconds, so times derived from a period carry this error
  localparam real EDGE_ROUNDING_NS = 0.01;

  // A snapshot field lags the core by at most ten ring cycles, and the read adds a little
  localparam real SNAPSHOT_SETTLE_NS = 130.0;
  localparam int SNAPSHOT_AGE_CYCLES = 10;

  // A snapshot that the core takes after a ring reset crosses two synchronizer edges and is copied at
  // the third, so STATUS reads in the first three ring cycles after the reset must still show none
  localparam int SNAPSHOT_CROSSING_CYCLES = 3;

  // Write outcomes
  localparam int OUTCOME_EFFECT = 0;
  localparam int OUTCOME_NOTHING = 1;
  localparam int OUTCOME_OVERRUN = 2;
  localparam int OUTCOME_ERROR = 3;
  localparam int OUTCOME_UNKNOWN = 4;

  // Command state as the bench knows it
  localparam int COMMAND_CLOSED = 0;
  localparam int COMMAND_OPEN = 1;
  localparam int COMMAND_UNSURE = 2;

  // Partner behaviour
  localparam int FABRIC_AT_ONCE = 0;
  localparam int FABRIC_RANDOM = 1;
  localparam int FABRIC_PATTERN = 2;
  localparam int EAST_FREE = 0;
  localparam int EAST_RANDOM = 1;
  localparam int READY_ALWAYS = 0;
  localparam int READY_LATE = 1;
  localparam int READY_RANDOM = 2;

  // East streams
  localparam string STREAM_NAME [0:1] = '{"write-back", "leaf"};
  localparam string STREAM_VALID [0:1] = '{"east_wb_valid", "east_leaf_valid"};

  // Ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic west_valid = 1'b0;
  logic [511:0] west_data = '0;
  logic west_credit;
  logic west_link_up;
  logic east_wb_valid;
  logic [255:0] east_wb_data;
  logic east_wb_credit = 1'b0;
  logic east_leaf_valid;
  logic [511:0] east_leaf_data;
  logic [39:0] east_leaf_tag;
  logic east_leaf_credit = 1'b0;
  logic east_link_up;
  logic north_poly_valid;
  logic [383:0] north_poly_data;
  logic north_poly_ready = 1'b0;
  logic north_chal_valid = 1'b0;
  logic [127:0] north_chal_data = '0;
  logic north_chal_ready;
  logic north_link_up;
  logic [3:0] ring_node_id = 4'h0;
  logic ring_in_valid = 1'b0;
  logic [63:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [63:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  sfe dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .west_valid(west_valid),
    .west_data(west_data),
    .west_credit(west_credit),
    .west_link_up(west_link_up),
    .east_wb_valid(east_wb_valid),
    .east_wb_data(east_wb_data),
    .east_wb_credit(east_wb_credit),
    .east_leaf_valid(east_leaf_valid),
    .east_leaf_data(east_leaf_data),
    .east_leaf_tag(east_leaf_tag),
    .east_leaf_credit(east_leaf_credit),
    .east_link_up(east_link_up),
    .north_poly_valid(north_poly_valid),
    .north_poly_data(north_poly_data),
    .north_poly_ready(north_poly_ready),
    .north_chal_valid(north_chal_valid),
    .north_chal_data(north_chal_data),
    .north_chal_ready(north_chal_ready),
    .north_link_up(north_link_up),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_node_id(ring_node_id),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run options
  string test_name = "smoke";
  int seed = 1;
  int option_m = 3;
  real core_period_ns = 0.9375;
  string order_name = "core_first";
  bit order_ring_first = 1'b0;
  bit configured = 1'b0;
  real watchdog_ns = 100000.0;

  // Random numbers, one stream for each clock domain
  int unsigned core_random = 32'h1234_5678;
  int unsigned ring_random = 32'h8765_4321;

  function automatic int unsigned xorshift(input int unsigned value);
    int unsigned next;
    next = value;
    next ^= next << 13;
    next ^= next >> 17;
    next ^= next << 5;
    return next;
  endfunction

  function automatic int core_below(input int limit);
    core_random = xorshift(core_random);
    if (limit <= 1) return 0;
    return int'(core_random % unsigned'(limit));
  endfunction

  function automatic int core_range(input int low, input int high);
    return low + core_below(high - low + 1);
  endfunction

  function automatic bit core_chance(input int percent);
    return core_below(100) < percent;
  endfunction

  function automatic logic [127:0] core_word();
    logic [127:0] word;
    for (int n = 0; n < 4; n++) begin
      core_random = xorshift(core_random);
      word[32*n +: 32] = core_random;
    end
    return word;
  endfunction

  function automatic int ring_below(input int limit);
    ring_random = xorshift(ring_random);
    if (limit <= 1) return 0;
    return int'(ring_random % unsigned'(limit));
  endfunction

  function automatic logic [31:0] ring_word();
    ring_random = xorshift(ring_random);
    return ring_random;
  endfunction

  function automatic real ring_fraction();
    return real'(ring_below(1000)) / 1000.0;
  endfunction

  // Reporting
  task automatic fail(input string message);
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    $finish;
  endtask

  task automatic note(input string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endtask

  // Case data
  logic [127:0] case_words [0:CASE_WORDS-1];
  string case_name = "";
  int case_m = 3;
  int case_rounds = 1;
  int case_total = 0;
  int increment_count = 0;
  int chal_base = 0;
  int beat_base [0:MAX_ROUNDS];
  int writeback_base [0:MAX_ROUNDS];
  int leaf_base [0:MAX_ROUNDS];
  int poly_base [0:MAX_ROUNDS];
  int stream_offset [0:MAX_ROUNDS];

  function automatic int round_beats(input int k);
    if (k == 0) return 1 << case_m;
    return 1 << (case_m + 1 - k);
  endfunction

  function automatic int leaf_count(input int k);
    if (round_beats(k) < 4) return 1;
    return round_beats(k) / 4;
  endfunction

  function automatic bit streamed(input int k);
    return k < 2 || round_beats(k) > 256;
  endfunction

  function automatic logic [511:0] case_beat(input int k, input int i);
    int base;
    base = beat_base[k] + 4 * i;
    return {case_words[base + 3], case_words[base + 2], case_words[base + 1], case_words[base]};
  endfunction

  function automatic logic [255:0] case_writeback(input int k, input int i);
    int base;
    base = writeback_base[k] + 2 * i;
    return {case_words[base + 1], case_words[base]};
  endfunction

  function automatic logic [511:0] case_leaf(input int k, input int l);
    int base;
    base = leaf_base[k] + 4 * l;
    return {case_words[base + 3], case_words[base + 2], case_words[base + 1], case_words[base]};
  endfunction

  function automatic logic [383:0] case_poly(input int k);
    int base;
    base = poly_base[k];
    return {case_words[base + 2], case_words[base + 1], case_words[base]};
  endfunction

  function automatic logic [127:0] case_challenge(input int k);
    return case_words[chal_base + k];
  endfunction

  task automatic load_case(input string name);
    string path;
    int file;
    int position;
    int streamed_beats;
    path = {"tests/cases/", name, ".hex"};
    file = $fopen(path, "r");
    if (file == 0) fail($sformatf("case file %s cannot be opened", path));
    $fclose(file);
    for (int a = 0; a < CASE_WORDS; a++) case_words[a] = '0;
    $readmemh(path, case_words);

    // Check the header against the layout
    case_name = name;
    case_m = int'(case_words[0][7:0]);
    case_rounds = int'(case_words[0][15:8]);
    case_total = int'(case_words[0][63:32]);
    if (case_m < 3 || case_m > 30 || case_rounds < 1 || case_rounds > case_m)
      fail($sformatf("case %s has m = %0d, R = %0d", name, case_m, case_rounds));
    if (case_total < 1 || case_total > CASE_WORDS)
      fail($sformatf("case %s claims %0d words", name, case_total));
    position = 1 + INCREMENT_WORDS;
    chal_base = position;
    position += case_rounds;
    for (int k = 0; k <= case_rounds; k++) begin
      beat_base[k] = position;
      position += 4 * round_beats(k);
    end
    for (int k = 1; k <= case_rounds; k++) begin
      writeback_base[k] = position;
      position += 2 * round_beats(k);
    end
    for (int k = 1; k <= case_rounds; k++) begin
      leaf_base[k] = position;
      position += 4 * leaf_count(k);
    end
    for (int k = 0; k < case_rounds; k++) begin
      poly_base[k] = position;
      position += 3;
    end
    if (position != case_total)
      fail($sformatf("case %s: layout gives %0d words, header %0d", name, position, case_total));
    if (case_words[case_total - 1] == '0 && case_words[case_total - 2] == '0)
      fail($sformatf("case %s ends in zero words, file short", name));

    // Index the streamed beats
    increment_count = 0;
    streamed_beats = 0;
    for (int k = 0; k <= case_rounds; k++) begin
      if (k >= 1) increment_count += case_m + 1 - k;
      stream_offset[k] = streamed_beats;
      if (streamed(k)) streamed_beats += round_beats(k);
    end
    if (streamed_beats > MAX_STREAMED_BEATS) fail($sformatf("case %s has too many streamed beats", name));
    note($sformatf("case %s: m = %0d, R = %0d, %0d words, %0d increments, %0d streamed beats",
                   name, case_m, case_rounds, case_total, increment_count, streamed_beats));
  endtask

  // Clocks
  real ring_phase_ns = 3.3;
  real ring_stretch_ns = 0.0;
  real ring_last_posedge_ns = 0.0;

  initial begin : core_clock
    wait (configured);
    forever begin
      #(core_period_ns / 2.0);
      core_clk = 1'b1;
      #(core_period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  initial begin : ring_clock
    wait (configured);
    #(ring_phase_ns);
    forever begin
      ring_clk = 1'b1;
      ring_last_posedge_ns = $realtime;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0 + ring_stretch_ns);
      ring_stretch_ns = 0.0;
    end
  end

  initial begin : watchdog
    wait (configured);
    #(watchdog_ns);
    fail($sformatf("watchdog: run %s still going after %0.0f ns; job %0d: fabric round %0d beat %0d, write-back round %0d beat %0d, leaf round %0d leaf %0d, g_%0d, r_%0d",
                   test_name, watchdog_ns, job_count, fabric_round, fabric_index, writeback_round, writeback_index,
                   leaf_round, leaf_index, poly_round, chal_round));
  end

  // Core reset history, newest sample first
  int core_cycle = 0;
  logic [9:0] core_rst_history = '0;
  bit core_checks_on = 1'b0;
  bit core_reset_active = 1'b0;
  bit link_seen = 1'b0;
  int multipliers = 3;

  // Partner settings
  int fabric_mode = FABRIC_AT_ONCE;
  int fabric_hold_percent = 0;
  int fabric_hold_max = 1;
  int fabric_pattern_send = 1;
  int fabric_pattern_hold = 0;
  int east_mode = EAST_FREE;
  int east_hold_percent [0:1] = '{0, 0};
  int east_hold_max [0:1] = '{1, 1};
  int east_depth [0:1] = '{16, 16};
  int east_spacing [0:1] = '{1, 1};
  int east_drain_delay [0:1] = '{0, 0};
  int ready_mode = READY_ALWAYS;
  int late_min = 0;
  int late_max = 0;
  int chal_delay_min = 1;
  int chal_delay_max = 4;
  bit chal_early = 1'b0;
  bit junk_while_down = 1'b0;
  bit exact_latency = 1'b0;
  bit check_pacing = 1'b0;

  // Job progress
  bit job_armed = 1'b0;
  bit job_complete = 1'b0;
  int job_count = 0;
  int fabric_round = 0;
  int fabric_index = 0;
  bit fabric_done = 1'b1;
  int fabric_usable = 0;
  bit fabric_in_flight = 1'b0;
  bit fabric_could_send = 1'b0;
  bit fabric_sent = 1'b0;
  int fabric_sent_round = 0;
  int fabric_sent_index = 0;
  int fabric_hold_left = 0;
  int fabric_burst = 0;
  int credits_total = 0;
  int credit_limit = 0;
  int credit_expect_from = 0;
  int credit_expect_count = 0;
  int credit_expect_start = 0;
  real first_credit_ns = 0.0;
  int beats_arrived = 0;
  int arrived_two_back = 0;
  int writeback_round = 1;
  int writeback_index = 0;
  bit writeback_done = 1'b1;
  int leaf_round = 1;
  int leaf_index = 0;
  bit leaf_done = 1'b1;
  int poly_round = 0;
  int chal_round = 0;
  bit poly_valid_seen = 1'b0;
  int poly_valid_cycles = 0;
  int poly_late_wait = 0;
  bit poly_waiting = 1'b0;
  logic [383:0] poly_waiting_data = '0;
  bit poly_transfer_before = 1'b0;
  bit poly_transfer_two_before = 1'b0;
  bit awaiting_challenge = 1'b0;
  int chal_wait = 0;
  bit chal_offered = 1'b0;
  bit chal_ready_before = 1'b0;
  bit chal_transfer_before = 1'b0;
  int last_accept_cycle = 0;
  int frame_start_cycle = 0;

  // East partner, stream 0 write-back and stream 1 leaves
  int east_occupancy [0:1] = '{0, 0};
  int east_to_return [0:1] = '{0, 0};
  int east_engine_credits [0:1] = '{0, 0};
  int east_hold_left [0:1] = '{0, 0};
  int east_gap_left [0:1] = '{0, 0};
  int east_arrival [0:1][0:15];
  int east_head [0:1] = '{0, 0};

  // Measurement
  int disturbed_total = 0;
  int accept_cycle [0:MAX_STREAMED_BEATS-1];
  int accept_disturbed [0:MAX_STREAMED_BEATS-1];
  bit accept_in_held [0:MAX_STREAMED_BEATS-1];
  int round_first_cycle [0:MAX_ROUNDS];
  int round_last_cycle [0:MAX_ROUNDS];
  int round_end_cycle [0:MAX_ROUNDS];
  int round_last_disturbed [0:MAX_ROUNDS];
  int span_round = -1;
  int span_frame_cycles = 0;
  bit span_last_in = 1'b0;
  int rate_counts [0:COUNTS-1] = '{default: 0};
  int round_first_counts [0:MAX_ROUNDS][0:COUNTS-1];
  int round_last_counts [0:MAX_ROUNDS][0:COUNTS-1];
  int east_worst = 0;
  int east_samples = 0;
  int north_worst = 0;
  int north_samples = 0;

  // East freezes as the ports show them
  int maybe_frozen_total = 0;
  int accept_maybe [0:MAX_STREAMED_BEATS-1];
  int credit_cycle [0:MAX_STREAMED_BEATS-1];
  int maybe_history [0:MAYBE_HISTORY-1];
  bit surely_due [0:1] = '{1'b0, 1'b0};
  int due_cycle [0:1] = '{0, 0};
  int chained_due [0:1] = '{-1, -1};
  int freeze_cycles [0:1] = '{0, 0};

  // Core state as STATUS must show it
  bit model_busy = 1'b0;
  bit model_link = 1'b0;
  bit model_awaiting = 1'b0;
  int model_round_low = 0;
  int model_round_high = 0;
  real status_changed_ns = 0.0;
  real idle_since_ns = 0.0;
  bit idle_after_reset = 1'b0;

  task automatic status_changed();
    status_changed_ns = $realtime;
  endtask

  task automatic mark_idle();
    model_busy = 1'b0;
    idle_since_ns = $realtime;
  endtask

  task automatic set_model_round(input int low, input int high);
    if (low != model_round_low || high != model_round_high) begin
      model_round_low = low;
      model_round_high = high;
      status_changed();
    end
  endtask

  // Record of the core's state, one entry from each change on, for the age of STATUS snapshots
  localparam int STATE_RECORDS = 256;
  localparam int FIELD_BUSY = 0;
  localparam int FIELD_LINK = 1;
  localparam int FIELD_AWAITING = 2;
  localparam int FIELD_ROUND = 3;
  real state_from_ns [0:STATE_RECORDS-1];
  bit state_busy [0:STATE_RECORDS-1];
  bit state_link [0:STATE_RECORDS-1];
  bit state_awaiting [0:STATE_RECORDS-1];
  int state_round_low [0:STATE_RECORDS-1];
  int state_round_high [0:STATE_RECORDS-1];
  int state_count = 0;

  task automatic record_state();
    int entry;
    entry = state_count % STATE_RECORDS;
    state_from_ns[entry] = $realtime;
    state_busy[entry] = model_busy;
    state_link[entry] = model_link;
    state_awaiting[entry] = model_awaiting;
    state_round_low[entry] = model_round_low;
    state_round_high[entry] = model_round_high;
    state_count++;
  endtask

  initial record_state();
  always @(model_busy or model_link or model_awaiting or model_round_low or model_round_high) record_state();

  // The core showed this value of a field at some time from first_ns to last_ns. An entry that a
  // second change in the same time step replaced was never the core's state, so it is skipped.
  function automatic bit state_was(input int field, input int value, input real first_ns, input real last_ns);
    int entry;
    real until_ns;
    bit same;
    until_ns = $realtime;
    for (int n = state_count - 1; n >= 0 && n >= state_count - STATE_RECORDS; n--) begin
      entry = n % STATE_RECORDS;
      if (state_from_ns[entry] < until_ns && state_from_ns[entry] <= last_ns && until_ns >= first_ns) begin
        case (field)
          FIELD_BUSY: same = int'(state_busy[entry]) == value;
          FIELD_LINK: same = int'(state_link[entry]) == value;
          FIELD_AWAITING: same = int'(state_awaiting[entry]) == value;
          default: same = value >= state_round_low[entry] && value <= state_round_high[entry];
        endcase
        if (same) return 1'b1;
      end
      if (state_from_ns[entry] < first_ns) return 1'b0;
      until_ns = state_from_ns[entry];
    end
    return 1'b0;
  endfunction

  // Arm the expectations of a new job
  task automatic arm_job();
    job_armed = 1'b1;
    job_complete = 1'b0;
    fabric_round = 0;
    fabric_index = 0;
    fabric_done = 1'b0;
    fabric_hold_left = 0;
    fabric_burst = 0;
    credits_total = 0;
    credit_limit = round_beats(0);
    credit_expect_count = 0;
    beats_arrived = 0;
    arrived_two_back = 0;
    writeback_round = 1;
    writeback_index = 0;
    writeback_done = 1'b0;
    leaf_round = 1;
    leaf_index = 0;
    leaf_done = 1'b0;
    poly_round = 0;
    chal_round = 0;
    poly_valid_seen = 1'b0;
    poly_late_wait = core_range(late_min, late_max);
    awaiting_challenge = 1'b0;
    chal_offered = 1'b0;
    for (int k = 0; k <= MAX_ROUNDS; k++) begin
      round_first_cycle[k] = -1;
      round_last_cycle[k] = -1;
      round_end_cycle[k] = -1;
    end
    span_round = -1;
    for (int flat = 0; flat < MAX_STREAMED_BEATS; flat++) begin
      accept_cycle[flat] = -1;
      credit_cycle[flat] = -1;
    end
    surely_due = '{1'b0, 1'b0};
    chained_due = '{-1, -1};
  endtask

  // Drop every expectation after the links fell
  task automatic abort_job();
    job_armed = 1'b0;
    fabric_done = 1'b1;
    writeback_done = 1'b1;
    leaf_done = 1'b1;
    credits_total = 0;
    credit_limit = 0;
    credit_expect_count = 0;
    beats_arrived = 0;
    arrived_two_back = 0;
    awaiting_challenge = 1'b0;
    chal_offered = 1'b0;
    poly_valid_seen = 1'b0;
    poly_waiting = 1'b0;
    surely_due = '{1'b0, 1'b0};
    chained_due = '{-1, -1};
    span_round = -1;
  endtask

  // Latency samples
  task automatic east_sample(input string what, input int latency, input int exact);
    if (latency > EAST_BOUND)
      fail($sformatf("%s came %0d cycles after its beat, bound %0d", what, latency, EAST_BOUND));
    if (exact_latency && latency != exact)
      fail($sformatf("%s came %0d cycles after its beat without stalls, expected %0d", what, latency, exact));
    if (latency > east_worst) east_worst = latency;
    east_samples++;
  endtask

  task automatic north_sample(input int k, input int latency);
    if (latency > NORTH_BOUND)
      fail($sformatf("g_%0d valid %0d cycles after the round's last beat, bound %0d", k, latency, NORTH_BOUND));
    if (exact_latency && latency > POLY_LATENCY)
      fail($sformatf("g_%0d valid %0d cycles after the round's last beat without stalls, expected at most %0d", k, latency, POLY_LATENCY));
    if (exact_latency && k >= 1 && multipliers == 3 && latency != POLY_LATENCY)
      fail($sformatf("g_%0d valid %0d cycles after the round's last beat without stalls, expected %0d", k, latency, POLY_LATENCY));
    if (latency > north_worst) north_worst = latency;
    north_samples++;
  endtask

  // Beats first to last of round k, those that exist, accepted one a cycle from cycle start
  function automatic bit beats_in_a_row(input int k, input int first, input int last, input int start);
    for (int i = first; i <= last && i < round_beats(k); i++)
      if (accept_cycle[stream_offset[k] + i] != start + i - first) return 1'b0;
    return 1'b1;
  endfunction

  // A result can be due no sooner than its latency after its last beat, and when unknown at any time
  function automatic bit may_be_due(input int s);
    int k;
    int last;
    int accepted;
    if (!job_armed) return 1'b0;
    if (s == 0) begin
      if (writeback_done) return 1'b0;
      k = writeback_round;
      last = writeback_index;
    end else begin
      if (leaf_done) return 1'b0;
      k = leaf_round;
      last = FRAME_BEATS * leaf_index + FRAME_BEATS - 1;
      if (last >= round_beats(k)) last = round_beats(k) - 1;
    end
    if (!streamed(k)) return 1'b1;
    accepted = accept_cycle[stream_offset[k] + last];
    return accepted >= 0 && core_cycle >= accepted + (s == 0 ? WRITEBACK_LATENCY : LEAF_AFTER_LAST_BEAT);
  endfunction

  // Cycles up to this one that may have been frozen for the east side, from cycle first on
  function automatic int maybe_frozen_since(input int first);
    if (first < 0 || core_cycle - first >= MAYBE_HISTORY) return -1;
    return maybe_frozen_total - maybe_history[first % MAYBE_HISTORY];
  endfunction

  // A beat of round k, at most eight back from beat last, accepted in the given cycle
  function automatic bit accepted_in(input int k, input int last, input int cycle);
    for (int i = last; i >= 0 && last - i < 8; i--)
      if (accept_cycle[stream_offset[k] + i] == cycle) return 1'b1;
    return 1'b0;
  endfunction

  // At MULTIPLIERS = 3 beat i took no wait when it is the round's first or the beat before came in the
  // cycle before. No cycle froze up to the due cycle when the beats up to then came one a cycle and no
  // east stall can have held.
  function automatic bit in_stride(input int k, input int i, input int latency);
    int accepted;
    accepted = accept_cycle[stream_offset[k] + i];
    if (i > 0 && !beats_in_a_row(k, i - 1, i + latency - 1, accepted - 1)) return 1'b0;
    if (i == 0 && !beats_in_a_row(k, i, i + latency - 1, accepted)) return 1'b0;
    return maybe_frozen_total == accept_maybe[stream_offset[k] + i];
  endfunction

  // At MULTIPLIERS = 2 the engine can take beat 4l after FRAME_READY cycles that are not frozen, counted
  // from the cycle before its credit. Only a cycle after one without a beat, up to the arrival of beat
  // 4l-1, can have frozen for the fabric in that time, so with those counted as frozen beat 4l took no
  // wait when it came no earlier than that. The frame then keeps its latencies when its beats came one a
  // cycle and no cycle from the one before the credit up to the due cycle may have been frozen for the
  // east side.
  function automatic bit frame_on_time(input int k, input int base);
    int accepted;
    int credited;
    int frozen;
    int last_before;
    accepted = accept_cycle[stream_offset[k] + base];
    credited = credit_cycle[stream_offset[k] + base];
    if (accepted < 0 || credited < 0 || base + FRAME_BEATS > round_beats(k)) return 1'b0;
    if (!beats_in_a_row(k, base, base + FRAME_BEATS - 1, accepted)) return 1'b0;
    if (maybe_frozen_since(credited - 1) != 0) return 1'b0;
    frozen = 0;
    if (base > 0) begin
      last_before = accept_cycle[stream_offset[k] + base - 1];
      if (last_before < 0) return 1'b0;
      for (int cycle = credited - 1; cycle <= last_before && cycle < accepted; cycle++)
        if (!accepted_in(k, base - 1, cycle - 1)) frozen++;
    end
    return credited - 1 + FRAME_READY + frozen <= accepted;
  endfunction

  // A result surely due in this cycle, latency cycles after beat i of round k
  function automatic bit due_now(input int k, input int i, input int latency);
    int accepted;
    accepted = accept_cycle[stream_offset[k] + i];
    if (accepted < 0 || core_cycle != accepted + latency) return 1'b0;
    if (multipliers == 2) return frame_on_time(k, i - i % FRAME_BEATS);
    return in_stride(k, i, latency);
  endfunction

  // Write-back beat i leaves in a cycle that is not frozen, and the pipeline moves one step with it.
  // Beat i+1 then stands one step behind when the engine took it in the next cycle that was not
  // frozen, which holds when it arrived in the cycle after beat i and, at MULTIPLIERS = 2, belongs
  // to the same frame. Its write-back beat is then due in the cycle after the transfer, however
  // long beat i waited for its credit.
  function automatic int writeback_chained_due(input int k, input int i);
    int flat;
    if (!streamed(k) || i == 0 || i >= round_beats(k)) return -1;
    if (multipliers == 2 && i % FRAME_BEATS == 0) return -1;
    flat = stream_offset[k] + i;
    if (accept_cycle[flat - 1] < 0 || accept_cycle[flat] != accept_cycle[flat - 1] + 1) return -1;
    return core_cycle + 1;
  endfunction

  // Mark the next result of each stream surely due by the interface's rules, until it goes out
  task automatic find_due_results();
    bit due;
    if (!job_armed) return;
    for (int s = 0; s < 2; s++) begin
      if (surely_due[s]) continue;
      if (s == 0)
        due = !writeback_done && streamed(writeback_round) &&
              (chained_due[0] == core_cycle || due_now(writeback_round, writeback_index, WRITEBACK_LATENCY));
      else
        due = !leaf_done && streamed(leaf_round) && due_now(leaf_round, FRAME_BEATS * leaf_index, LEAF_LATENCY);
      if (due) begin
        surely_due[s] = 1'b1;
        due_cycle[s] = core_cycle;
      end
    end
  endtask

  // Next result of stream s, for messages
  function automatic string next_result(input int s);
    if (s == 0) return $sformatf("round %0d write-back beat %0d", writeback_round, writeback_index);
    return $sformatf("round %0d leaf %0d", leaf_round, leaf_index);
  endfunction

  // Check a transfer on stream s against its credits, and sample its latency from beat i of round k
  task automatic take_result(input int s, input bit link, input bit done, input int k, input int i, input int latency);
    int flat;
    if (!link) fail($sformatf("%s high while east_link_up is low", STREAM_VALID[s]));
    if (east_engine_credits[s] == 0) fail($sformatf("%s sent without a credit", next_result(s)));
    if (done) fail($sformatf("%s beyond the job's last", STREAM_NAME[s]));
    east_engine_credits[s]--;
    east_arrival[s][(east_head[s] + east_occupancy[s]) % 16] = core_cycle;
    east_occupancy[s]++;
    surely_due[s] = 1'b0;
    chained_due[s] = -1;
    if (!streamed(k)) return;
    flat = stream_offset[k] + i;
    if (disturbed_total == accept_disturbed[flat]) east_sample(next_result(s), core_cycle - accept_cycle[flat], latency);
  endtask

  // Observe the cycle that ends at this edge
  always @(posedge core_clk) sample_core();

  task automatic sample_core();
    bit link;
    bit expected_link;
    bit fabric_held;
    bit frozen [0:1];
    bit held_back;
    bit disturbed;
    int disturbed_before;
    int counts_before [0:COUNTS-1];
    bit maybe_frozen;
    int maybe_before;
    int flat;
    int latency;
    int k;
    bit poly_transfer;
    bit chal_transfer;

    // Judge no output before the first reset has acted
    if (!core_checks_on) begin
      core_rst_history = {core_rst_history[8:0], core_rst_n};
      core_cycle++;
      return;
    end

    // Link-up outputs follow the reset timing
    link = west_link_up;
    expected_link = &core_rst_history[9:2];
    if (east_link_up !== link || north_link_up !== link)
      fail($sformatf("link-up outputs differ: west %b, east %b, north %b", link, east_link_up, north_link_up));
    if (link !== expected_link)
      fail($sformatf("west_link_up is %b, the reset timing gives %b", link, expected_link));
    if (link != model_link) begin
      model_link = link;
      status_changed();
    end
    if (link && !link_seen) begin
      if (idle_after_reset) idle_since_ns = $realtime;
      idle_after_reset = 1'b0;
      core_reset_active = 1'b0;
    end

    // Disturbed cycles, which latency samples avoid
    fabric_held = fabric_could_send && !fabric_sent;
    disturbed = fabric_held || east_engine_credits[0] == 0 || east_engine_credits[1] == 0;
    disturbed_before = disturbed_total;
    if (disturbed) disturbed_total++;

    // No west credit in a cycle frozen for lack of an east credit
    find_due_results();
    for (int s = 0; s < 2; s++) begin
      frozen[s] = link && surely_due[s] && east_engine_credits[s] == 0;
      if (frozen[s]) begin
        freeze_cycles[s]++;
        if (west_credit === 1'b1)
          fail($sformatf("west credit pulsed in a cycle frozen for lack of a %s credit: %s due since cycle %0d, no %s credit held",
                         STREAM_NAME[s], next_result(s), due_cycle[s], STREAM_NAME[s]));
      end
    end

    // Cycles that an east stall may have frozen
    maybe_frozen = (east_engine_credits[0] == 0 && may_be_due(0)) || (east_engine_credits[1] == 0 && may_be_due(1));
    maybe_before = maybe_frozen_total;
    maybe_history[core_cycle % MAYBE_HISTORY] = maybe_before;
    if (maybe_frozen) maybe_frozen_total++;

    // Held-back cycles, which the rate takes out, and east freezes, which the rule cannot count: a
    // beat that arrives in a frozen cycle waits in the ingress buffer, and the engine takes it later
    held_back = fabric_held;
    counts_before = rate_counts;
    if (held_back) rate_counts[COUNT_HELD]++;
    if (frozen[0] || frozen[1] || maybe_frozen) rate_counts[COUNT_EAST]++;

    // West credits
    if (!link) credit_expect_count = 0;
    if (west_credit === 1'b1) begin
      if (!link) fail("west_credit pulsed while west_link_up is low");
      credits_total++;
      if (job_armed && credits_total <= MAX_STREAMED_BEATS) credit_cycle[credits_total - 1] = core_cycle;
      if (credits_total > credit_limit)
        fail($sformatf("west credit %0d beyond the %0d that the job's started rounds allow", credits_total, credit_limit));
      if (credits_total == 1 && job_armed) begin
        first_credit_ns = $realtime;
        credit_expect_start = core_cycle;
        credit_expect_from = core_cycle + 1;
        credit_expect_count = (round_beats(0) < 4 ? round_beats(0) : 4) - 1;
      end
    end
    if (credit_expect_count > 0 && core_cycle >= credit_expect_from) begin
      if (west_credit !== 1'b1)
        fail($sformatf("round %0d: no west credit %0d cycles after %s, expected the round's first four credits in consecutive cycles",
                       chal_round, core_cycle - credit_expect_start, chal_round == 0 ? "its first credit" : "the challenge transfer"));
      credit_expect_count--;
    end
    if (credits_total - arrived_two_back > 4)
      fail($sformatf("%0d credits pulsed against %0d beats arrived two cycles back: more than 4 outstanding and buffered",
                     credits_total, arrived_two_back));
    arrived_two_back = beats_arrived;
    fabric_usable += fabric_in_flight;
    fabric_in_flight = west_credit && link;

    // West beats
    if (west_valid && link) begin
      if (!fabric_sent) fail("bench fault: a beat arrived that the fabric did not send");
      k = fabric_sent_round;
      flat = stream_offset[k] + fabric_sent_index;
      accept_cycle[flat] = core_cycle;
      accept_disturbed[flat] = disturbed_before;
      accept_in_held[flat] = held_back;
      accept_maybe[flat] = maybe_before;
      if (fabric_sent_index == 0) begin
        round_first_cycle[k] = core_cycle;
        round_first_counts[k] = counts_before;
      end
      if (fabric_sent_index == round_beats(k) - 1) begin
        round_last_cycle[k] = core_cycle;
        round_last_disturbed[k] = disturbed_before;
      end
      if (check_pacing && fabric_sent_index > 0) begin
        if (multipliers == 3 || k == 0 || fabric_sent_index % FRAME_BEATS != 0) begin
          if (core_cycle != last_accept_cycle + 1)
            fail($sformatf("round %0d beat %0d came %0d cycles after the one before, expected 1 at full rate",
                           k, fabric_sent_index, core_cycle - last_accept_cycle));
        end else if (core_cycle != frame_start_cycle + FRAME_CYCLES) begin
          fail($sformatf("round %0d beat %0d came %0d cycles after its frame's first beat, expected %0d",
                         k, fabric_sent_index, core_cycle - frame_start_cycle, FRAME_CYCLES));
        end
      end
      if (fabric_sent_index % FRAME_BEATS == 0) frame_start_cycle = core_cycle;
      last_accept_cycle = core_cycle;
      beats_arrived++;

      // Open the round's last frame
      if (fabric_sent_index % FRAME_BEATS == 0 && fabric_sent_index + FRAME_BEATS >= round_beats(k)) begin
        span_round = k;
        span_frame_cycles = 0;
        span_last_in = 1'b0;
      end
      if (fabric_sent_index == round_beats(k) - 1) span_last_in = 1'b1;
    end

    // At MULTIPLIERS = 2 the pool is still folding the last frame after the round's last beat, so the
    // span runs on until FRAME_CYCLES cycles of that frame are counted. Held-back cycles stretch the
    // frame and are not counted.
    if (span_round >= 0) begin
      if (!held_back) span_frame_cycles++;
      if (span_last_in && (multipliers != 2 || span_frame_cycles >= FRAME_CYCLES)) begin
        round_end_cycle[span_round] = core_cycle;
        round_last_counts[span_round] = rate_counts;
        span_round = -1;
      end
    end

    // Write-back stream
    if (east_wb_valid === 1'b1) begin
      take_result(0, link, writeback_done, writeback_round, writeback_index, WRITEBACK_LATENCY);
      if (east_wb_data !== case_writeback(writeback_round, writeback_index))
        fail($sformatf("%s is %h, expected %h", next_result(0), east_wb_data, case_writeback(writeback_round, writeback_index)));
      writeback_index++;
      chained_due[0] = writeback_chained_due(writeback_round, writeback_index);
      if (writeback_index == round_beats(writeback_round)) begin
        writeback_index = 0;
        writeback_round++;
        if (writeback_round > case_rounds) writeback_done = 1'b1;
      end
    end
    if (east_wb_credit && link) east_engine_credits[0]++;

    // Leaf stream
    if (east_leaf_valid === 1'b1) begin
      take_result(1, link, leaf_done, leaf_round, FRAME_BEATS * leaf_index, LEAF_LATENCY);
      if (east_leaf_data !== case_leaf(leaf_round, leaf_index))
        fail($sformatf("%s is %h, expected %h", next_result(1), east_leaf_data, case_leaf(leaf_round, leaf_index)));
      if (east_leaf_tag !== {8'(leaf_round), 32'(leaf_index)})
        fail($sformatf("%s has tag %h", next_result(1), east_leaf_tag));
      leaf_index++;
      if (leaf_index == leaf_count(leaf_round)) begin
        leaf_index = 0;
        leaf_round++;
        if (leaf_round > case_rounds) leaf_done = 1'b1;
      end
    end
    if (east_leaf_credit && link) east_engine_credits[1]++;

    // Polynomial handshake
    if (!link && north_poly_valid === 1'b1) fail("north_poly_valid high while north_link_up is low");
    if (poly_transfer_before && north_poly_valid === 1'b1) fail("north_poly_valid high in the cycle after a transfer");
    if (poly_waiting && !core_reset_active) begin
      if (north_poly_valid !== 1'b1) fail("north_poly_valid fell before north_poly_ready");
      if (north_poly_data !== poly_waiting_data) fail("north_poly_data changed while waiting for north_poly_ready");
    end
    poly_transfer = 1'b0;
    if (north_poly_valid === 1'b1 && link) begin
      if (!job_armed || poly_round >= case_rounds) fail("round polynomial beyond the job's last");
      if (!poly_valid_seen) begin
        poly_valid_seen = 1'b1;
        poly_valid_cycles = 0;
        model_awaiting = 1'b1;
        set_model_round(poly_round, poly_round + 1);
        status_changed();
        k = poly_round;
        if (streamed(k) && round_last_cycle[k] >= 0) begin
          latency = core_cycle - round_last_cycle[k];
          if (disturbed_total == round_last_disturbed[k]) north_sample(k, latency);
        end
      end
      poly_valid_cycles++;
      if (north_poly_ready === 1'b1) begin
        poly_transfer = 1'b1;
        if (north_poly_data !== case_poly(poly_round))
          fail($sformatf("g_%0d is %h, expected %h", poly_round, north_poly_data, case_poly(poly_round)));
        note($sformatf("g_%0d taken", poly_round));
        awaiting_challenge = 1'b1;
        chal_wait = core_range(chal_delay_min, chal_delay_max);
        poly_round++;
        poly_valid_seen = 1'b0;
        poly_valid_cycles = 0;
        poly_late_wait = core_range(late_min, late_max);
      end
    end
    poly_waiting = link && north_poly_valid === 1'b1 && north_poly_ready !== 1'b1;
    poly_waiting_data = north_poly_data;

    // Challenge handshake
    if (!link && north_chal_ready === 1'b1) fail("north_chal_ready high while north_link_up is low");
    if (link && north_chal_ready === 1'b1 && !awaiting_challenge)
      fail("north_chal_ready high while no polynomial awaits its challenge");
    if (link && poly_transfer_two_before && north_chal_ready !== 1'b1)
      fail("north_chal_ready did not rise in the second cycle after the polynomial transfer");
    if (link && chal_ready_before && !chal_transfer_before && awaiting_challenge && north_chal_ready !== 1'b1 && !core_reset_active)
      fail("north_chal_ready fell before the challenge was taken");
    chal_transfer = link && north_chal_valid && north_chal_ready === 1'b1;
    if (chal_transfer) begin
      if (!chal_offered || north_chal_data !== case_challenge(chal_round))
        fail("bench fault: a challenge was taken that the transcript unit did not offer");
      if (credits_total != credit_limit)
        fail($sformatf("r_%0d taken after %0d west credits, expected %0d (exactly one per beat of the rounds so far)",
                       chal_round, credits_total, credit_limit));
      note($sformatf("r_%0d taken", chal_round));
      chal_round++;
      if (chal_round <= case_rounds && streamed(chal_round)) begin
        credit_limit += round_beats(chal_round);
        credit_expect_start = core_cycle;
        credit_expect_from = core_cycle + 2;
        credit_expect_count = round_beats(chal_round) < 4 ? round_beats(chal_round) : 4;
      end
      awaiting_challenge = 1'b0;
      chal_offered = 1'b0;
      model_awaiting = 1'b0;
      set_model_round(chal_round, chal_round);
      status_changed();
    end
    chal_ready_before = link && north_chal_ready === 1'b1;
    chal_transfer_before = chal_transfer;
    poly_transfer_two_before = poly_transfer_before;
    poly_transfer_before = poly_transfer;

    // Job end
    if (job_armed && !job_complete && writeback_done && leaf_done && fabric_done &&
        poly_round == case_rounds && chal_round == case_rounds) begin
      job_complete = 1'b1;
      model_busy = 1'b0;
      idle_since_ns = $realtime;
      set_model_round(0, 0);
      status_changed();
      if (credits_total != credit_limit)
        fail($sformatf("job ended after %0d west credits, expected %0d", credits_total, credit_limit));
    end

    // Drop partner state while the links are down
    if (!link) begin
      fabric_usable = 0;
      fabric_in_flight = 1'b0;
      for (int s = 0; s < 2; s++) begin
        east_occupancy[s] = 0;
        east_engine_credits[s] = 0;
        east_to_return[s] = east_depth[s];
        east_hold_left[s] = 0;
        east_gap_left[s] = 0;
      end
      chal_ready_before = 1'b0;
      poly_transfer_before = 1'b0;
      poly_transfer_two_before = 1'b0;
      credit_expect_count = 0;
    end
    if (!link && link_seen) begin
      if (job_armed && !job_complete) begin
        if (!core_reset_active) fail("link-up outputs fell without a core reset");
        note("job aborted by the core reset");
      end
      if ((job_armed && !job_complete) || model_busy) begin
        model_busy = 1'b0;
        idle_after_reset = 1'b1;
        status_changed();
      end
      abort_job();
      model_awaiting = 1'b0;
      set_model_round(0, 0);
    end
    link_seen = link;

    // Advance the reset history and the cycle count
    core_rst_history = {core_rst_history[8:0], core_rst_n};
    core_cycle++;
  endtask

  // Drive the inputs of the new cycle
  always @(negedge core_clk) drive_core();

  function automatic bit fabric_holds();
    case (fabric_mode)
      FABRIC_RANDOM: begin
        if (fabric_hold_left > 0) begin
          fabric_hold_left--;
          return 1'b1;
        end
        if (core_chance(fabric_hold_percent)) begin
          fabric_hold_left = core_below(fabric_hold_max);
          return 1'b1;
        end
        return 1'b0;
      end
      FABRIC_PATTERN: begin
        if (fabric_hold_left > 0) begin
          fabric_hold_left--;
          return 1'b1;
        end
        fabric_burst++;
        if (fabric_burst >= fabric_pattern_send) begin
          fabric_burst = 0;
          fabric_hold_left = fabric_pattern_hold;
        end
        return 1'b0;
      end
      default: return 1'b0;
    endcase
  endfunction

  function automatic bit east_holds(input int s);
    if (east_mode != EAST_RANDOM) return 1'b0;
    if (east_hold_left[s] > 0) begin
      east_hold_left[s]--;
      return 1'b1;
    end
    if (core_chance(east_hold_percent[s])) begin
      east_hold_left[s] = core_below(east_hold_max[s]);
      return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic drive_core();
    bit link;
    bit hold;
    bit pulse [0:1];
    bit junk;
    link = west_link_up;

    // Send junk while the links are down, and every input at once in the first cycle after a core reset
    junk = junk_while_down && (core_chance(50) || (core_rst_history[1] && !core_rst_history[2]));

    // Fabric
    fabric_sent = 1'b0;
    fabric_could_send = link && fabric_usable > 0 && !fabric_done;
    if (fabric_could_send && !fabric_holds()) begin
      west_valid = 1'b1;
      west_data = case_beat(fabric_round, fabric_index);
      if (fabric_round == 0) west_data[255:0] = {core_word(), core_word()};
      fabric_sent = 1'b1;
      fabric_sent_round = fabric_round;
      fabric_sent_index = fabric_index;
      fabric_usable--;
      fabric_index++;
      if (fabric_index == round_beats(fabric_round)) begin
        fabric_index = 0;
        fabric_round++;
        while (fabric_round <= case_rounds && !streamed(fabric_round)) fabric_round++;
        if (fabric_round > case_rounds) fabric_done = 1'b1;
      end
    end else begin
      west_valid = !link && junk;
      west_data = {core_word(), core_word(), core_word(), core_word()};
    end

    // East partner
    for (int s = 0; s < 2; s++) begin
      pulse[s] = 1'b0;
      if (link) begin
        hold = east_holds(s);
        if (!hold && east_occupancy[s] > 0 && core_cycle - east_arrival[s][east_head[s]] > east_drain_delay[s]) begin
          east_head[s] = (east_head[s] + 1) % 16;
          east_occupancy[s]--;
          east_to_return[s]++;
        end
        if (east_gap_left[s] > 0) east_gap_left[s]--;
        if (!hold && east_to_return[s] > 0 && east_gap_left[s] == 0) begin
          pulse[s] = 1'b1;
          east_to_return[s]--;
          east_gap_left[s] = east_spacing[s] - 1;
        end
      end else begin
        pulse[s] = junk;
      end
    end
    east_wb_credit = pulse[0];
    east_leaf_credit = pulse[1];

    // Transcript unit
    if (!link) begin
      north_poly_ready = junk;
      north_chal_valid = junk;
      north_chal_data = core_word();
    end else begin
      case (ready_mode)
        READY_LATE: north_poly_ready = north_poly_valid === 1'b1 && poly_valid_cycles >= poly_late_wait;
        READY_RANDOM: north_poly_ready = core_chance(40);
        default: north_poly_ready = 1'b1;
      endcase
      if (!chal_offered && job_armed) begin
        if (awaiting_challenge && chal_wait == 0)
          chal_offered = 1'b1;
        else if (chal_early && north_poly_valid === 1'b1 && poly_round >= 1 && poly_round < case_rounds && chal_round == poly_round)
          chal_offered = 1'b1;
      end
      if (awaiting_challenge && chal_wait > 0) chal_wait--;
      north_chal_valid = chal_offered;
      north_chal_data = chal_offered ? case_challenge(chal_round) : core_word();
    end
  endtask

  // Check each packet one ring cycle later
  int ring_cycle = 0;
  logic [1:0] ring_rst_history = '0;
  bit ring_checks_on = 1'b0;
  bit ring_expect_valid = 1'b0;
  bit ring_expect_response = 1'b0;
  logic [63:0] ring_expect_data = '0;
  int ring_responses = 0;

  always @(posedge ring_clk) sample_ring();

  task automatic sample_ring();
    bit in_reset;
    logic [1:0] kind;
    logic [3:0] node;

    // Compare the output with the packet before
    if (ring_checks_on) begin
      if (ring_out_valid !== ring_expect_valid)
        fail($sformatf("ring_out_valid is %b, expected %b from the packet %h of the ring cycle before",
                       ring_out_valid, ring_expect_valid, ring_expect_data));
      if (ring_expect_valid && ring_expect_response && ring_out_data[63:32] !== ring_expect_data[63:32])
        fail($sformatf("read response %h, expected fields %h", ring_out_data, ring_expect_data));
      if (ring_expect_valid && !ring_expect_response && ring_out_data !== ring_expect_data)
        fail($sformatf("packet %h left as %h, expected unchanged", ring_expect_data, ring_out_data));
      if (ring_expect_valid && ring_expect_response) ring_responses++;
    end

    // Predict the output of this packet
    in_reset = !ring_rst_history[1];
    kind = ring_in_data[63:62];
    node = ring_in_data[61:58];
    ring_expect_valid = 1'b0;
    ring_expect_response = 1'b0;
    ring_expect_data = ring_in_data;
    if (ring_in_valid && !in_reset) begin
      if (node == ring_node_id && kind == KIND_WRITE) begin
        ring_expect_valid = 1'b0;
      end else if (node == ring_node_id && kind == KIND_READ) begin
        ring_expect_valid = 1'b1;
        ring_expect_response = 1'b1;
        ring_expect_data = {KIND_RESPONSE, ring_in_data[61:0]};
      end else begin
        ring_expect_valid = 1'b1;
      end
    end
    ring_rst_history = {ring_rst_history[0], ring_rst_n};
    ring_cycle++;
  endtask

  // Ring node registers as the bench knows them
  bit model_overrun = 1'b0;
  bit model_error = 1'b0;
  logic [4:0] model_rounds = '0;
  logic [4:0] model_log_length = '0;
  logic [8:0] model_inc_addr = '0;
  bit model_inc_addr_known = 1'b1;
  logic [31:0] model_inc_data [0:3] = '{32'h0, 32'h0, 32'h0, 32'h0};
  int command_state = COMMAND_CLOSED;
  int command_issue_cycle = 0;
  bit command_is_increment = 1'b0;
  real ring_reset_release_ns = 0.0;

  // One process drives the ring, and the sequences hand it requests
  localparam int RING_PUT = 0;
  localparam int RING_QUIET = 1;
  localparam int RING_WRITE = 2;
  localparam int RING_READ = 3;
  localparam int RING_JUNK = 4;
  localparam int RING_TRACE = 5;
  localparam int RING_WATCH = 6;

  bit ring_request = 1'b0;
  int ring_request_op = RING_QUIET;
  logic [63:0] ring_request_packet = '0;
  int ring_request_expected = OUTCOME_EFFECT;
  logic [31:0] ring_request_value = '0;

  function automatic logic [63:0] ring_packet(input logic [1:0] kind, input logic [3:0] node, input logic [7:0] address,
                                              input logic [31:0] data);
    return {kind, node, 2'b00, address, 16'h0000, data};
  endfunction

  task automatic ring_call(input int op, input logic [63:0] packet, input int expected);
    ring_request_op = op;
    ring_request_packet = packet;
    ring_request_expected = expected;
    ring_request = 1'b1;
    wait (!ring_request);
  endtask

  task automatic ring_put(input logic [1:0] kind, input logic [3:0] node, input logic [7:0] address, input logic [31:0] data);
    ring_call(RING_PUT, ring_packet(kind, node, address, data), OUTCOME_EFFECT);
  endtask

  task automatic ring_quiet();
    ring_call(RING_QUIET, '0, OUTCOME_EFFECT);
  endtask

  // Send a write in the next ring cycle, with the outcome that the sequence expects
  task automatic ring_write_next(input logic [7:0] address, input logic [31:0] data, input int expected);
    ring_call(RING_WRITE, ring_packet(KIND_WRITE, ring_node_id, address, data), expected);
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data, input int expected);
    ring_write_next(address, data, expected);
    ring_quiet();
  endtask

  task automatic ring_write_effect(input logic [7:0] address, input logic [31:0] data);
    ring_write(address, data, OUTCOME_EFFECT);
  endtask

  // Read a register, whose response leaves in the next ring cycle
  task automatic ring_read(input logic [7:0] address, output logic [31:0] value);
    ring_call(RING_READ, ring_packet(KIND_READ, ring_node_id, address, 32'h0), OUTCOME_EFFECT);
    value = ring_request_value;
  endtask

  task automatic ring_expect(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] value;
    ring_read(address, value);
    if (value !== expected) fail($sformatf("register %h reads %h, expected %h", address, value, expected));
  endtask

  // Junk that a ring node in reset must drop, without a command if it is taken
  task automatic ring_junk();
    ring_call(RING_JUNK, '0, OUTCOME_EFFECT);
  endtask

  // Read STATUS in each of the next TRACE_READS ring cycles
  localparam int TRACE_READS = 16;
  logic [31:0] trace_status [0:TRACE_READS-1];
  real trace_edge_ns [0:TRACE_READS-1];
  real trace_before_ns = 0.0;

  task automatic ring_trace();
    ring_call(RING_TRACE, '0, OUTCOME_EFFECT);
  endtask

  // Watch STATUS in every ring cycle after a ring reset, with the writes of the ring reset test
  localparam int WATCH_EARLY_READS = 10;
  localparam int WATCH_BUSY_LIMIT = 400;
  localparam int WATCH_CLOSE_LIMIT = 20;
  real ring_leave_ns = 0.0;
  int watch_address = -1;
  logic [127:0] watch_word = '0;
  bit watch_read_before = 1'b0;
  logic [31:0] watch_status = '0;
  int watch_reads = 0;
  int watch_empty_reads = 0;
  int watch_busy_reads = 0;
  int watch_free_cycle = 0;
  bit snapshot_shown = 1'b0;

  task automatic ring_watch();
    ring_call(RING_WATCH, '0, OUTCOME_EFFECT);
  endtask

  function automatic bit command_surely_open();
    return command_state == COMMAND_OPEN && ring_cycle <= command_issue_cycle + 2;
  endfunction

  // Predict busy as 1 or 0, or 2 while a snapshot may lag
  function automatic int busy_reading();
    if (model_busy) return 1;
    if (idle_after_reset) return 2;
    if ($realtime - idle_since_ns < SNAPSHOT_SETTLE_NS) return 2;
    if ($realtime - ring_reset_release_ns < SNAPSHOT_SETTLE_NS) return 2;
    return 0;
  endfunction

  function automatic int predict_write(input logic [7:0] address, input logic [31:0] data);
    bit held;
    bit command;
    if (address >= 8'h0B || address == REG_ID) return OUTCOME_ERROR;
    held = address == REG_CONTROL || (address >= REG_ROUNDS && address <= REG_INC_WRITE);
    if (held && command_state != COMMAND_CLOSED) return command_surely_open() ? OUTCOME_OVERRUN : OUTCOME_UNKNOWN;
    command = (address == REG_CONTROL && data[0]) || address == REG_INC_WRITE;
    if (command && busy_reading() == 1) return OUTCOME_OVERRUN;
    if (command && busy_reading() == 2) return OUTCOME_UNKNOWN;
    if (address == REG_CONTROL && !data[0]) return OUTCOME_NOTHING;
    if (address == REG_CONTROL &&
        (model_log_length < 3 || model_log_length > 30 || model_rounds < 1 || model_rounds > model_log_length))
      return OUTCOME_ERROR;
    return OUTCOME_EFFECT;
  endfunction

  task automatic drive_packet(input logic [63:0] packet);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = packet;
  endtask

  task automatic serve_write(input logic [63:0] packet, input int expected);
    int outcome;
    judge_write(packet, expected, outcome);
    drive_packet(packet);
    apply_write(packet, outcome);
  endtask

  // Predict a write's outcome and hold the sequence to it
  task automatic judge_write(input logic [63:0] packet, input int expected, output int outcome);
    logic [7:0] address;
    logic [31:0] data;
    address = packet[55:48];
    data = packet[31:0];
    outcome = predict_write(address, data);
    if (outcome == OUTCOME_UNKNOWN)
      fail($sformatf("bench fault: write of %h to %h has no defined outcome here (command state %0d, busy reading %0d)",
                     data, address, command_state, busy_reading()));
    if (expected != outcome)
      fail($sformatf("bench fault: write of %h to %h predicted outcome %0d, sequence expects %0d", data, address, outcome, expected));
  endtask

  // Update the ring node model with a driven write
  task automatic apply_write(input logic [63:0] packet, input int outcome);
    logic [7:0] address;
    logic [31:0] data;
    address = packet[55:48];
    data = packet[31:0];
    case (outcome)
      OUTCOME_ERROR: model_error = 1'b1;
      OUTCOME_OVERRUN: model_overrun = 1'b1;
      OUTCOME_EFFECT: begin
        case (address)
          REG_CONTROL: begin
            command_state = COMMAND_OPEN;
            command_issue_cycle = ring_cycle;
            command_is_increment = 1'b0;
            model_busy = 1'b1;
            status_changed();
          end
          REG_STATUS: begin
            if (data[2]) model_overrun = 1'b0;
            if (data[3]) model_error = 1'b0;
          end
          REG_ROUNDS: model_rounds = data[4:0];
          REG_LOG_LENGTH: model_log_length = data[4:0];
          REG_INC_ADDR: begin
            model_inc_addr = data[8:0];
            model_inc_addr_known = 1'b1;
          end
          REG_INC_WRITE: begin
            command_state = COMMAND_OPEN;
            command_issue_cycle = ring_cycle;
            command_is_increment = 1'b1;
          end
          default: model_inc_data[2'(address - REG_INC_DATA0)] = data;
        endcase
      end
      default: ;
    endcase
  endtask

  task automatic serve_read(input logic [63:0] packet);
    logic [7:0] address;
    address = packet[55:48];
    drive_packet({packet[63:32], ring_word()});
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = {ring_word(), ring_word()};
    if (ring_out_valid !== 1'b1 || ring_out_data[63:62] !== KIND_RESPONSE || ring_out_data[61:58] !== ring_node_id ||
        ring_out_data[55:48] !== address)
      fail($sformatf("no read response for register %h (ring_out %b %h)", address, ring_out_valid, ring_out_data));
    ring_request_value = ring_out_data[31:0];
    if (address >= 8'h0B) model_error = 1'b1;
    if (address == REG_STATUS) check_status(ring_request_value);
  endtask

  task automatic serve_junk();
    logic [7:0] address;
    logic [3:0] node;
    node = ring_below(3) == 0 ? ring_node_id ^ 4'(1 << ring_below(4)) : ring_node_id;
    address = ring_below(2) == 0 ? REG_ROUNDS + 8'(ring_below(6)) : 8'(ring_below(16));
    if (address == REG_CONTROL || address == REG_INC_WRITE) address = REG_STATUS;
    drive_packet(ring_packet(ring_below(2) == 0 ? KIND_READ : KIND_WRITE, node, address, ring_word()));
  endtask

  // Each response is taken with the ring edge that ended its read's cycle
  task automatic serve_trace();
    for (int n = 0; n <= TRACE_READS; n++) begin
      @(negedge ring_clk);
      if (n == 0) begin
        trace_before_ns = ring_last_posedge_ns;
      end else begin
        trace_status[n - 1] = ring_out_data[31:0];
        trace_edge_ns[n - 1] = ring_last_posedge_ns;
        check_status(ring_out_data[31:0]);
      end
      if (n < TRACE_READS) begin
        ring_in_valid = 1'b1;
        ring_in_data = ring_packet(KIND_READ, ring_node_id, REG_STATUS, ring_word());
      end else begin
        ring_in_valid = 1'b0;
        ring_in_data = {ring_word(), ring_word()};
      end
    end
  endtask

  // Ring cycle of a read after the ring reset, the first cycle after it being 1
  function automatic int cycle_after_reset(input real edge_ns);
    return int'((edge_ns - ring_leave_ns) / RING_PERIOD_NS);
  endfunction

  // Judge the snapshot fields of a STATUS read after a ring reset against the record of the core
  task automatic check_snapshot_age(input logic [31:0] status, input real edge_ns);
    int cycle;
    real first_ns;
    bit none;
    string name [0:3];
    int value [0:3];
    cycle = cycle_after_reset(edge_ns);
    none = status[0] && !status[4] && !status[5] && status[12:8] == 0;

    // Accept the reset values until the first snapshot, within the age bound
    if (!snapshot_shown && none) begin
      if (cycle > SNAPSHOT_AGE_CYCLES + 1)
        fail($sformatf("STATUS %h in ring cycle %0d after the ring reset still shows no snapshot, bound %0d ring cycles",
                       status, cycle, SNAPSHOT_AGE_CYCLES + 1));
      watch_empty_reads++;
      return;
    end
    if (cycle <= SNAPSHOT_CROSSING_CYCLES)
      fail($sformatf("STATUS %h in ring cycle %0d after the ring reset shows a snapshot, but one taken after the reset cannot be shown before ring cycle %0d",
                     status, cycle, SNAPSHOT_CROSSING_CYCLES + 1));
    snapshot_shown = 1'b1;

    // Find each field's value in the core's state of the last ten ring cycles, none before the reset
    first_ns = edge_ns - real'(SNAPSHOT_AGE_CYCLES + 1) * RING_PERIOD_NS;
    if (first_ns < ring_leave_ns) first_ns = ring_leave_ns;
    first_ns -= EDGE_ROUNDING_NS;
    name = '{"busy", "core link up", "awaiting challenge", "round"};
    value = '{int'(status[0]), int'(status[4]), int'(status[5]), int'(status[12:8])};
    for (int field = 0; field < 4; field++)
      if (!state_was(field, value[field], first_ns, edge_ns))
        fail($sformatf("STATUS %h in ring cycle %0d after the ring reset: %s reads %0d, but the core was not so at any time from %0.1f ns to %0.1f ns, so the snapshot is older than %0d ring cycles or was taken before the reset ended at %0.1f ns",
                       status, cycle, name[field], value[field], first_ns, edge_ns, SNAPSHOT_AGE_CYCLES, ring_leave_ns));
  endtask

  // Take the response of the read of the ring cycle before
  task automatic take_watch_read();
    real edge_ns;
    edge_ns = ring_last_posedge_ns;
    if (ring_out_valid !== 1'b1 || ring_out_data[63:62] !== KIND_RESPONSE || ring_out_data[55:48] !== REG_STATUS)
      fail($sformatf("no read response for STATUS (ring_out %b %h)", ring_out_valid, ring_out_data));
    watch_status = ring_out_data[31:0];
    watch_reads++;
    if (watch_reads == 1 && watch_status !== 32'h1)
      fail($sformatf("STATUS in the first ring cycle after the ring reset is %h, expected reset value 1", watch_status));
    check_snapshot_age(watch_status, edge_ns);
    check_status(watch_status);
  endtask

  // Each step waits for the middle of the next ring cycle and takes the read before
  task automatic watch_next();
    @(negedge ring_clk);
    if (watch_read_before) take_watch_read();
    watch_read_before = 1'b0;
  endtask

  task automatic watch_read();
    ring_in_valid = 1'b1;
    ring_in_data = ring_packet(KIND_READ, ring_node_id, REG_STATUS, ring_word());
    watch_read_before = 1'b1;
  endtask

  task automatic watch_write(input logic [7:0] address, input logic [31:0] data, input int expected);
    logic [63:0] packet;
    int outcome;
    packet = ring_packet(KIND_WRITE, ring_node_id, address, data);
    judge_write(packet, expected, outcome);
    ring_in_valid = 1'b1;
    ring_in_data = packet;
    apply_write(packet, outcome);
  endtask

  task automatic serve_watch();
    logic [63:0] packet;
    int outcome;
    watch_read_before = 1'b0;
    watch_reads = 0;
    watch_empty_reads = 0;
    watch_busy_reads = 0;
    snapshot_shown = 1'b0;

    // Alternate reads with an increment write and a start, both refused while busy
    watch_next();
    watch_read();
    watch_next();
    watch_write(REG_INC_WRITE, 32'h0, OUTCOME_OVERRUN);
    watch_next();
    watch_read();
    watch_next();
    watch_write(REG_CONTROL, 32'h1, OUTCOME_OVERRUN);
    repeat (WATCH_EARLY_READS) begin
      watch_next();
      watch_read();
    end

    // Clear overrun and set up the next increment write
    watch_next();
    watch_write(REG_STATUS, 32'h0000_0004, OUTCOME_EFFECT);
    if (watch_address >= 0) begin
      watch_next();
      watch_write(REG_INC_ADDR, 32'(watch_address), OUTCOME_EFFECT);
    end
    for (int n = 0; n < 4; n++) begin
      watch_next();
      watch_write(REG_INC_DATA0 + 8'(n), watch_word[32*n +: 32], OUTCOME_EFFECT);
    end

    // Read until STATUS shows not busy
    watch_next();
    watch_read();
    forever begin
      watch_next();
      if (!watch_status[0]) break;
      watch_busy_reads++;
      if (watch_busy_reads > WATCH_BUSY_LIMIT) fail($sformatf("STATUS still shows busy after %0d reads", WATCH_BUSY_LIMIT));
      watch_read();
    end
    if (watch_busy_reads == 0) fail("bench fault: the job ended before the increment write was set up");

    // Send the increment write in the next ring cycle. The read before showed neither busy nor a
    // command open and nothing in between can raise them, so the write takes effect where the
    // model, still waiting for the snapshot to settle, has no outcome for it.
    watch_free_cycle = cycle_after_reset(ring_last_posedge_ns) + 1;
    packet = ring_packet(KIND_WRITE, ring_node_id, REG_INC_WRITE, 32'h0);
    outcome = predict_write(REG_INC_WRITE, 32'h0);
    if (outcome == OUTCOME_UNKNOWN) outcome = OUTCOME_EFFECT;
    if (outcome != OUTCOME_EFFECT)
      fail($sformatf("STATUS %h shows neither busy nor a command open, but the model gives the increment write outcome %0d",
                     watch_status, outcome));
    ring_in_valid = 1'b1;
    ring_in_data = packet;
    apply_write(packet, outcome);

    // Read until the command closes
    watch_next();
    watch_read();
    for (int n = 0; n < WATCH_CLOSE_LIMIT; n++) begin
      watch_next();
      if (!watch_status[1]) break;
      watch_read();
    end
    if (watch_read_before) watch_next();
    if (command_state != COMMAND_CLOSED) fail("the increment write's command did not close");
    ring_in_valid = 1'b0;
    ring_in_data = {ring_word(), ring_word()};
  endtask

  always begin : ring_master
    wait (ring_request);
    case (ring_request_op)
      RING_PUT: drive_packet(ring_request_packet);
      RING_WRITE: serve_write(ring_request_packet, ring_request_expected);
      RING_READ: serve_read(ring_request_packet);
      RING_JUNK: serve_junk();
      RING_TRACE: serve_trace();
      RING_WATCH: serve_watch();
      default: begin
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data = {ring_word(), ring_word()};
      end
    endcase
    ring_request = 1'b0;
  end

  // Check STATUS against the models
  task automatic check_status(input logic [31:0] status);
    bit settled;
    int busy;
    if (status[31:13] != 0 || status[7:6] != 0) fail($sformatf("STATUS %h has bits set outside its fields", status));
    if (status[2] !== model_overrun) fail($sformatf("STATUS %h: overrun reads %b, expected %b", status, status[2], model_overrun));
    if (status[3] !== model_error) fail($sformatf("STATUS %h: error reads %b, expected %b", status, status[3], model_error));
    busy = busy_reading();
    if (busy != 2 && int'(status[0]) != busy) fail($sformatf("STATUS %h: busy reads %b, expected %0d", status, status[0], busy));
    if (command_surely_open() && !status[1]) fail($sformatf("STATUS %h: command open reads 0 just after a command", status));
    if (command_state == COMMAND_CLOSED && status[1]) fail($sformatf("STATUS %h: command open reads 1 with no command", status));
    if (command_state != COMMAND_CLOSED && !status[1]) begin
      command_state = COMMAND_CLOSED;
      if (command_is_increment) model_inc_addr++;
    end else if (command_state == COMMAND_OPEN && !command_surely_open()) begin
      command_state = COMMAND_UNSURE;
    end
    settled = !core_reset_active && $realtime - status_changed_ns > SNAPSHOT_SETTLE_NS &&
              $realtime - ring_reset_release_ns > SNAPSHOT_SETTLE_NS;
    if (settled) begin
      if (status[4] !== model_link) fail($sformatf("STATUS %h: core link up reads %b, the links are %b", status, status[4], model_link));
      if (status[5] !== model_awaiting)
        fail($sformatf("STATUS %h: awaiting challenge reads %b, expected %b", status, status[5], model_awaiting));
      if (int'(status[12:8]) < model_round_low || int'(status[12:8]) > model_round_high)
        fail($sformatf("STATUS %h: round reads %0d, expected %0d to %0d", status, status[12:8], model_round_low, model_round_high));
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    ring_read(REG_STATUS, status);
  endtask

  // Poll STATUS until the open command closes
  task automatic do_wait_command_closed();
    logic [31:0] status;
    for (int poll = 0; poll < 200; poll++) begin
      read_status(status);
      if (!status[1]) return;
    end
    fail("STATUS still shows a command open after 200 polls");
  endtask

  // Poll STATUS until the core is idle
  task automatic do_wait_idle();
    logic [31:0] status;
    for (int poll = 0; poll < 400; poll++) begin
      read_status(status);
      if (!status[0] && !status[1] && busy_reading() == 0 && $realtime - status_changed_ns > SNAPSHOT_SETTLE_NS) return;
    end
    fail("STATUS still shows busy after 400 polls");
  endtask

  // Check every readable register
  task automatic do_check_registers();
    logic [31:0] status;
    ring_expect(REG_ID, 32'(multipliers));
    ring_expect(REG_CONTROL, 32'h0);
    read_status(status);
    ring_expect(REG_ROUNDS, 32'(model_rounds));
    ring_expect(REG_LOG_LENGTH, 32'(model_log_length));
    if (model_inc_addr_known) ring_expect(REG_INC_ADDR, 32'(model_inc_addr));
    for (int n = 0; n < 4; n++) ring_expect(REG_INC_DATA0 + 8'(n), model_inc_data[n]);
    ring_expect(REG_INC_WRITE, 32'h0);
  endtask

  // Write one increment word and wait for the command to close
  task automatic do_write_increment(input int address, input logic [127:0] value);
    if (!model_inc_addr_known || int'(model_inc_addr) != address) ring_write_effect(REG_INC_ADDR, 32'(address));
    for (int n = 0; n < 4; n++) ring_write_next(REG_INC_DATA0 + 8'(n), value[32*n +: 32], OUTCOME_EFFECT);
    ring_write_next(REG_INC_WRITE, 32'h0, OUTCOME_EFFECT);
    ring_quiet();
    do_wait_command_closed();
  endtask

  // Load the case's increments into the basis store
  task automatic do_load_increments();
    logic [31:0] value;
    do_wait_idle();
    ring_write_effect(REG_INC_ADDR, 32'h0);
    for (int a = 0; a < increment_count; a++) do_write_increment(a, case_words[1 + a]);
    ring_read(REG_INC_ADDR, value);
    if (value !== 32'(increment_count))
      fail($sformatf("INC_ADDR reads %0d after %0d increment writes", value, increment_count));
    note($sformatf("%0d increments of case %s loaded", increment_count, case_name));
  endtask

  // Send a start in the next ring cycle, with the job's expectations armed
  task automatic send_start();
    arm_job();
    job_count++;
    ring_write_next(REG_CONTROL, 32'h1, OUTCOME_EFFECT);
  endtask

  // Start the loaded case
  task automatic do_start_job();
    logic [31:0] status;
    if (model_rounds != 5'(case_rounds)) ring_write_effect(REG_ROUNDS, 32'(case_rounds));
    if (model_log_length != 5'(case_m)) ring_write_effect(REG_LOG_LENGTH, 32'(case_m));
    send_start();
    read_status(status);
    if (!status[0] || !status[1]) fail($sformatf("STATUS %h in the ring cycle after start: expected busy and command open", status));
    note($sformatf("job %0d started (case %s)", job_count, case_name));
  endtask

  // Wait for the last result and for idle
  task automatic do_wait_job_done(input real limit_ns);
    real deadline;
    deadline = $realtime + limit_ns;
    while (!job_complete) begin
      @(negedge core_clk);
      if (!job_armed) fail("job ended without its results");
      if ($realtime > deadline)
        fail($sformatf("job %0d stuck: fabric round %0d beat %0d, write-back round %0d beat %0d, leaf round %0d leaf %0d, g_%0d, r_%0d",
                       job_count, fabric_round, fabric_index, writeback_round, writeback_index, leaf_round, leaf_index,
                       poly_round, chal_round));
    end
    note($sformatf("job %0d complete: every write-back beat, leaf and polynomial matched", job_count));
    do_wait_idle();
  endtask

  // Sequence helpers run in their own process, so that each body is built once
  localparam int HELP_COMMAND = 0;
  localparam int HELP_IDLE = 1;
  localparam int HELP_REGISTERS = 2;
  localparam int HELP_INCREMENT = 3;
  localparam int HELP_INCREMENTS = 4;
  localparam int HELP_START = 5;
  localparam int HELP_JOB_DONE = 6;

  bit help_request = 1'b0;
  int help_op = HELP_IDLE;
  int help_address = 0;
  logic [127:0] help_value = '0;
  real help_limit_ns = 0.0;

  task automatic help(input int op, input int address, input logic [127:0] value, input real limit_ns);
    help_op = op;
    help_address = address;
    help_value = value;
    help_limit_ns = limit_ns;
    help_request = 1'b1;
    wait (!help_request);
  endtask

  always begin : sequence_helper
    wait (help_request);
    case (help_op)
      HELP_COMMAND: do_wait_command_closed();
      HELP_IDLE: do_wait_idle();
      HELP_REGISTERS: do_check_registers();
      HELP_INCREMENT: do_write_increment(help_address, help_value);
      HELP_INCREMENTS: do_load_increments();
      HELP_START: do_start_job();
      default: do_wait_job_done(help_limit_ns);
    endcase
    help_request = 1'b0;
  end

  task automatic wait_command_closed();
    help(HELP_COMMAND, 0, '0, 0.0);
  endtask

  task automatic wait_idle();
    help(HELP_IDLE, 0, '0, 0.0);
  endtask

  task automatic check_registers();
    help(HELP_REGISTERS, 0, '0, 0.0);
  endtask

  task automatic write_increment(input int address, input logic [127:0] value);
    help(HELP_INCREMENT, address, value, 0.0);
  endtask

  task automatic load_increments();
    help(HELP_INCREMENTS, 0, '0, 0.0);
  endtask

  task automatic start_job();
    help(HELP_START, 0, '0, 0.0);
  endtask

  task automatic wait_job_done(input real limit_ns);
    help(HELP_JOB_DONE, 0, '0, limit_ns);
  endtask

  task automatic run_job(input real limit_ns);
    start_job();
    wait_job_done(limit_ns);
  endtask

  // Wait until a job reaches a given round and beat
  task automatic wait_fabric(input int k, input int i, input real limit_ns);
    real deadline;
    deadline = $realtime + limit_ns;
    while (!(fabric_round > k || (fabric_round == k && fabric_index >= i) || fabric_done)) begin
      @(negedge core_clk);
      if ($realtime > deadline) fail($sformatf("job never reached round %0d beat %0d", k, i));
    end
  endtask

  task automatic wait_core_cycles(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  // Resets, away from the clock edges
  task automatic core_reset_fall();
    @(posedge core_clk);
    #(core_period_ns * (0.2 + 0.6 * ring_fraction()));
    core_reset_active = 1'b1;
    status_changed();
    core_rst_n = 1'b0;
  endtask

  task automatic pulse_core_reset(input int cycles);
    core_reset_fall();
    #(core_period_ns * cycles);
    core_rst_n = 1'b1;
    note($sformatf("core reset held for %0d cycles", cycles));
  endtask

  task automatic wait_links_up();
    real deadline;
    deadline = $realtime + 200.0;
    while (!(west_link_up === 1'b1 && !core_reset_active)) begin
      @(negedge core_clk);
      if ($realtime > deadline) fail("link-up outputs did not rise after the core reset");
    end
  endtask

  // Clear the ring node model
  task automatic ring_reset_model();
    model_overrun = 1'b0;
    model_error = 1'b0;
    model_rounds = '0;
    model_log_length = '0;
    model_inc_addr = '0;
    if (command_state != COMMAND_CLOSED) begin
      model_inc_addr_known = 1'b0;
      command_state = COMMAND_UNSURE;
    end
    for (int n = 0; n < 4; n++) model_inc_data[n] = '0;
  endtask

  // Reset the ring node with packets in every cycle and a read in the first cycle after
  task automatic pulse_ring_reset(input int cycles, input bit shift_phase);
    logic [31:0] value;
    real offset;
    if (shift_phase) begin
      ring_stretch_ns = 0.5 + 7.0 * ring_fraction();
      status_changed();
      @(posedge ring_clk);
    end
    @(posedge ring_clk);
    offset = 1.0 + 3.0 * ring_fraction();
    #(offset);
    ring_rst_n = 1'b0;
    for (int c = 0; c < cycles; c++) ring_junk();
    @(posedge ring_clk);
    #(offset);
    ring_rst_n = 1'b1;
    ring_reset_model();
    ring_junk();
    ring_junk();
    ring_reset_release_ns = $realtime + 2.0 * RING_PERIOD_NS;
    ring_put(KIND_READ, ring_node_id, REG_STATUS, ring_word());
    ring_quiet();
    if (ring_out_valid !== 1'b1 || ring_out_data[31:0] !== 32'h1)
      fail($sformatf("STATUS in the first ring cycle after the ring reset is %b %h, expected reset value 1",
                     ring_out_valid, ring_out_data));
    ring_expect(REG_ROUNDS, 32'h0);
    note($sformatf("ring reset held for %0d ring cycles, packets dropped, node answers in the first cycle after", cycles));
  endtask

  // Overlap both resets, each edge clear of its own clock's edges
  task automatic pulse_both_resets(input int core_cycles, input int ring_cycles);
    real core_rise_ns;
    real ring_rise_ns;
    real phase;
    core_reset_fall();
    core_rise_ns = $realtime + core_period_ns * core_cycles;
    phase = $realtime - ring_last_posedge_ns;
    if (phase < 0.5 || phase > RING_PERIOD_NS - 0.5) #(1.0);
    ring_rst_n = 1'b0;
    ring_rise_ns = $realtime + RING_PERIOD_NS * ring_cycles;
    if (core_rise_ns < ring_rise_ns) begin
      #(core_rise_ns - $realtime);
      core_rst_n = 1'b1;
      #(ring_rise_ns - $realtime);
      ring_rst_n = 1'b1;
    end else begin
      #(ring_rise_ns - $realtime);
      ring_rst_n = 1'b1;
      #(core_rise_ns - $realtime);
      core_rst_n = 1'b1;
    end
    ring_reset_model();
    ring_reset_release_ns = $realtime + 3.0 * RING_PERIOD_NS;
    repeat (3) ring_quiet();
  endtask

  // Reset the ring node around a start and watch STATUS in every ring cycle after the reset. The
  // start's packet comes in the second ring cycle from the edge where this begins, and ring_rst_n
  // falls offset_ns from the end of that cycle: before it, the node still takes the start.
  task automatic ring_reset_at_start(input real offset_ns, input int hold_edges);
    real rise_offset_ns;
    int first_edge;
    int edges;
    first_edge = int'($ceil(2.0 + offset_ns / RING_PERIOD_NS));
    rise_offset_ns = 1.0 + 3.0 * ring_fraction();

    // Hold the reset for at least RING_RESET_MIN ring cycles as well as the asked edges
    edges = hold_edges;
    while (RING_PERIOD_NS * real'(first_edge + edges - 3) + rise_offset_ns - offset_ns < real'(RING_RESET_MIN) * RING_PERIOD_NS)
      edges++;

    // Drive the start and the reset, with junk only in the ring cycles surely in reset
    @(posedge ring_clk);
    fork
      begin
        #(2.0 * RING_PERIOD_NS + offset_ns);
        ring_rst_n = 1'b0;
        repeat (edges) @(posedge ring_clk);
        #(rise_offset_ns);
        ring_rst_n = 1'b1;
        repeat (2) @(posedge ring_clk);
        ring_leave_ns = $realtime;
      end
      begin
        ring_quiet();
        send_start();
        repeat (first_edge - 1) ring_quiet();
        repeat (edges) ring_junk();
      end
    join
    if (offset_ns < 0.0)
      note($sformatf("job %0d started with ring_rst_n falling %0.1f ns before the end of the start's ring cycle, held for %0d ring edges",
                     job_count, -offset_ns, edges));
    else
      note($sformatf("job %0d started with ring_rst_n falling %0.1f ns after the end of the start's ring cycle, held for %0d ring edges",
                     job_count, offset_ns, edges));

    // Clear the model. A start leaves INC_ADDR as the reset left it.
    ring_reset_model();
    if (!command_is_increment) model_inc_addr_known = 1'b1;
    ring_reset_release_ns = ring_leave_ns;

    ring_watch();
    note($sformatf("STATUS read in %0d ring cycles after the ring reset: no snapshot in the first %0d, busy in %0d reads after the increment set-up, increment write taken in ring cycle %0d",
                   watch_reads, watch_empty_reads, watch_busy_reads, watch_free_cycle));
  endtask

  // Set partner behaviour
  task automatic partners_quiet();
    fabric_mode = FABRIC_AT_ONCE;
    east_mode = EAST_FREE;
    set_east_depth(16, 16);
    east_spacing[0] = 1;
    east_spacing[1] = 1;
    east_drain_delay[0] = 0;
    east_drain_delay[1] = 0;
    ready_mode = READY_ALWAYS;
    chal_delay_min = 1;
    chal_delay_max = 4;
    chal_early = 1'b0;
    late_min = 0;
    late_max = 0;
  endtask

  task automatic partners_random();
    set_fabric_holds(3, 12);
    set_east_holds(3, 16, 2, 48);
    set_east_depth(core_range(4, 16), core_range(4, 16));
    ready_mode = READY_RANDOM;
    chal_delay_min = 0;
    chal_delay_max = 30;
    chal_early = 1'b1;
  endtask

  // Random holds, started at the given percent a cycle and 1 to longest cycles long
  task automatic set_fabric_holds(input int percent, input int longest);
    fabric_mode = FABRIC_RANDOM;
    fabric_hold_percent = percent;
    fabric_hold_max = longest;
  endtask

  task automatic set_east_holds(input int writeback_percent, input int writeback_longest, input int leaf_percent,
                                input int leaf_longest);
    east_mode = EAST_RANDOM;
    east_hold_percent = '{writeback_percent, leaf_percent};
    east_hold_max = '{writeback_longest, leaf_longest};
  endtask

  // A smaller buffer withholds freed entries until the engine's credits fit it
  task automatic set_east_depth(input int write_back, input int leaf);
    east_to_return[0] += write_back - east_depth[0];
    east_to_return[1] += leaf - east_depth[1];
    east_depth[0] = write_back;
    east_depth[1] = leaf;
  endtask

  // Bring both domains out of reset
  task automatic bring_up();
    repeat (6) @(posedge ring_clk);
    core_checks_on = 1'b1;
    ring_checks_on = 1'b1;
    core_reset_active = 1'b1;
    @(posedge core_clk);
    #(core_period_ns * 0.5);
    core_rst_n = 1'b1;
    @(posedge ring_clk);
    #(2.0);
    ring_rst_n = 1'b1;
    ring_reset_release_ns = $realtime + 3.0 * RING_PERIOD_NS;
    finish_bring_up();
  endtask

  // Wait for both domains after the resets rise, and check the registers
  task automatic finish_bring_up();
    logic [31:0] value;
    repeat (3) ring_quiet();
    wait_links_up();
    ring_read(REG_ID, value);
    if (value != 32'd2 && value != 32'd3) fail($sformatf("ID reads %h, expected MULTIPLIERS of 2 or 3", value));
    multipliers = int'(value);
    wait_idle();
    check_registers();
    note($sformatf("bring-up done: MULTIPLIERS = %0d, node %0d", multipliers, ring_node_id));
  endtask

  // A reset input changes at least this far from the edges of its clock
  localparam real RESET_CLEARANCE_NS = 1.0;

  function automatic real clear_of_ring_edges(input real time_ns);
    real phase;
    phase = time_ns - ring_phase_ns;
    phase -= RING_PERIOD_NS * $floor(phase / RING_PERIOD_NS);
    if (phase < RESET_CLEARANCE_NS) return time_ns + RESET_CLEARANCE_NS - phase;
    if (phase > RING_PERIOD_NS - RESET_CLEARANCE_NS) return time_ns + RING_PERIOD_NS + RESET_CLEARANCE_NS - phase;
    return time_ns;
  endfunction

  // Power up at the documented minimum: both resets low from time zero, and core_rst_n low until
  // ring_rst_n has been low for RING_RESET_MIN ring cycles. The first reset rises as soon as that
  // allows, clear of its clock's edges, and the other at its own next chance after it.
  task automatic power_up(input bit ring_released_first);
    real allowed_ns;
    real core_rise_ns;
    real ring_rise_ns;
    allowed_ns = real'(RING_RESET_MIN) * RING_PERIOD_NS;
    core_reset_active = 1'b1;
    fork
      // Judge the outputs once each reset has acted on the power-up contents
      begin
        repeat (3) @(posedge core_clk);
        @(negedge core_clk);
        core_checks_on = 1'b1;
      end
      begin
        repeat (3) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_checks_on = 1'b1;
      end

      // Send a start as the upstream node's power-up packet, then junk until ring_rst_n rises. A
      // ring node whose synchronizer powers up released takes the start before its reset acts.
      begin
        ring_put(KIND_WRITE, ring_node_id, REG_CONTROL, 32'h1);
        while (ring_rst_n !== 1'b1) ring_junk();
      end

      // Release in the given order, core_rst_n in the middle of a core cycle
      begin
        if (ring_released_first) begin
          ring_rise_ns = clear_of_ring_edges(allowed_ns);
          #(ring_rise_ns - $realtime);
          ring_rst_n = 1'b1;
          @(negedge core_clk);
          core_rise_ns = $realtime;
          core_rst_n = 1'b1;
        end else begin
          #(allowed_ns - $realtime);
          @(negedge core_clk);
          core_rise_ns = $realtime;
          core_rst_n = 1'b1;
          ring_rise_ns = clear_of_ring_edges($realtime + RESET_CLEARANCE_NS);
          #(ring_rise_ns - $realtime);
          ring_rst_n = 1'b1;
        end
      end
    join
    ring_reset_release_ns = ring_rise_ns + 3.0 * RING_PERIOD_NS;
    note($sformatf("power-up: both resets low from time zero, %s released first; core_rst_n rose at %0.3f ns, ring_rst_n at %0.3f ns, after %0.1f ring cycles",
                   ring_released_first ? "ring_rst_n" : "core_rst_n", core_rise_ns, ring_rise_ns, ring_rise_ns / RING_PERIOD_NS));
    finish_bring_up();
  endtask

  // Bring up and load a case with its increments
  task automatic bring_up_with(input string name);
    bring_up();
    load_case(name);
    load_increments();
  endtask

  // Finish after a quiet spell
  task automatic finish_run();
    wait_core_cycles(200);
    if (!fabric_done && job_armed) fail("beats left unsent at the end");
    note($sformatf("run %s: %0d jobs, %0d clean east samples (worst %0d), %0d north samples (worst %0d), %0d ring responses",
                   test_name, job_count, east_samples, east_worst, north_samples, north_worst, ring_responses));
    note($sformatf("run %s: %0d cycles surely frozen for lack of a write-back credit, %0d for lack of a leaf credit",
                   test_name, freeze_cycles[0], freeze_cycles[1]));
    $display("BENCH PASS");
    $finish;
  endtask

  // Tests
  task automatic test_smoke();
    bring_up_with("smoke");
    partners_quiet();
    exact_latency = 1'b1;
    check_pacing = 1'b1;
    run_job(20000.0);
    if (east_samples < 8 || north_samples < 2) fail("too few latency samples");
    check_registers();
  endtask

  task automatic test_workload();
    int rounds;
    int beats;
    int span;
    int cycles;
    int counts [0:COUNTS-1];
    int beats_in_held;
    real rate;
    bring_up_with("work10");
    $display("FIGURE multipliers %0d", multipliers);
    partners_random();
    // Random fabric stalls, and east partners that never hold a credit, so that every cycle the
    // engine loses is one that the held-back rule counts; the other runs hold east credits
    set_fabric_holds(1, 24);
    set_east_holds(0, 1, 0, 1);
    ready_mode = READY_ALWAYS;
    chal_delay_min = 4;
    chal_delay_max = 60;
    run_job(60000.0);

    // Measure the rate of the streamed rounds
    rounds = 0;
    beats = 0;
    span = 0;
    counts = '{default: 0};
    beats_in_held = 0;
    for (int k = 1; k <= case_rounds; k++) begin
      if (!streamed(k)) continue;
      rounds++;
      if (round_end_cycle[k] < 0) fail($sformatf("workload: round %0d's span did not end", k));
      beats += round_beats(k);
      span += round_end_cycle[k] - round_first_cycle[k] + 1;
      for (int n = 0; n < COUNTS; n++) counts[n] += round_last_counts[k][n] - round_first_counts[k][n];
      for (int i = 0; i < round_beats(k); i++) beats_in_held += accept_in_held[stream_offset[k] + i];
    end
    cycles = span - counts[COUNT_HELD];
    if (cycles <= 0 || east_samples < 100 || north_samples < 1)
      fail("workload gave too few clean samples");
    rate = real'(beats) / real'(cycles);

    // Report the taken-out cycles
    note($sformatf("workload: %0d streamed rounds after round 0, %0d beats in %0d cycles once %0d held-back cycles are taken out of %0d",
                   rounds, beats, cycles, counts[COUNT_HELD], span));
    note($sformatf("workload: %0d of those beats arrived in held-back cycles", beats_in_held));
    note($sformatf("workload: %0d east and %0d north latency samples without a disturbed cycle", east_samples, north_samples));
    if (counts[COUNT_EAST] != 0)
      fail($sformatf("workload: %0d cycles of the rounds' spans are or may be frozen for lack of an east credit, which the held-back rule does not count",
                     counts[COUNT_EAST]));
    $display("FIGURE pairs_per_cycle %0.4f", rate);
    $display("FIGURE east_latency_cycles %0d", east_worst);
    $display("FIGURE north_latency_cycles %0d", north_worst);
    if (rate * 3.0 / real'(multipliers) < 0.99)
      fail($sformatf("%0.4f pairs a cycle over %0d beats, below the stated rate for %0d multipliers", rate, beats, multipliers));
    if (rate * 3.0 / real'(multipliers) > FOLD_RATE_MAX)
      fail($sformatf("%0.4f pairs a cycle over %0d beats, above the capacity of %0d multipliers", rate, beats, multipliers));
  endtask

  task automatic test_onchip();
    if (option_m == 3) begin
      bring_up_with("onchip3");
      partners_quiet();

      // Space out east credits so that stalls fall on every cycle of the on-chip frame
      for (int spacing = 2; spacing <= 4; spacing++) begin
        for (int phase = 0; phase < 3; phase++) begin
          east_spacing[0] = spacing;
          east_drain_delay[1] = 3 + spacing + 2 * phase;
          set_east_depth(4 + phase, 1 + phase % 2);
          ready_mode = phase == 1 ? READY_LATE : READY_ALWAYS;
          late_min = phase;
          late_max = 2 * phase;
          chal_delay_min = phase;
          chal_delay_max = phase + spacing;
          note($sformatf("write-back credits every %0d cycles, phase %0d", spacing, phase));
          run_job(20000.0);
        end
      end
    end else if (option_m == 9) begin
      bring_up_with("onchip9");
      partners_random();
      run_job(60000.0);
    end else begin
      fail($sformatf("no on-chip case for m = %0d", option_m));
    end
  endtask

  task automatic test_stall_phase();
    int leaf_freezes_before;
    bring_up_with("onchip9");
    partners_quiet();
    fabric_mode = FABRIC_PATTERN;
    for (int pass = 0; pass < 3; pass++) begin
      fabric_pattern_send = pass == 1 ? 2 : 1;
      fabric_pattern_hold = pass == 2 ? 2 : 1;
      east_spacing[0] = 2 + pass;
      east_spacing[1] = 3 - pass;
      set_east_depth(4, 1 + pass);
      east_drain_delay[1] = 6 + 3 * pass;
      note($sformatf("fabric sends %0d and holds %0d, write-back credits every %0d cycles",
                     fabric_pattern_send, fabric_pattern_hold, east_spacing[0]));
      run_job(60000.0);
    end

    // Hold leaf credits alone, so that the engine freezes on leaves with write-back credits to spare
    fabric_mode = FABRIC_AT_ONCE;
    east_spacing[0] = 1;
    east_spacing[1] = 1;
    east_drain_delay[1] = 0;
    set_east_depth(16, 2);
    set_east_holds(0, 1, 5, 24);
    note("fabric sends at once, write-back credits free, leaf credits held at random");
    leaf_freezes_before = freeze_cycles[1];
    run_job(60000.0);
    if (freeze_cycles[1] - leaf_freezes_before < 20)
      fail($sformatf("only %0d cycles surely frozen for lack of a leaf credit, too few to check the west credits",
                     freeze_cycles[1] - leaf_freezes_before));
  endtask

  task automatic test_credits();
    bring_up_with("work10");
    partners_quiet();
    exact_latency = 1'b1;
    check_pacing = 1'b1;
    chal_delay_min = 20;
    chal_delay_max = 200;
    run_job(60000.0);
    load_case("reset4");
    load_increments();
    run_job(20000.0);
  endtask

  // Reset the core as soon as it has taken a start, which must not run again afterwards
  task automatic reset_after_start();
    start_job();
    while (credits_total == 0) @(negedge core_clk);
    pulse_core_reset(CORE_RESET_MIN);
    wait_links_up();
    wait_command_closed();
    wait_idle();
    if (credits_total != 0) fail("a start taken before a core reset ran again after it");
  endtask

  task automatic test_core_reset();
    bring_up_with("reset4");
    partners_random();
    junk_while_down = 1'b1;

    // Reset while round 1 streams
    start_job();
    wait_fabric(1, 5, 20000.0);
    pulse_core_reset(CORE_RESET_MIN);
    wait_links_up();
    wait_idle();
    check_registers();

    // Reset with a polynomial waiting and a challenge offered
    ready_mode = READY_LATE;
    late_min = 400;
    late_max = 400;
    chal_early = 1'b1;
    start_job();
    while (!(poly_round == 1 && north_poly_valid === 1'b1 && chal_offered)) @(negedge core_clk);
    wait_core_cycles(20);
    pulse_core_reset(CORE_RESET_MIN + 2);
    wait_links_up();
    wait_idle();

    // Reset just after the core takes a start
    ready_mode = READY_ALWAYS;
    reset_after_start();

    // Reset at idle, then start one ring cycle later
    pulse_core_reset(CORE_RESET_MIN);
    ring_quiet();
    start_job();
    wait_job_done(30000.0);
    check_registers();

    // A full job after an idle reset, the basis store kept. With one-entry east buffers a
    // credit lost in the first link-up cycle would stop the job.
    partners_quiet();
    set_east_depth(1, 1);
    pulse_core_reset(CORE_RESET_MIN);
    wait_links_up();
    run_job(20000.0);
  endtask

  task automatic test_ring_reset();
    bring_up_with("reset4");
    partners_random();
    chal_delay_min = 150;
    chal_delay_max = 300;

    // Reset mid-traffic as the job goes on
    start_job();
    wait_fabric(1, 3, 20000.0);
    pulse_ring_reset(RING_RESET_MIN, 1'b1);
    check_registers();
    wait_job_done(40000.0);

    // Reset in each ring cycle of an increment write
    for (int d = 0; d < 8; d++) begin
      if (command_state != COMMAND_CLOSED) wait_command_closed();
      ring_write_effect(REG_INC_ADDR, 32'(1 + d % 6));
      for (int n = 0; n < 4; n++) ring_write_next(REG_INC_DATA0 + 8'(n), case_words[2 + d % 6][32*n +: 32], OUTCOME_EFFECT);
      ring_write_next(REG_INC_WRITE, 32'h0, OUTCOME_EFFECT);
      repeat (d) ring_quiet();
      pulse_ring_reset(RING_RESET_MIN + d % 2, 1'b0);
      wait_command_closed();
      wait_idle();
    end
    check_registers();

    // Run a job on the words written around the resets
    partners_quiet();
    run_job(20000.0);
  endtask

  task automatic test_both_resets();
    logic [31:0] status;
    bring_up_with("reset4");

    // Cut a job under random stalls by both resets
    partners_random();
    junk_while_down = 1'b1;
    start_job();
    wait_core_cycles(core_range(20, 300));
    pulse_both_resets(CORE_RESET_MIN, RING_RESET_MIN);
    wait_links_up();
    wait_idle();
    check_registers();
    load_increments();
    run_job(30000.0);

    // Reset both domains in each cycle of a command
    partners_quiet();
    for (int d = 0; d < 80; d++) begin
      ring_stretch_ns = 9.0 * ring_fraction();
      status_changed();
      if (d % 2 == 0) begin
        ring_write_effect(REG_INC_ADDR, 32'(SCRATCH_WORD + d % 8));
        ring_write_next(REG_INC_WRITE, 32'h0, OUTCOME_EFFECT);
      end else begin
        if (model_rounds != 5'(case_rounds)) ring_write_effect(REG_ROUNDS, 32'(case_rounds));
        if (model_log_length != 5'(case_m)) ring_write_effect(REG_LOG_LENGTH, 32'(case_m));
        arm_job();
        ring_write_next(REG_CONTROL, 32'h1, OUTCOME_EFFECT);
      end

      // One packet only: the ring goes quiet in the next ring cycle while the core cycles are counted
      fork
        ring_quiet();
      join_none
      @(posedge core_clk);
      repeat (d) @(posedge core_clk);
      pulse_both_resets(CORE_RESET_MIN, RING_RESET_MIN);
      command_state = COMMAND_CLOSED;
      wait_links_up();
      read_status(status);
      if (status[1]) fail("a command is open after both resets");
      wait_idle();
      if (credits_total != 0) fail("a start cancelled by both resets ran");

      // Issue a fresh command
      write_increment(SCRATCH_WORD, {4{ring_word()}});
    end
    note("both resets at 80 offsets into a command: no command open afterwards, none ran");
    check_registers();
    load_increments();
    run_job(20000.0);
  endtask

  // Command open must read 1 until the synchronized acknowledge can have fallen
  task automatic check_command_trace(input string command, input real acknowledge_ns);
    int edges;
    int closed_edges;
    string bits;
    edges = 0;
    closed_edges = 0;
    bits = "";
    for (int n = 0; n < TRACE_READS; n++) begin
      if (trace_edge_ns[n] > acknowledge_ns - EDGE_ROUNDING_NS) edges++;
      bits = {bits, trace_status[n][1] ? "1" : "0"};
      if (!trace_status[n][1] && edges <= OPEN_EDGES_AFTER_ACK) begin
        fail($sformatf("%s: STATUS %h read %0d ring cycles after the command and %0d ring edges after the acknowledge could rise: command open reads 0, but the synchronized acknowledge is still high",
                       command, trace_status[n], n + 1, edges));
        return;
      end
      if (!trace_status[n][1] && closed_edges == 0) closed_edges = edges;
    end
    if (closed_edges == 0) begin
      fail($sformatf("bench fault: %s: command open still reads 1 after %0d ring cycles, so no read follows the handshake",
                     command, TRACE_READS));
      return;
    end
    note($sformatf("%s: command open read in each ring cycle after it is %s, 1 through ring edge %0d after the acknowledge could rise and 0 from edge %0d",
                   command, bits, OPEN_EDGES_AFTER_ACK, closed_edges));
  endtask

  // Issue a command while the core is in reset, and wait until it closes after the reset
  task automatic command_across_core_reset(input logic [7:0] address, input logic [31:0] data);
    core_reset_fall();
    wait_core_cycles(4);
    ring_write_next(address, data, OUTCOME_EFFECT);
    repeat (3) ring_quiet();
    core_rst_n = 1'b1;
    wait_links_up();
    wait_command_closed();
  endtask

  // Send three writes in the ring cycles after an increment write, each dropped with overrun
  task automatic drop_while_open(input logic [7:0] address [0:2], input logic [31:0] data [0:2]);
    ring_write_effect(REG_INC_ADDR, 32'(SCRATCH_WORD));
    ring_write_next(REG_INC_WRITE, 32'h0, OUTCOME_EFFECT);
    for (int n = 0; n < 3; n++) ring_write_next(address[n], data[n], OUTCOME_OVERRUN);
    ring_quiet();
    wait_command_closed();
    check_registers();
    ring_write_effect(REG_STATUS, 32'h0000_0004);
  endtask

  task automatic test_ring();
    logic [31:0] value;
    logic [31:0] status;
    real accepted_ns;
    bring_up();
    load_case("smoke");

    // Check register fields
    ring_write_effect(REG_ROUNDS, 32'hFFFF_FFFF);
    ring_write_effect(REG_LOG_LENGTH, 32'hFFFF_FFE0);
    ring_write_effect(REG_INC_ADDR, 32'hFFFF_FFFF);
    for (int n = 0; n < 4; n++) ring_write_effect(REG_INC_DATA0 + 8'(n), 32'hA5C3_0F00 ^ (32'h1111_1111 << n));
    check_registers();

    // Set and clear error
    ring_write(REG_ID, 32'h0, OUTCOME_ERROR);
    check_registers();
    ring_write_effect(REG_STATUS, 32'h0000_0008);
    ring_write(8'h0B, 32'h1, OUTCOME_ERROR);
    ring_write_effect(REG_STATUS, 32'hFFFF_FFF7);
    read_status(status);
    ring_write_effect(REG_STATUS, 32'h0000_0008);
    ring_expect(8'h0C, 32'h0);
    ring_write_effect(REG_STATUS, 32'h0000_000C);
    ring_expect(8'hFF, 32'h0);
    ring_write(8'h80, 32'h1, OUTCOME_ERROR);
    ring_write_effect(REG_STATUS, 32'h0000_0008);
    read_status(status);

    // Pass packets for other nodes and kinds
    for (int n = 0; n < 4; n++) begin
      ring_put(KIND_WRITE, ring_node_id ^ 4'(1 << n), REG_CONTROL, 32'h1);
      ring_put(KIND_READ, ring_node_id ^ 4'(1 << n), REG_STATUS, ring_word());
      ring_put(KIND_RESPONSE, ring_node_id, REG_ROUNDS, ring_word());
      ring_put(KIND_RESERVED, ring_node_id, REG_CONTROL, 32'h1);
    end
    ring_put(KIND_READ, ring_node_id, REG_ID, 32'h0);
    ring_put(KIND_READ, ring_node_id, REG_INC_DATA0, 32'h0);
    ring_quiet();
    check_registers();

    // Reject starts out of range
    ring_write_effect(REG_LOG_LENGTH, 32'd2);
    ring_write_effect(REG_ROUNDS, 32'd1);
    ring_write(REG_CONTROL, 32'h1, OUTCOME_ERROR);
    ring_write_effect(REG_LOG_LENGTH, 32'd31);
    ring_write(REG_CONTROL, 32'h1, OUTCOME_ERROR);
    ring_write_effect(REG_LOG_LENGTH, 32'd5);
    ring_write_effect(REG_ROUNDS, 32'd0);
    ring_write(REG_CONTROL, 32'h1, OUTCOME_ERROR);
    ring_write_effect(REG_ROUNDS, 32'd6);
    ring_write(REG_CONTROL, 32'h1, OUTCOME_ERROR);
    ring_write(REG_CONTROL, 32'h0, OUTCOME_NOTHING);
    wait_core_cycles(100);
    check_registers();
    ring_write_effect(REG_STATUS, 32'h0000_0008);

    // Drop writes while a command is open
    load_increments();
    drop_while_open('{REG_INC_DATA0, REG_INC_WRITE, REG_CONTROL}, '{32'hDEAD_BEEF, 32'h0, 32'h0});
    drop_while_open('{REG_ROUNDS, REG_LOG_LENGTH, REG_INC_ADDR}, '{32'd9, 32'd9, 32'd9});

    // Start with three packets back to back
    partners_random();
    ready_mode = READY_ALWAYS;
    chal_delay_min = 500;
    chal_delay_max = 600;
    ring_write_next(REG_ROUNDS, 32'(case_rounds), OUTCOME_EFFECT);
    ring_write_next(REG_LOG_LENGTH, 32'(case_m), OUTCOME_EFFECT);
    send_start();
    ring_write_next(REG_INC_WRITE, 32'h0, OUTCOME_OVERRUN);
    read_status(status);
    if (!status[0]) fail("busy reads 0 right after the start");
    note($sformatf("job %0d started by three packets back to back, an increment write after them dropped", job_count));
    wait_command_closed();
    ring_write_effect(REG_STATUS, 32'h0000_0004);

    // Drop a start and an increment write while busy
    ring_write_effect(REG_INC_ADDR, 32'h1);
    for (int n = 0; n < 4; n++) ring_write_effect(REG_INC_DATA0 + 8'(n), 32'hBAD0_0000 + 32'(n));
    ring_write(REG_INC_WRITE, 32'h0, OUTCOME_OVERRUN);
    read_status(status);
    ring_write_effect(REG_STATUS, 32'h0000_0004);
    ring_write(REG_CONTROL, 32'h1, OUTCOME_OVERRUN);
    ring_write_effect(REG_ROUNDS, 32'd1);
    ring_write_effect(REG_LOG_LENGTH, 32'd30);
    check_registers();
    wait_job_done(30000.0);
    ring_write_effect(REG_STATUS, 32'h0000_000C);
    check_registers();

    // Cancel commands issued in a core reset
    partners_quiet();
    ring_write_effect(REG_ROUNDS, 32'(case_rounds));
    ring_write_effect(REG_LOG_LENGTH, 32'(case_m));
    ring_write_effect(REG_INC_ADDR, 32'h0);
    for (int n = 0; n < 4; n++) ring_write_effect(REG_INC_DATA0 + 8'(n), ~case_words[1][32*n +: 32]);
    command_across_core_reset(REG_INC_WRITE, 32'h0);
    check_registers();
    note("increment write open across a core reset: closed, INC_ADDR advanced");
    run_job(20000.0);

    command_across_core_reset(REG_CONTROL, 32'h1);
    mark_idle();
    wait_idle();
    if (credits_total != 0) fail("a start open across a core reset ran");
    note("start open across a core reset: cancelled");

    // Reset just after the core takes a start
    reset_after_start();
    run_job(20000.0);
    check_registers();

    // Read command open in every ring cycle after an increment write
    ring_write_effect(REG_INC_ADDR, 32'(SCRATCH_WORD));
    ring_write_next(REG_INC_WRITE, 32'h0, OUTCOME_EFFECT);
    ring_trace();
    check_command_trace("increment write", trace_before_ns);
    check_registers();

    // Read command open in every ring cycle after a start
    send_start();
    ring_trace();
    if (credits_total == 0) fail("bench fault: no west credit during the trace, so the start's acceptance is not known");
    accepted_ns = first_credit_ns - real'(START_TO_CREDIT) * core_period_ns;
    if (accepted_ns <= trace_before_ns) fail("the start was accepted before the ring cycle of its packet ended");
    check_command_trace("start", accepted_ns);
    wait_job_done(20000.0);
    check_registers();
  endtask

  task automatic test_handshake();
    logic [31:0] status;
    bring_up_with("smoke");
    partners_quiet();
    junk_while_down = 1'b1;

    // Take polynomials early and return challenges late
    ready_mode = READY_ALWAYS;
    chal_delay_min = 600;
    chal_delay_max = 700;
    start_job();
    while (!(awaiting_challenge && chal_wait < 300)) @(negedge core_clk);
    read_status(status);
    if (!status[5]) fail($sformatf("STATUS %h does not show a challenge awaited", status));
    wait_job_done(20000.0);

    // Take polynomials late and offer challenges early
    ready_mode = READY_LATE;
    late_min = 20;
    late_max = 60;
    chal_early = 1'b1;
    chal_delay_min = 0;
    chal_delay_max = 0;
    run_job(20000.0);

    // Handshake at random
    ready_mode = READY_RANDOM;
    chal_delay_min = 0;
    chal_delay_max = 12;
    run_job(20000.0);

    // Withdraw an early challenge at a core reset
    ready_mode = READY_LATE;
    late_min = 300;
    late_max = 300;
    chal_early = 1'b1;
    start_job();
    while (!(poly_round == 1 && chal_offered && north_poly_valid === 1'b1)) @(negedge core_clk);
    wait_core_cycles(10);
    pulse_core_reset(CORE_RESET_MIN);
    wait_links_up();
    wait_idle();

    // Withdraw a pending challenge at a core reset
    ready_mode = READY_ALWAYS;
    chal_early = 1'b0;
    chal_delay_min = 300;
    chal_delay_max = 300;
    start_job();
    while (!(poly_round == 2 && awaiting_challenge)) @(negedge core_clk);
    wait_core_cycles(50);
    pulse_core_reset(CORE_RESET_MIN);
    wait_links_up();
    wait_idle();

    // Run a new job on its own challenges
    load_case("onchip3");
    load_increments();
    chal_delay_min = 0;
    chal_delay_max = 3;
    run_job(20000.0);
  endtask

  // Reset the ring node around starts and judge every STATUS read after it by the age of its snapshot
  task automatic test_ring_reset_status();
    logic [127:0] onchip_word;
    real offset;
    int hold;
    bit to_word_zero;
    power_up(order_ring_first);
    load_case("onchip3");
    onchip_word = case_words[1];
    load_case("smoke");
    load_increments();

    // Just before and just after a start, each with a short and a long reset
    for (int pass = 0; pass < 4; pass++) begin
      offset = 1.0 + 14.0 * ring_fraction();
      if (offset > 9.0 && offset < 11.0) offset += 2.0;
      if (pass < 2) offset = -offset;
      hold = pass % 2 == 0 ? RING_RESET_MIN + ring_below(3) : 15 + ring_below(26);
      to_word_zero = pass == 0 || pass == 3;

      // Shift the start against the snapshot loop, which turns in about three ring cycles
      repeat (ring_below(4)) ring_quiet();

      // Hold the job busy with late challenges while the reset and the watch run
      partners_quiet();
      chal_delay_min = 600;
      chal_delay_max = 700;
      if (model_rounds != 5'(case_rounds)) ring_write_effect(REG_ROUNDS, 32'(case_rounds));
      if (model_log_length != 5'(case_m)) ring_write_effect(REG_LOG_LENGTH, 32'(case_m));
      watch_address = to_word_zero ? -1 : SCRATCH_WORD;
      watch_word = to_word_zero ? onchip_word : {ring_word(), ring_word(), ring_word(), ring_word()};
      ring_reset_at_start(offset, hold);
      wait_job_done(30000.0);
      check_registers();

      // Run a job on basis word 0, written after the reset or kept through the refused write
      partners_quiet();
      if (to_word_zero) begin
        load_case("onchip3");
        for (int a = 1; a < increment_count; a++) write_increment(a, case_words[1 + a]);
        note("job on onchip3's increments, word 0 of them from the write after the ring reset");
        run_job(20000.0);
        load_case("smoke");
        load_increments();
      end else begin
        note("job on smoke's increments, word 0 of them kept through the refused write");
        run_job(20000.0);
      end
    end
  endtask

  task automatic test_power_up();
    power_up(order_ring_first);
    load_case("smoke");
    load_increments();
    partners_quiet();
    run_job(20000.0);
    check_registers();
  endtask

  // Main sequence
  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "smoke";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("m=%d", option_m)) option_m = 3;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 0.9375;
    if (!$value$plusargs("order=%s", order_name)) order_name = "core_first";
    if (order_name != "core_first" && order_name != "ring_first") fail($sformatf("unknown reset order %s", order_name));
    order_ring_first = order_name == "ring_first";
    core_random = xorshift(32'h9E37_79B9 ^ unsigned'(seed) * 32'h85EB_CA6B);
    ring_random = xorshift(32'hC2B2_AE35 ^ unsigned'(seed) * 32'h27D4_EB2F);
    ring_node_id = 4'hA;
    ring_phase_ns = 3.3 + 0.7 * real'(seed % 5);
    case (test_name)
      "smoke": watchdog_ns = 20000.0;
      "onchip": watchdog_ns = 40000.0;
      "workload", "credits": watchdog_ns = 50000.0;
      "stall_phase": watchdog_ns = 80000.0;
      "both_resets": watchdog_ns = 150000.0;
      "ring_reset_status": watchdog_ns = 60000.0;
      default: watchdog_ns = 30000.0;
    endcase
    $display("run %s: seed %0d, core_clk %0.4f ns, ring_clk %0.1f ns at %0.1f ns offset",
             test_name, seed, core_period_ns, RING_PERIOD_NS, ring_phase_ns);
    configured = 1'b1;

    case (test_name)
      "smoke": test_smoke();
      "workload": test_workload();
      "onchip": test_onchip();
      "stall_phase": test_stall_phase();
      "credits": test_credits();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "both_resets": test_both_resets();
      "ring": test_ring();
      "handshake": test_handshake();
      "ring_reset_status": test_ring_reset_status();
      "power_up": test_power_up();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
