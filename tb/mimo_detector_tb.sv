`timescale 1ns/1ps

// Top-level testbench of mimo_detector, driven and checked from the case files.
module mimo_detector_tb;

  localparam int STIM_DEPTH     = 16384;
  localparam int WORD_DEPTH     = 8192;
  localparam int SEGMENTS       = 15;
  localparam int LATENCY_LIMIT  = 48;
  localparam int TILES          = 4;
  localparam int TILE_ENTRIES   = 4;
  localparam int MERGE_ENTRIES  = TILES * TILE_ENTRIES;
  localparam int TILE_SPACING   = 12;
  localparam int FFT_INTERVAL   = 3;
  localparam int FFT_DEPTH      = 8;
  localparam int RESET_CYCLES   = 2;
  localparam int RELEASE_EDGES  = 12;
  localparam int LOAD_START_LIMIT = 32;
  localparam int LOAD_AFTER_ADMIT = 6;
  localparam int PROGRESS_LIMIT = 1500;
  localparam int TAIL_CYCLES    = 200;
  localparam int RECORD_DEPTH   = 64;

  localparam logic [3:0] KIND_END   = 4'd0;
  localparam logic [3:0] KIND_OBS   = 4'd1;
  localparam logic [3:0] KIND_FAC   = 4'd2;
  localparam logic [3:0] KIND_RESET = 4'd3;
  localparam logic [3:0] SEGMENT_END = 4'd15;

  typedef enum int {PACE_FFT, PACE_BACK_TO_BACK, PACE_RANDOM, PACE_ISOLATED} pace_t;
  typedef enum int {SINK_HIGH, SINK_RANDOM, SINK_LIGHT, SINK_HOLD} sink_t;
  typedef enum int {PHASE_GARBAGE, PHASE_RUN, PHASE_DRAIN, PHASE_TAIL, PHASE_DONE} phase_t;

  // CLOCK, RESET AND PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         obs_valid = 1'b0;
  logic [47:0]  obs_data = '0;
  logic         obs_cfg = 1'b0;
  logic         obs_first = 1'b0;
  logic         obs_ready;
  logic         fac_valid = 1'b0;
  logic [127:0] fac_data = '0;
  logic         fac_first = 1'b0;
  logic         fac_last = 1'b0;
  logic         fac_ready;
  logic         llr_valid;
  logic [143:0] llr_data;
  logic         llr_first;
  logic         llr_ready = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  // DEVICE UNDER TEST
  mimo_detector dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .obs_valid (obs_valid),
    .obs_data  (obs_data),
    .obs_cfg   (obs_cfg),
    .obs_first (obs_first),
    .obs_ready (obs_ready),
    .fac_valid (fac_valid),
    .fac_data  (fac_data),
    .fac_first (fac_first),
    .fac_last  (fac_last),
    .fac_ready (fac_ready),
    .llr_valid (llr_valid),
    .llr_data  (llr_data),
    .llr_first (llr_first),
    .llr_ready (llr_ready),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // RUN OPTIONS
  string  test_name = "workload";
  string  case_name = "";
  string  case_dir  = "tests/cases";
  int     seed      = 1;
  real    period_ns = 0.941;
  real    high_ns   = 0.470;
  real    low_ns    = 0.471;

  pace_t  pace = PACE_FFT;
  sink_t  sink = SINK_HIGH;
  bit     garbage_start = 1'b0;
  bit     idle_junk = 1'b0;
  bit     factor_gaps = 1'b0;
  bit     measure_rate = 1'b0;
  bit     trace = 1'b0;
  bit     check_fft_queue = 1'b0;
  bit     preoffer = 1'b0;
  bit     reload = 1'b0;
  int     reset_offset_max = 0;
  int     drain_limit = 1000;
  longint cycle_limit = 0;

  // CASE FILES
  logic [135:0] stim [STIM_DEPTH];
  logic [151:0] words [WORD_DEPTH];
  int     stim_count = 0;
  int     word_count = 0;
  int     reset_points = 0;
  int     segment_first [SEGMENTS];
  int     segment_words [SEGMENTS];
  int     tones_after [STIM_DEPTH];

  // SPECIAL EVENTS OF THE RELOAD AND PREOFFER RUNS
  int     load_b_index = -1;
  int     load_b_last_index = -1;
  int     tone_b_index = -1;
  int     words_before_b = 0;
  int     hold_drop_at = 0;

  // PSEUDO-RANDOM NUMBERS
  int unsigned random_state = 32'h1;

  function int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function int random_range(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function bit random_chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  // EVENT FIELDS
  function logic [3:0] kind_of(int index);
    return stim[index][135:132];
  endfunction

  function bit is_tone(int index);
    return kind_of(index) == KIND_OBS && !stim[index][129];
  endfunction

  // RUN STATE
  bit      setup_done = 1'b0;
  bit      failed = 1'b0;
  longint  cycle = 0;
  phase_t  phase = PHASE_RUN;
  longint  last_progress = 0;
  longint  drain_start = 0;
  longint  tail_start = 0;
  longint  quiet_until = 0;
  int      garbage_cycles = 0;

  // RESET STATE
  int      segment = -1;
  int      low_edges = 0;
  longint  high_edges = 0;
  bit      had_reset = 1'b0;
  longint  release_cycle = 0;
  int      reset_step = 0;
  int      reset_countdown = 0;
  bit      garbage_reset = 1'b0;
  bit      assertions_on = 1'b0;

  // SOURCE STATE
  int      next_event = 0;
  bit      obs_busy = 1'b0;
  int      obs_event = -1;
  longint  obs_presented = 0;
  bit      obs_presented_alive = 1'b0;
  longint  obs_earliest = 0;
  longint  fft_base = 0;
  int      fft_index = 0;
  longint  fft_head_time = 0;
  bit      fac_busy = 1'b0;
  int      fac_event = -1;
  longint  fac_presented = 0;
  longint  fac_earliest = 0;
  bit      preoffer_armed = 1'b0;
  bit      preoffered = 1'b0;
  int      fft_queue_max = 0;

  // PORT STATE
  bit      port_alive = 1'b0;
  bit      in_symbol = 1'b0;
  int      next_tile = 0;
  int      symbol_tone = 0;
  int      tile_count [TILES];
  longint  tile_last [TILES];
  longint  last_admission = -1000;
  bit      load_pending = 1'b0;
  longint  load_presented = 0;
  bit      load_open = 1'b0;
  bit      load_first_waiting = 1'b0;
  longint  load_first_presented = 0;
  bit      load_b_started = 1'b0;
  bit      load_b_done = 1'b0;
  longint  load_b_first_cycle = 0;
  longint  load_b_last_cycle = 0;

  // ACCEPTED TONES, OLDEST FIRST
  longint  record_cycle [RECORD_DEPTH];
  int      record_tile [RECORD_DEPTH];
  int      record_tone [RECORD_DEPTH];
  int      record_event [RECORD_DEPTH];
  int      record_head = 0;
  int      record_tail = 0;

  // OUTPUT STATE
  int      word_index = 0;
  bit      held_valid = 1'b0;
  logic [143:0] held_data = '0;
  logic    held_first = 1'b0;
  longint  last_ready_low = -1;
  longint  last_llr_transfer = -1;
  int      latency_max = 0;
  int      latency_tones = 0;
  int      latency_fixed = -1;
  int      hold_state = 0;
  int      sink_left = 0;
  bit      sink_level = 1'b1;

  // RATE OF THE FIRST SYMBOL
  int      rate_state = 0;
  int      rate_words = 0;
  realtime rate_first_time = 0.0;
  realtime rate_last_time = 0.0;
  realtime symbol_start_time = 0.0;
  bit      symbol_started = 1'b0;

  // FAILURE
  task fail(input string message);
    if (!failed) begin
      $display("cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
      $display("BENCH FAIL");
    end
    failed = 1'b1;
    phase = PHASE_DONE;
    $finish;
  endtask

  // SETUP
  task read_case();
    string stim_path;
    string word_path;
    int    file;
    int    last_segment;
    int    tone_words [SEGMENTS];
    bit    symbol;
    int    seg;

    stim_path = {case_dir, "/", case_name, ".stim.hex"};
    word_path = {case_dir, "/", case_name, ".expect.hex"};
    file = $fopen(stim_path, "r");
    if (file == 0) begin
      fail({"cannot open ", stim_path});
      return;
    end
    $fclose(file);
    file = $fopen(word_path, "r");
    if (file == 0) begin
      fail({"cannot open ", word_path});
      return;
    end
    $fclose(file);

    for (int i = 0; i < STIM_DEPTH; i++)
      stim[i] = '0;
    for (int i = 0; i < WORD_DEPTH; i++)
      words[i] = {SEGMENT_END, 148'd0};
    $readmemh(stim_path, stim);
    $readmemh(word_path, words);

    // events up to the end marker
    stim_count = -1;
    for (int i = 0; i < STIM_DEPTH; i++) begin
      if (kind_of(i) == KIND_END) begin
        stim_count = i;
        break;
      end
      if (kind_of(i) > KIND_RESET) begin
        fail($sformatf("%s: event %0d has unknown kind %0d", stim_path, i, kind_of(i)));
        return;
      end
      if (kind_of(i) == KIND_RESET)
        reset_points++;
    end
    if (stim_count <= 0) begin
      fail($sformatf("%s: no events or no end marker", stim_path));
      return;
    end

    // expected words by segment
    for (int s = 0; s < SEGMENTS; s++) begin
      segment_first[s] = 0;
      segment_words[s] = 0;
      tone_words[s] = 0;
    end
    word_count = -1;
    last_segment = 0;
    for (int i = 0; i < WORD_DEPTH; i++) begin
      seg = int'(words[i][151:148]);
      if (seg == int'(SEGMENT_END)) begin
        word_count = i;
        break;
      end
      if (seg < last_segment || seg > reset_points) begin
        fail($sformatf("%s: word %0d has segment %0d out of order", word_path, i, seg));
        return;
      end
      if (segment_words[seg] == 0)
        segment_first[seg] = i;
      segment_words[seg]++;
      last_segment = seg;
    end
    if (word_count < 0) begin
      fail($sformatf("%s: no end marker", word_path));
      return;
    end

    // tones that give a word, by the discard rule after each reset
    symbol = 1'b0;
    seg = 0;
    for (int i = 0; i < stim_count; i++) begin
      if (kind_of(i) == KIND_RESET) begin
        seg++;
        symbol = 1'b0;
      end else if (is_tone(i)) begin
        if (stim[i][128])
          symbol = 1'b1;
        if (symbol)
          tone_words[seg]++;
      end
    end
    for (int s = 0; s <= reset_points; s++)
      if (tone_words[s] != segment_words[s]) begin
        fail($sformatf("segment %0d: %0d tones give a word but %s holds %0d words", s, tone_words[s],
                       word_path, segment_words[s]));
        return;
      end

    // consecutive tones after each event, for the source queue
    tones_after[stim_count] = 0;
    for (int i = stim_count - 1; i >= 0; i--)
      tones_after[i] = is_tone(i + 1) && i + 1 < stim_count ? tones_after[i + 1] + 1 : 0;

    $display("case %s: %0d events, %0d words, %0d reset points", case_name, stim_count, word_count, reset_points);
  endtask

  // second factor load, its last word and the first tone after it
  task find_load_b();
    bit seen_tone;
    seen_tone = 1'b0;
    for (int i = 0; i < stim_count; i++) begin
      if (is_tone(i) && load_b_index < 0) begin
        seen_tone = 1'b1;
        words_before_b++;
      end
      if (seen_tone && load_b_index < 0 && kind_of(i) == KIND_FAC && stim[i][128])
        load_b_index = i;
      if (load_b_index >= 0 && load_b_last_index < 0 && kind_of(i) == KIND_FAC && stim[i][129])
        load_b_last_index = i;
      if (load_b_last_index >= 0 && tone_b_index < 0 && kind_of(i) == KIND_OBS) begin
        tone_b_index = i;
        break;
      end
    end
    if (reset_points != 0 || load_b_index < 0 || load_b_last_index < 0 || tone_b_index < 0) begin
      fail("case has no second factor load followed by a tone");
      return;
    end
    for (int i = load_b_index; i <= load_b_last_index; i++)
      if (kind_of(i) != KIND_FAC) begin
        fail($sformatf("event %0d inside the second factor load is not a factor word", i));
        return;
      end
    if (preoffer && (!is_tone(tone_b_index) || tone_b_index != load_b_last_index + 1)) begin
      fail("the event after the second factor load is not a tone");
      return;
    end
    hold_drop_at = words_before_b > MERGE_ENTRIES ? words_before_b - MERGE_ENTRIES : 0;
  endtask

  task configure_run();
    case (test_name)
      "workload": begin
        pace = PACE_FFT;
        measure_rate = 1'b1;
        check_fft_queue = 1'b1;
      end
      "stalls": begin
        pace = PACE_RANDOM;
        sink = SINK_RANDOM;
        idle_junk = 1'b1;
        factor_gaps = 1'b1;
        drain_limit = 3000;
      end
      "config": begin
        pace = PACE_BACK_TO_BACK;
      end
      "reload": begin
        pace = PACE_FFT;
        sink = SINK_HOLD;
        reload = 1'b1;
      end
      "short": begin
        pace = PACE_FFT;
      end
      "extreme": begin
        pace = PACE_FFT;
        check_fft_queue = 1'b1;
      end
      "isolated": begin
        pace = PACE_ISOLATED;
      end
      "reset": begin
        pace = PACE_RANDOM;
        sink = SINK_LIGHT;
        garbage_start = 1'b1;
        idle_junk = 1'b1;
        reset_offset_max = 30;
      end
      "reset_load": begin
        pace = PACE_FFT;
        check_fft_queue = 1'b1;
        reset_offset_max = 3;
      end
      "preoffer": begin
        pace = PACE_FFT;
        sink = SINK_HOLD;
        preoffer = 1'b1;
      end
      "preoffer_open": begin
        pace = PACE_FFT;
        preoffer = 1'b1;
      end
      default: begin
        fail({"unknown test ", test_name});
        return;
      end
    endcase
    if (reload || preoffer)
      find_load_b();
    if (sink == SINK_HOLD && hold_drop_at == 0)
      hold_state = 1;

    // watchdog from the events and the pacing
    cycle_limit = 20000 + drain_limit;
    for (int i = 0; i < stim_count; i++)
      case (kind_of(i))
        KIND_FAC:   cycle_limit += 8;
        KIND_RESET: cycle_limit += 200;
        default:    cycle_limit += pace == PACE_ISOLATED ? 240 : sink == SINK_RANDOM ? 160 : 24;
      endcase
  endtask

  initial begin
    int period_ps;
    void'($value$plusargs("test=%s", test_name));
    if (!$value$plusargs("case=%s", case_name))
      case_name = test_name;
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    trace = $test$plusargs("trace");
    random_state = 32'h9e3779b9 ^ (seed * 32'h85ebca6b);
    if (random_state == 0)
      random_state = 32'h1;
    for (int k = 0; k < TILES; k++) begin
      tile_count[k] = 0;
      tile_last[k] = -1000;
    end
    for (int i = 0; i < RECORD_DEPTH; i++) begin
      record_cycle[i] = 0;
      record_tile[i] = 0;
      record_tone[i] = 0;
      record_event[i] = 0;
    end

    period_ps = int'(period_ns * 1000.0);
    high_ns = real'(period_ps / 2) / 1000.0;
    low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    $display("test %s, case %s, seed %0d, period %0d ps", test_name, case_name, seed, period_ps);

    // A random start state can break the design's own assertions before any reset, so they are off until the
    // first ready output shows that the top, which leaves reset last, is out of reset.
    $assertoff;

    read_case();
    if (!failed)
      configure_run();

    // power-on reset, or random traffic from the simulator's start state
    if (garbage_start) begin
      rst_n = 1'b1;
      phase = PHASE_GARBAGE;
      garbage_cycles = random_range(150, 300);
    end else begin
      rst_n = 1'b0;
      quiet_until = 2;
    end
    llr_ready = 1'b1;
    setup_done = !failed;

    while (!failed) begin
      #(high_ns) clk = 1'b1;
      #(low_ns) clk = 1'b0;
    end
  end

  // TONE RECORDS
  function int records();
    return record_tail - record_head;
  endfunction

  task clear_records();
    record_head = 0;
    record_tail = 0;
  endtask

  // SEGMENT START AFTER A RESET
  task start_segment();
    if (segment >= 0)
      $display("cycle %0d: reset, %0d tones of segment %0d outstanding, %0d of its %0d words delivered", cycle,
               records(), segment, word_index, segment_words[segment]);
    segment++;
    if (segment > reset_points) begin
      fail($sformatf("reset number %0d, but the case has only %0d reset points", segment, reset_points));
      return;
    end
    word_index = 0;
    clear_records();
    for (int k = 0; k < TILES; k++) begin
      tile_count[k] = 0;
      tile_last[k] = -1000;
    end
    last_admission = -1000;
    in_symbol = 1'b0;
    next_tile = 0;
    symbol_tone = 0;
    load_pending = 1'b0;
    load_open = 1'b0;
    load_first_waiting = 1'b0;
    held_valid = 1'b0;
    port_alive = 1'b0;
  endtask

  // RESET WINDOW
  // A pulse asserts the synchronizer at once, so both ready outputs must be low from the second edge that sees
  // rst_n low. They can first rise at the twelfth edge after the first edge that samples rst_n high, and the bench
  // sees that edge's outputs at the edge after it.
  task check_reset_window();
    if (!rst_n) begin
      low_edges++;
      high_edges = 0;
      had_reset = 1'b1;
    end else begin
      if (low_edges > 0)
        release_cycle = cycle;
      low_edges = 0;
      high_edges++;
    end
    if (cycle <= quiet_until)
      return;
    if (!rst_n && low_edges >= 2 && (obs_ready || fac_ready))
      fail($sformatf("obs_ready %0d fac_ready %0d in edge %0d of rst_n low", obs_ready, fac_ready, low_edges));
    if (rst_n && had_reset && high_edges <= RELEASE_EDGES + 1 && (obs_ready || fac_ready))
      fail($sformatf("obs_ready %0d fac_ready %0d in edge %0d after rst_n rose", obs_ready, fac_ready, high_edges));
  endtask

  // OBSERVATION TRANSFER
  task accept_observation();
    int tile;
    last_progress = cycle;
    if (obs_cfg) begin
      if (obs_presented_alive && cycle - obs_presented > 2)
        fail($sformatf("configuration word (event %0d) taken %0d cycles after it was offered", obs_event,
                       cycle - obs_presented));
      return;
    end

    // admission rules
    if (load_pending && cycle >= load_presented + 2)
      fail($sformatf("tone (event %0d) taken while a factor load is pending", obs_event));
    if ((preoffer || reload) && obs_event == tone_b_index) begin
      $display("cycle %0d: first tone after load B taken, offered at %0d", cycle, obs_presented);
      if (!(load_b_done && load_b_last_cycle < cycle))
        fail("first tone after load B taken before load B's fac_last");
    end
    if (obs_first) begin
      in_symbol = 1'b1;
      next_tile = 0;
      symbol_tone = 0;
      if (!symbol_started) begin
        symbol_started = 1'b1;
        symbol_start_time = $realtime;
      end
    end
    if (!in_symbol)
      return;
    tile = next_tile;
    if (tile_count[tile] >= TILE_ENTRIES)
      fail($sformatf("tone %0d taken for tile %0d, which already has %0d words outstanding", symbol_tone, tile,
                     tile_count[tile]));
    if (cycle - tile_last[tile] < TILE_SPACING)
      fail($sformatf("tone %0d taken for tile %0d only %0d cycles after the previous one", symbol_tone, tile,
                     cycle - tile_last[tile]));
    if (records() >= RECORD_DEPTH) begin
      fail("more tones outstanding than the bench can record");
      return;
    end
    record_cycle[record_tail % RECORD_DEPTH] = cycle;
    record_tile[record_tail % RECORD_DEPTH] = tile;
    record_tone[record_tail % RECORD_DEPTH] = symbol_tone;
    record_event[record_tail % RECORD_DEPTH] = obs_event;
    record_tail++;
    if (trace)
      $display("cycle %0d: tone %0d (event %0d) taken for tile %0d", cycle, symbol_tone, obs_event, tile);
    tile_count[tile]++;
    tile_last[tile] = cycle;
    last_admission = cycle;
    next_tile = (tile + 1) % TILES;
    symbol_tone++;
  endtask

  // FACTOR TRANSFER
  task accept_factor();
    last_progress = cycle;
    if (fac_first && !load_open && cycle - last_admission < LOAD_AFTER_ADMIT)
      fail($sformatf("fac_first (event %0d) taken %0d cycles after the last admission", fac_event,
                     cycle - last_admission));
    if (fac_first)
      load_first_waiting = 1'b0;
    if (fac_first && fac_event == load_b_index) begin
      load_b_started = 1'b1;
      load_b_first_cycle = cycle;
      $display("cycle %0d: load B's fac_first taken, offered at %0d, %0d tones outstanding", cycle, fac_presented,
               records());
    end
    if (fac_first && !fac_last)
      load_open = 1'b1;
    if (fac_last && (load_open || fac_first)) begin
      load_open = 1'b0;
      load_pending = 1'b0;
      if (fac_event == load_b_last_index) begin
        load_b_done = 1'b1;
        load_b_last_cycle = cycle;
        $display("cycle %0d: load B's fac_last taken", cycle);
      end
    end
  endtask

  // LLR TRANSFER
  task accept_word();
    int          slot;
    int          latency;
    logic [151:0] expected;
    last_progress = cycle;
    if (records() == 0) begin
      fail($sformatf("LLR word %h (first %0d) with no tone outstanding, after %0d words of segment %0d",
                     llr_data, llr_first, word_index, segment));
      return;
    end
    slot = record_head % RECORD_DEPTH;
    if (word_index >= segment_words[segment]) begin
      fail($sformatf("LLR word beyond the %0d expected in segment %0d", segment_words[segment], segment));
      return;
    end
    expected = words[segment_first[segment] + word_index];
    latency = int'(cycle - record_cycle[slot]);
    if (trace)
      $display("cycle %0d: word %0d of segment %0d, tone %0d, latency %0d%s", cycle, word_index, segment,
               record_tone[slot], latency, last_ready_low < record_cycle[slot] ? "" : " (stalled)");
    if (llr_data !== expected[143:0] || llr_first !== expected[144]) begin
      $display("tone %0d of its symbol (word %0d of segment %0d, event %0d), taken at cycle %0d, latency %0d",
               record_tone[slot], word_index, segment, record_event[slot], record_cycle[slot], latency);
      $display("  expected first %0d data %h", expected[144], expected[143:0]);
      $display("  got      first %0d data %h", llr_first, llr_data);
      for (int k = 0; k < 24; k++)
        if (llr_data[6 * k +: 6] !== expected[6 * k +: 6])
          $display("  field %0d: expected %0d got %0d", k, $signed(expected[6 * k +: 6]), $signed(llr_data[6 * k +: 6]));
      fail("LLR word mismatch");
      return;
    end

    // latency of tones that met no stall
    if (last_ready_low < record_cycle[slot]) begin
      latency_tones++;
      if (latency > latency_max)
        latency_max = latency;
      if (latency > LATENCY_LIMIT) begin
        fail($sformatf("tone %0d (word %0d of segment %0d) latency %0d cycles", record_tone[slot], word_index,
                       segment, latency));
        return;
      end
    end

    // The latency is the same for every tone. Words queued behind a stall leave late, so only tones accepted
    // LATENCY_LIMIT cycles after llr_ready was last low are compared.
    if (last_ready_low < record_cycle[slot] - LATENCY_LIMIT) begin
      if (latency_fixed < 0)
        latency_fixed = latency;
      if (latency != latency_fixed) begin
        fail($sformatf("tone %0d (word %0d of segment %0d) latency %0d cycles, earlier tones %0d", record_tone[slot],
                       word_index, segment, latency, latency_fixed));
        return;
      end
    end
    tile_count[record_tile[slot]]--;
    record_head++;
    word_index++;

    // rate over the first symbol
    if (llr_first && rate_state == 0) begin
      rate_state = 1;
      rate_words = 1;
      rate_first_time = $realtime;
      rate_last_time = $realtime;
    end else if (llr_first && rate_state == 1) begin
      rate_state = 2;
    end else if (rate_state == 1) begin
      rate_words++;
      rate_last_time = $realtime;
    end
  endtask

  // PORT MONITOR
  task monitor_ports();
    bit obs_transfer;
    bit fac_transfer;
    bit llr_transfer;
    bit judged;

    obs_transfer = obs_valid && obs_ready;
    fac_transfer = fac_valid && fac_ready;
    llr_transfer = llr_valid && llr_ready;
    judged = segment >= 0 && cycle > quiet_until && phase != PHASE_GARBAGE;

    if (obs_transfer || fac_transfer || llr_transfer)
      last_progress = cycle;
    if (!judged)
      return;
    if (rst_n && obs_ready)
      port_alive = 1'b1;

    // output held while refused
    if (held_valid && rst_n && (!llr_valid || llr_data !== held_data || llr_first !== held_first))
      fail($sformatf("llr_valid %0d llr_first %0d llr_data %h changed from %h while llr_ready was low", llr_valid,
                     llr_first, llr_data, held_data));
    held_valid = rst_n && llr_valid && !llr_ready;
    held_data = llr_data;
    held_first = llr_first;

    // no word right after a transfer
    if (rst_n && llr_valid && last_llr_transfer == cycle - 1)
      fail("llr_valid high in the cycle after a transfer");
    if (llr_transfer)
      last_llr_transfer = cycle;

    // load accepted while the LLR port is held
    if (load_first_waiting && fac_busy && fac_valid && !fac_transfer &&
        cycle > (fac_presented > release_cycle + 64 ? fac_presented : release_cycle + 64) + LOAD_START_LIMIT)
      fail($sformatf("fac_first (event %0d) offered for %0d cycles and not taken", fac_event, cycle - fac_presented));
    if (load_open && !fac_ready && rst_n)
      fail("fac_ready low inside a factor load");

    if (obs_transfer)
      accept_observation();
    if (fac_transfer)
      accept_factor();
    if (llr_transfer)
      accept_word();
    if (!llr_ready)
      last_ready_low = cycle;
  endtask

  // LLR SINK
  task drive_sink();
    bit level;
    level = 1'b1;
    case (sink)
      SINK_RANDOM, SINK_LIGHT: begin
        if (sink_left == 0) begin
          if (sink == SINK_LIGHT) begin
            sink_level = random_chance(80);
            sink_left = sink_level ? random_range(5, 60) : random_range(1, 8);
          end else if (random_chance(50)) begin
            sink_level = 1'b1;
            sink_left = random_chance(20) ? random_range(60, 150) : random_range(1, 40);
          end else begin
            sink_level = 1'b0;
            case (random_range(0, 9))
              0, 1, 2, 3, 4: sink_left = random_range(1, 4);
              5, 6, 7:       sink_left = random_range(5, 30);
              default:       sink_left = random_range(60, 200);
            endcase
          end
        end
        sink_left--;
        level = sink_level;
      end
      SINK_HOLD: begin
        if (hold_state == 0 && segment == 0 && word_index >= hold_drop_at) begin
          hold_state = 1;
          $display("cycle %0d: llr_ready held low after %0d words", cycle, word_index);
        end
        if (hold_state == 1 && (reload && load_b_done && obs_busy && obs_event >= tone_b_index &&
                                cycle - obs_presented >= 16 ||
                                preoffer && load_b_started && cycle >= load_b_first_cycle + 8)) begin
          hold_state = 2;
          $display("cycle %0d: llr_ready released, %0d tones outstanding", cycle, records());
        end
        level = hold_state != 1;
      end
      default: level = 1'b1;
    endcase
    if (phase == PHASE_GARBAGE)
      level = random_chance(50);
    if (phase == PHASE_TAIL)
      level = 1'b1;
    llr_ready <= level;
  endtask

  // SOURCE PACING
  function longint observation_gap();
    case (pace)
      PACE_RANDOM:
        if (sink == SINK_LIGHT)
          return random_chance(70) ? 0 : random_range(1, 3);
        else
          case (random_range(0, 19))
            0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10: return 0;
            11, 12, 13, 14, 15:               return random_range(1, 4);
            16, 17, 18:                       return random_range(5, 20);
            default:                          return random_range(30, 80);
          endcase
      PACE_ISOLATED:
        return random_range(50, 200);
      default:
        return 0;
    endcase
  endfunction

  function bit observation_due(int index);
    if (cycle < obs_earliest)
      return 1'b0;
    if (pace != PACE_FFT || !is_tone(index))
      return 1'b1;
    if (index == 0 || !is_tone(index - 1)) begin
      fft_base = cycle;
      fft_index = 0;
    end
    return cycle >= fft_base + FFT_INTERVAL * fft_index;
  endfunction

  // SOURCE DRIVERS
  task present_observation(int index);
    if (pace == PACE_FFT && is_tone(index)) begin
      fft_head_time = fft_base + FFT_INTERVAL * fft_index;
      fft_index++;
    end
    obs_valid <= 1'b1;
    obs_data <= stim[index][47:0];
    obs_cfg <= stim[index][129];
    obs_first <= stim[index][128];
    obs_busy = 1'b1;
    obs_event = index;
    obs_presented = cycle;
    obs_presented_alive = port_alive && rst_n;
  endtask

  task present_factor(int index);
    fac_valid <= 1'b1;
    fac_data <= stim[index][127:0];
    fac_first <= stim[index][128];
    fac_last <= stim[index][129];
    fac_busy = 1'b1;
    fac_event = index;
    fac_presented = cycle;
    if (stim[index][128]) begin
      load_pending = 1'b1;
      load_presented = cycle;
      load_first_waiting = 1'b1;
    end
    if (preoffer && index == load_b_index) begin
      if (sink == SINK_HOLD && records() != MERGE_ENTRIES)
        fail($sformatf("preoffer: %0d words outstanding when load B was offered, not a full merge", records()));
      preoffer_armed = 1'b1;
    end
  endtask

  task idle_observation();
    obs_valid <= 1'b0;
    if (idle_junk) begin
      obs_data <= {next_random(), next_random()};
      obs_cfg <= random_chance(50);
      obs_first <= random_chance(50);
    end
  endtask

  task idle_factor();
    fac_valid <= 1'b0;
    if (idle_junk) begin
      fac_data <= {next_random(), next_random(), next_random(), next_random()};
      fac_first <= random_chance(50);
      fac_last <= random_chance(50);
    end
  endtask

  // the next event of the case, in file order
  task present_next();
    logic [3:0] kind;
    if (next_event >= stim_count) begin
      if (!obs_busy && !fac_busy && phase == PHASE_RUN) begin
        phase = PHASE_DRAIN;
        drain_start = cycle;
      end
      return;
    end
    kind = kind_of(next_event);
    case (kind)
      KIND_RESET:
        if (!obs_busy && !fac_busy && reset_step == 0) begin
          reset_step = 1;
          reset_countdown = random_range(0, reset_offset_max);
        end
      KIND_OBS:
        if (preoffered && next_event == tone_b_index) begin
          if (!fac_busy)
            next_event++;
        end else if (!obs_busy && !fac_busy && observation_due(next_event)) begin
          present_observation(next_event);
          next_event++;
        end
      default:
        if (!fac_busy && (!obs_busy || preoffered) && cycle >= fac_earliest) begin
          present_factor(next_event);
          next_event++;
        end
    endcase
  endtask

  // reset pulse of the minimum length, then the next event in the first cycle after it
  task step_reset();
    if (reset_step == 1) begin
      if (reset_countdown > 0) begin
        reset_countdown--;
        return;
      end
      rst_n <= 1'b0;
      obs_valid <= 1'b0;
      fac_valid <= 1'b0;
      reset_step = 2;
      if (phase == PHASE_GARBAGE) begin
        phase = PHASE_RUN;
        garbage_reset = 1'b1;
      end
      reset_countdown = RESET_CYCLES;
      return;
    end
    reset_countdown--;
    if (reset_countdown > 0)
      return;
    rst_n <= 1'b1;
    reset_step = 0;
    if (garbage_reset)
      garbage_reset = 1'b0;
    else
      next_event++;
    obs_earliest = cycle;
    fac_earliest = cycle;
    present_next();
  endtask

  task drive_sources();
    if (obs_valid && obs_ready) begin
      obs_busy = 1'b0;
      idle_observation();
      obs_earliest = cycle + observation_gap();

      // the source stood still behind the tone that was offered early
      if (preoffered && obs_event == tone_b_index) begin
        fft_base = cycle;
        fft_index = 1;
      end
    end else if (!obs_busy) begin
      idle_observation();
    end
    if (fac_valid && fac_ready) begin
      fac_busy = 1'b0;
      idle_factor();
      fac_earliest = factor_gaps && random_chance(12) ? cycle + random_range(1, 3) : cycle;
    end else if (!fac_busy) begin
      idle_factor();
    end

    // random traffic before the first reset
    if (phase == PHASE_GARBAGE) begin
      obs_valid <= random_chance(50);
      obs_data <= {next_random(), next_random()};
      obs_cfg <= random_chance(20);
      obs_first <= random_chance(10);
      fac_valid <= random_chance(40);
      fac_data <= {next_random(), next_random(), next_random(), next_random()};
      fac_first <= random_chance(10);
      fac_last <= random_chance(10);
      if (garbage_cycles > 0)
        garbage_cycles--;
      else if (reset_step == 0) begin
        reset_step = 1;
        reset_countdown = 0;
      end
      if (reset_step != 0)
        step_reset();
      return;
    end

    // end of the power-on reset
    if (!rst_n && reset_step == 0) begin
      if (cycle >= 4) begin
        rst_n <= 1'b1;
        obs_earliest = cycle;
        fac_earliest = cycle;
        present_next();
      end
      return;
    end

    if (reset_step != 0) begin
      step_reset();
      return;
    end

    // tone offered while load B's fac_first is pending
    if (preoffer_armed && !obs_busy) begin
      preoffer_armed = 1'b0;
      preoffered = 1'b1;
      present_observation(tone_b_index);
    end

    if (phase == PHASE_RUN)
      present_next();
  endtask

  // SOURCE QUEUE
  // The FFT cannot be held, so a queue of more than FFT_DEPTH tones means that tones are taken too slowly. Where
  // obs_ready may drop at symbol boundaries, back-to-back short symbols at the full rate grow the queue by design,
  // so it is only reported there.
  task check_source_queue();
    longint waiting;
    if (!obs_busy || pace != PACE_FFT || !is_tone(obs_event) || preoffered && obs_event == tone_b_index)
      return;
    waiting = (cycle - fft_head_time) / FFT_INTERVAL;
    if (waiting > tones_after[obs_event])
      waiting = tones_after[obs_event];
    if (waiting + 1 > fft_queue_max)
      fft_queue_max = int'(waiting + 1);
    if (check_fft_queue && waiting + 1 > FFT_DEPTH)
      fail($sformatf("source queue overflow: tone event %0d offered since cycle %0d, %0d tones waiting", obs_event,
                     obs_presented, waiting + 1));
  endtask

  // END OF RUN
  task finish_run();
    real rate;
    if (segment != reset_points) begin
      fail($sformatf("run ended in segment %0d of %0d", segment, reset_points));
      return;
    end
    if (latency_tones == 0) begin
      fail("no tone met a free LLR port, so no latency was measured");
      return;
    end
    $display("%0d words checked in the last segment, %0d tones timed", word_index, latency_tones);
    if (pace == PACE_FFT)
      $display("source queue held up to %0d tones", fft_queue_max);
    $display("FIGURE latency_cycles %0d", latency_max);
    if (measure_rate) begin
      if (rate_words < 2 || rate_last_time <= rate_first_time) begin
        fail("no symbol to measure the tone rate on");
        return;
      end
      rate = real'(rate_words - 1) * 1000.0 / (rate_last_time - rate_first_time);
      $display("FIGURE tone_rate_mtps %0.2f", rate);
      $display("FIGURE symbol_start_ns %0.3f", symbol_start_time);
      $display("FIGURE symbol_end_ns %0.3f", rate_last_time);
    end
    $display("BENCH PASS");
    phase = PHASE_DONE;
    $finish;
  endtask

  // MAIN LOOP
  always @(posedge clk) begin
    if (setup_done && phase != PHASE_DONE) begin
      cycle++;
      if (phase != PHASE_GARBAGE)
        check_reset_window();
      if (!assertions_on && had_reset && rst_n && (obs_ready || fac_ready)) begin
        $asserton;
        assertions_on = 1'b1;
      end

      // segment boundary at the first edge of each reset pulse
      if (!rst_n && low_edges == 1 && phase != PHASE_GARBAGE) begin
        monitor_ports();
        if (!failed)
          start_segment();
      end else begin
        monitor_ports();
      end
      if (!failed)
        check_source_queue();

      // end of the run
      if (!failed && phase == PHASE_DRAIN) begin
        if (word_index == segment_words[segment] && records() == 0) begin
          phase = PHASE_TAIL;
          tail_start = cycle;
        end else if (cycle - drain_start > drain_limit) begin
          fail($sformatf("%0d of %0d words of segment %0d delivered, %0d tones outstanding, %0d cycles after the last event",
                         word_index, segment_words[segment], segment, records(), cycle - drain_start));
        end
      end
      if (!failed && phase == PHASE_TAIL && cycle - tail_start >= TAIL_CYCLES)
        finish_run();

      // watchdog
      if (!failed && phase != PHASE_DONE) begin
        if (cycle >= cycle_limit)
          fail($sformatf("watchdog: %0d cycles, event %0d of %0d", cycle, next_event, stim_count));
        else if (cycle - last_progress > PROGRESS_LIMIT && phase != PHASE_TAIL)
          fail($sformatf("watchdog: no transfer for %0d cycles, event %0d of %0d, obs event %0d offered %0d, fac event %0d offered %0d, %0d tones outstanding",
                         cycle - last_progress, next_event, stim_count, obs_busy ? obs_event : -1, obs_busy,
                         fac_busy ? fac_event : -1, fac_busy, records()));
      end

      if (!failed && phase != PHASE_DONE) begin
        drive_sink();
        drive_sources();
      end
    end
  end

endmodule
