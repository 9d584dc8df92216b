// Haldena-TRE top-level testbench

`timescale 1ns/1ps

module tre_tb;

  import tre_model_pkg::*;

  localparam realtime FAB_PERIOD = 2.5;
  localparam realtime NEVER = 1.0e12;
  localparam int ERROR_LIMIT = 20;
  localparam int BUFFER_HEADERS = 13;
  localparam int CLEAR_CYCLES = 256;
  localparam int COMMAND_CYCLES = 64;
  localparam int CASES_MAX = 16;
  localparam int FEED_DEPTH = 8;

  // core state seen by fabric
  localparam int VIEW_STOPPED = 0;
  localparam int VIEW_RUNNING = 1;
  localparam int VIEW_UNSURE = 2;

  // egr_ready patterns
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;

  // header to send
  typedef struct {
    bit given;
    window_t window;
    logic [31:0] key;
    int version;
    int inner_length;
    int check;
    bit mixed;
    int mixed_slice;
    bit meta_given;
    logic [31:0] meta;
    logic [1:0] lasts;
    int gap;
    int split;
    bit fixed;
    window_t fixed_window;
    logic [31:0] fixed_status;
  } stimulus_t;

  // header inside the engine
  typedef struct {
    stimulus_t stimulus;
    realtime taken_time;
    longint taken_cycle;
    int serial;
  } flight_t;

  // versions a header may see
  typedef struct {
    session_t session;
    realtime deadline;
  } key_version_t;

  typedef struct {
    template_t value;
    bit known;
    realtime deadline;
  } template_version_t;

  typedef struct {
    logic [127:0] address6;
    logic [31:0] address4;
    bit known;
    realtime deadline;
  } source_version_t;

  // AHB transfer and phase
  typedef struct {
    int id;
    logic write;
    logic [11:0] address;
    logic [31:0] data;
    logic [1:0] trans;
    logic [2:0] size;
    bit poll;
    bit other;
    int waits;
  } request_t;

  typedef struct {
    request_t request;
    int edges;
    int view;
    int cycles;
  } phase_t;

  // push settled later
  typedef struct {
    logic [95:0] command;
    realtime pushed;
  } deferred_t;

  // clocks and resets
  real core_period = 1.0;
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;

  // The slices' assertions are guarded by a reset flop of their own, three
  // plain flops from the pin, which powers up at random in gate-level runs.
  // Hold them off until the power-up reset has reached that flop.
  initial begin
    $assertoff;
    repeat (4) @(posedge core_clk);
    $asserton;
  end

  // ingress and egress
  logic ing_valid = 1'b0;
  logic ing_ready;
  logic [255:0] ing_data = '0;
  logic [31:0] ing_meta = '0;
  logic ing_last = 1'b0;
  logic egr_valid;
  logic egr_ready = 1'b1;
  logic [255:0] egr_data;
  logic [31:0] egr_meta;
  logic egr_last;

  // AHB-Lite
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;

  // scan, held off
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [30:0] scan_in = '0;
  logic [30:0] scan_out;

  // bus ready of the data phase
  logic other_phase = 1'b0;
  logic other_ready = 1'b1;
  assign ahb_hready = other_phase ? other_ready : ahb_hreadyout;

  tre_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .ing_valid(ing_valid),
    .ing_ready(ing_ready),
    .ing_data(ing_data),
    .ing_meta(ing_meta),
    .ing_last(ing_last),
    .egr_valid(egr_valid),
    .egr_ready(egr_ready),
    .egr_data(egr_data),
    .egr_meta(egr_meta),
    .egr_last(egr_last),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state
  string test_name = "workload";
  int error_count = 0;
  realtime watchdog_limit = 60000.0;
  logic [31:0] random_state = 32'h2545_F491;
  logic [31:0] header_state = 32'h6C07_8965;
  logic [31:0] junk_state = 32'h9E37_79B9;
  longint core_cycle = 0;
  bit core_checks_on = 1'b0;
  bit fab_checks_on = 1'b0;

  // core reset tracking
  int core_reset_edges = 0;
  bit core_was_reset = 1'b1;
  longint core_release_cycle = 0;
  bit ready_watch = 1'b0;
  realtime ready_rise_time = 0.0;
  realtime core_release_time = 0.0;
  bit ready_low_watch = 1'b0;
  int ready_low_cycles = 0;

  // ingress driver
  stimulus_t ingress_queue [$];
  stimulus_t ingress_current;
  bit ingress_busy = 1'b0;
  int ingress_beat = 0;
  int ingress_wait = 0;
  bit ingress_abort = 1'b0;
  int ingress_serial = 0;
  longint second_beat_cycle = -1;
  flight_t flight [$];
  logic [31:0] accepted_count [SLICES] = '{default: 32'd0};

  // egress monitor
  int ready_mode = READY_HIGH;
  int ready_percent = 50;
  int egress_beat = 0;
  int egress_skip = 0;
  bit offer_held = 1'b0;
  logic [255:0] held_data = '0;
  logic [31:0] held_meta = '0;
  logic held_last = 1'b0;
  longint offer_cycle = 0;
  longint first_offer_cycle = 0;
  logic [255:0] first_beat_data = '0;
  logic [31:0] first_beat_meta = '0;
  int headers_out = 0;
  int headers_pending = 0;
  int headers_older = 0;
  longint last_latency = 0;
  bit record_egress = 1'b0;
  longint egress_cycles [$];
  longint egress_taken_cycle = -1;

  // scoreboard history
  key_version_t key_history [logic [31:0]][$];
  int key_seen [logic [31:0]];
  template_version_t template_history [SLICES][TEMPLATES][$];
  int template_seen [SLICES][TEMPLATES];
  source_version_t source_history [SLICES][$];
  int source_seen [SLICES];
  realtime slice_tail [SLICES];
  bit slice_failed [SLICES];
  logic [31:0] slice_fail_word [SLICES];
  logic [31:0] slice_fail_key [SLICES];
  outcome_t outcomes [$];
  deferred_t deferred [$];
  bit defer_pushes = 1'b0;
  bit key_used [logic [31:0]];
  logic [31:0] hash_masks [WAYS][8];

  // AHB master
  request_t ahb_queue [$];
  bit address_busy = 1'b0;
  phase_t address_phase;
  bit data_busy = 1'b0;
  phase_t data_phase;
  bit error_first = 1'b0;
  bit launched_last = 1'b0;
  int fab_edges = 0;
  int fab_skip = 0;
  int ahb_next_id = 1;
  logic [31:0] ahb_data [int];
  bit ahb_error [int];
  int ahb_edges [int];
  realtime ahb_time [int];
  int core_view = VIEW_STOPPED;
  int view_settle = 0;
  bit record0 = 1'b0;
  bit record1 = 1'b0;
  logic [31:0] record_word0 = '0;
  logic [31:0] record_word1 = '0;
  int pushes = 0;
  longint push_cycle = 0;
  int other_count = 0;
  int other_percent = 0;
  int other_transfers = 0;
  int write_waits = 0;
  bit status_full_seen = 1'b0;

  // run contents
  logic [31:0] slice_keys [SLICES][$];
  int templates4 [$];
  int templates6 [$];
  bit feeding = 1'b0;
  int done_requests = 0;
  int done_served = 0;
  bit run_started = 1'b0;
  bit run_done = 1'b0;
  int streams_running = 0;
  int feed_slice = -1;
  logic [511:0] case_words [0:3*CASES_MAX-1];

  // broadcasts across a core reset
  localparam int BUSY_SLICE = 2;
  localparam int SWEPT_TEMPLATE = 3;
  logic [31:0] shared_keys [$];
  logic [31:0] probe_keys [SLICES];
  template_t template_held [SLICES];

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  always begin
    #(FAB_PERIOD / 2.0);
    fab_clk = ~fab_clk;
  end

  // Messages

  function automatic void note(string text);
    $display("%0.1f ns %s: %s", $realtime, test_name, text);
  endfunction

  function automatic void fail(string text);
    error_count++;
    $display("ERROR at %0.1f ns: %s", $realtime, text);
    if (error_count >= ERROR_LIMIT) begin
      $display("%0d errors, run stopped", error_count);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // Random numbers

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  // Header contents and cycle-level junk come from their own generators, so that neither follows the design's timing.
  function automatic logic [31:0] header_random32();
    header_state = header_state ^ (header_state << 13);
    header_state = header_state ^ (header_state >> 17);
    header_state = header_state ^ (header_state << 5);
    return header_state;
  endfunction

  function automatic int header_below(int limit);
    return int'(header_random32() % 32'(limit));
  endfunction

  function automatic logic [31:0] junk32();
    junk_state = junk_state ^ (junk_state << 13);
    junk_state = junk_state ^ (junk_state >> 17);
    junk_state = junk_state ^ (junk_state << 5);
    return junk_state;
  endfunction

  function automatic logic [255:0] junk256();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[32 * i +: 32] = junk32();
    end
    return value;
  endfunction

  // Scan held low

  // Every run is a functional run, and the top's constraints time the scan ports in shift mode only.
  bit scan_failed = 1'b0;

  task automatic check_scan_held();
    if ((scan_en !== 1'b0 || scan_mode !== 1'b0) && !scan_failed) begin
      scan_failed = 1'b1;
      fail($sformatf("scan_en %b and scan_mode %b in a functional run", scan_en, scan_mode));
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  always @(scan_en or scan_mode) begin
    check_scan_held();
  end

  always @(posedge core_clk) begin
    check_scan_held();
  end

  always @(posedge fab_clk) begin
    check_scan_held();
  end

  // Core domain

  always @(posedge core_clk) begin
    core_cycle++;

    // track the core reset
    if (!core_rst_n) begin
      core_reset_edges++;
      core_was_reset = 1'b1;
    end else begin
      core_reset_edges = 0;
      if (core_was_reset) begin
        core_release_cycle = core_cycle;
        core_was_reset = 1'b0;
      end
    end

    if (core_checks_on) begin
      check_reset_outputs();
      egress_step();
    end
    ingress_step();

    // drive egr_ready
    case (ready_mode)
      READY_HIGH: egr_ready <= 1'b1;
      READY_LOW: egr_ready <= 1'b0;
      default: egr_ready <= int'(junk32() % 100) < ready_percent;
    endcase
  end

  // reset outputs and clear
  task automatic check_reset_outputs();

    // Check the ports from the first edge after the pin falls, since the reset is asserted at any phase.
    if (!core_rst_n) begin
      if (ing_ready !== 1'b0) begin
        fail($sformatf("ing_ready high at edge %0d of the core reset", core_reset_edges));
      end
      if (egr_valid !== 1'b0) begin
        fail($sformatf("egr_valid high at edge %0d of the core reset", core_reset_edges));
      end
      if (egr_valid !== 1'b1 && (egr_data !== '0 || egr_meta !== '0 || egr_last !== 1'b0)) begin
        fail($sformatf("egress not zero at edge %0d of the core reset: last %b meta %h", core_reset_edges, egr_last,
                       egr_meta));
      end
    end
    if (core_rst_n && ready_watch && ing_ready === 1'b1) begin
      ready_watch = 1'b0;
      ready_rise_time = $realtime;
      note($sformatf("ing_ready rose %0d cycles after the core reset release", core_cycle - core_release_cycle));
      if (ing_valid === 1'b1) begin
        note("first beat taken in the first cycle of ing_ready");
      end
      if (core_cycle - core_release_cycle < CLEAR_CYCLES) begin
        fail($sformatf("ing_ready rose %0d cycles after the release, before the %0d-cycle table clear",
                       core_cycle - core_release_cycle, CLEAR_CYCLES));
      end
    end
    if (ready_low_watch && ing_ready !== 1'b1) begin
      ready_low_cycles++;
    end
  endtask

  // ingress handshake and next beat
  task automatic ingress_step();

    // Drop a header whose first beat went in, since the reset lost it, but keep a first beat that was not taken
    // on offer through the reset and the clear, as a real source does.
    if (ingress_abort && ingress_beat == 1) begin
      ingress_busy = 1'b0;
      ingress_beat = 0;
    end

    // take a beat
    else if (ing_valid === 1'b1 && ing_ready === 1'b1) begin
      if (ingress_beat == 0) begin
        flight_t entry;
        entry.stimulus = ingress_current;
        entry.taken_time = $realtime;
        entry.taken_cycle = core_cycle;
        entry.serial = ingress_serial;
        ingress_serial++;
        flight.push_back(entry);
        accepted_count[slice_of(parse_window(ingress_current.window, 1'b1).teid)]++;
        ingress_beat = 1;
        ingress_wait = ingress_current.split;
      end else begin
        ingress_beat = 0;
        ingress_busy = 1'b0;
        second_beat_cycle = core_cycle;
      end
    end
    ingress_abort = 1'b0;

    // start the next header
    if (!ingress_busy && ingress_queue.size() > 0) begin
      ingress_current = build_stimulus(ingress_queue.pop_front());
      ingress_busy = 1'b1;
      ingress_wait = ingress_current.gap;
    end

    // offer beat or junk
    if (ingress_busy && ingress_wait == 0) begin
      ing_valid <= 1'b1;
      ing_data <= (ingress_beat == 0) ? ingress_current.window[511:256] : ingress_current.window[255:0];
      ing_meta <= (ingress_beat == 0) ? ingress_current.meta : junk32();
      ing_last <= (ingress_beat == 0) ? ingress_current.lasts[1] : ingress_current.lasts[0];
    end else begin
      if (ingress_busy) begin
        ingress_wait--;
      end
      ing_valid <= 1'b0;
      ing_data <= junk256();
      ing_meta <= junk32();
      ing_last <= junk32() > 32'h8000_0000;
    end
  endtask

  // egress beats
  task automatic egress_step();
    logic [255:0] data;
    logic [31:0] meta;
    logic last;
    data = egr_data;
    meta = egr_meta;
    last = egr_last;

    // skip the reset edge
    if (egress_skip > 0) begin
      egress_skip--;
      offer_held = 1'b0;
      egress_beat = 0;
      return;
    end

    // zero without a beat
    if (egr_valid !== 1'b1) begin
      if (egr_valid !== 1'b0 || data !== '0 || meta !== '0 || last !== 1'b0) begin
        fail($sformatf("egress not zero while egr_valid is low: valid %b last %b meta %h", egr_valid, last, meta));
      end
      if (offer_held) begin
        fail("egress beat withdrawn before it was taken");
      end
      offer_held = 1'b0;
      return;
    end

    // offered beat holds still
    if (offer_held && (data !== held_data || meta !== held_meta || last !== held_last)) begin
      fail("egress beat changed before it was taken");
    end
    if (!offer_held) begin
      offer_cycle = core_cycle;
    end
    if (egr_ready !== 1'b1) begin
      offer_held = 1'b1;
      held_data = data;
      held_meta = meta;
      held_last = last;
      return;
    end
    offer_held = 1'b0;
    egress_taken_cycle = core_cycle;

    // first beat
    if (egress_beat == 0) begin
      if (last !== 1'b0) begin
        fail("egr_last high on a first beat");
      end
      first_beat_data = data;
      first_beat_meta = meta;
      first_offer_cycle = offer_cycle;
      egress_beat = 1;
      return;
    end

    // second beat
    if (last !== 1'b1) begin
      fail("egr_last low on a second beat");
    end
    egress_beat = 0;
    score_header({first_beat_data, data}, first_beat_meta, meta, first_offer_cycle);
  endtask

  // Scoreboard

  function automatic string describe_difference(relay_t expected, window_t window, logic [31:0] status);
    string text;
    bytes_t seen;
    bytes_t model;
    int shown;
    seen = window_bytes(window);
    model = window_bytes(expected.window);
    text = $sformatf("status %h, model %h", status, expected.status);
    shown = 0;
    for (int i = 0; i < 64; i++) begin
      if (seen[i] !== model[i] && shown < 10) begin
        text = {text, $sformatf("; byte %0d %h, model %h", i, seen[i], model[i])};
        shown++;
      end
    end
    return text;
  endfunction

  // lowest version still allowed
  function automatic int lowest_version(int seen, realtime taken, realtime deadlines [$]);
    int lowest;
    lowest = seen;
    for (int i = seen + 1; i < deadlines.size(); i++) begin
      if (deadlines[i] <= taken) begin
        lowest = i;
      end
    end
    return lowest;
  endfunction

  function automatic void score_header(window_t window, logic [31:0] meta, logic [31:0] status, longint offered);
    flight_t entry;
    parse_t parse;
    relay_t expected;
    session_t session;
    realtime deadlines [$];
    logic [31:0] teid;
    int slice;
    int key_low;
    int key_high;
    int template_low;
    int template_high;
    int source_low;
    int source_high;
    int chosen_key;
    int chosen_template;
    int chosen_source;
    bit history;
    bit found;
    bit hit;

    headers_out++;
    if (flight.size() == 0) begin
      fail("a header left that was never taken at ingress");
      return;
    end
    entry = flight.pop_front();
    last_latency = offered - entry.taken_cycle;
    if (record_egress) begin
      egress_cycles.push_back(offered);
    end

    // metadata of the first beat
    if (meta !== entry.stimulus.meta) begin
      fail($sformatf("header %0d: first beat egr_meta %h, ing_meta was %h", entry.serial, meta, entry.stimulus.meta));
    end

    // known case
    if (entry.stimulus.fixed &&
        (window !== entry.stimulus.fixed_window || status !== entry.stimulus.fixed_status)) begin
      expected.window = entry.stimulus.fixed_window;
      expected.status = entry.stimulus.fixed_status;
      fail($sformatf("header %0d, known case: %s", entry.serial, describe_difference(expected, window, status)));
    end

    parse = parse_window(entry.stimulus.window, entry.stimulus.lasts == 2'b01);
    teid = parse.teid;
    slice = slice_of(teid);
    header_count[slice]++;

    // not well formed
    if (parse.failed != '0) begin
      miss_count[slice]++;
      expected = relay_miss(entry.stimulus.window, parse);
      if (window !== expected.window || status !== expected.status) begin
        fail($sformatf("header %0d (TEID %h, slice %0d, malformed %b): %s", entry.serial, teid, slice, parse.failed,
                       describe_difference(expected, window, status)));
      end
      return;
    end

    // allowed session versions
    history = key_history.exists(teid);
    key_low = 0;
    key_high = 0;
    if (history) begin
      deadlines.delete();
      foreach (key_history[teid][i]) begin
        deadlines.push_back(key_history[teid][i].deadline);
      end
      key_low = lowest_version(key_seen[teid], entry.taken_time, deadlines);
      key_high = key_history[teid].size() - 1;
    end

    found = 1'b0;
    hit = 1'b0;
    template_low = 0;
    template_high = 0;
    source_low = 0;
    source_high = 0;
    chosen_key = key_low;
    chosen_template = 0;
    chosen_source = 0;
    for (int k = key_low; k <= key_high && !found; k++) begin

      // Read the history only when the key has one, since a read of a missing key adds it empty.
      if (history) begin
        session = key_history[teid][k].session;
      end else begin
        session = session_of(teid);
      end

      // miss
      if (!session.valid) begin
        expected = relay_miss(entry.stimulus.window, parse);
        if (window === expected.window && status === expected.status) begin
          found = 1'b1;
          chosen_key = k;
        end
        continue;
      end

      // hit: template and source versions
      if (template_history[slice][session.template_index].size() == 0 || source_history[slice].size() == 0) begin
        fail($sformatf("bench: header %0d hits a session whose template %0d or source was never written", entry.serial,
                       session.template_index));
        return;
      end
      deadlines.delete();
      foreach (template_history[slice][session.template_index][i]) begin
        deadlines.push_back(template_history[slice][session.template_index][i].deadline);
      end
      template_low = lowest_version(template_seen[slice][session.template_index], entry.taken_time, deadlines);
      template_high = template_history[slice][session.template_index].size() - 1;
      deadlines.delete();
      foreach (source_history[slice][i]) begin
        deadlines.push_back(source_history[slice][i].deadline);
      end
      source_low = lowest_version(source_seen[slice], entry.taken_time, deadlines);
      source_high = source_history[slice].size() - 1;

      for (int t = template_low; t <= template_high && !found; t++) begin
        for (int s = source_low; s <= source_high && !found; s++) begin
          template_version_t template_version;
          source_version_t source_version;
          template_version = template_history[slice][session.template_index][t];
          source_version = source_history[slice][s];
          if (!template_version.known || !source_version.known) begin
            fail("bench: a template or source address was committed from a partly written staging register");
          end
          expected = relay_hit(entry.stimulus.window, parse, session, life_sequence[session.life],
                               template_version.value, source_version.address6, source_version.address4);
          if (window === expected.window && status === expected.status) begin
            found = 1'b1;
            hit = 1'b1;
            chosen_key = k;
            chosen_template = t;
            chosen_source = s;
          end
        end
      end
    end

    if (!found) begin
      fail($sformatf("header %0d (TEID %h, slice %0d, taken at cycle %0d, %0d session versions): %s", entry.serial,
                     teid, slice, entry.taken_cycle, key_high - key_low + 1,
                     describe_difference(expected, window, status)));
      return;
    end

    // advance what the header saw
    if (history) begin
      key_seen[teid] = chosen_key;
    end
    if (key_high > key_low || (hit && (template_high > template_low || source_high > source_low))) begin
      headers_pending++;
      if (chosen_key < key_high || (hit && (chosen_template < template_high || chosen_source < source_high))) begin
        headers_older++;
      end
    end
    if (hit) begin
      session = history ? key_history[teid][chosen_key].session : session_of(teid);
      template_seen[slice][session.template_index] = chosen_template;
      source_seen[slice] = chosen_source;
      life_sequence[session.life] = life_sequence[session.life] + 16'd1;
    end else begin
      miss_count[slice]++;
    end
  endfunction

  // Command bookkeeping

  function automatic realtime command_deadline(int slice, realtime pushed);
    realtime start;
    start = (slice_tail[slice] > pushed) ? slice_tail[slice] : pushed;
    slice_tail[slice] = start + COMMAND_CYCLES * core_period;
    return slice_tail[slice];
  endfunction

  function automatic void apply_command(logic [95:0] command, realtime pushed);
    outcome_t outcome;
    key_version_t version;
    logic [3:0] opcode;
    logic [31:0] key;
    logic [5:0] index;
    realtime deadline;
    opcode = command[95:92];
    index = command[85:80];
    key = command[63:32];
    outcome = execute(command);
    outcomes.push_back(outcome);

    // every slice
    if (outcome.broadcast) begin
      for (int s = 0; s < SLICES; s++) begin
        deadline = command_deadline(s, pushed);
        if (opcode == OPCODE_COMMIT_TEMPLATE) begin
          template_version_t template_version;
          template_version.value = templates[s][index];
          template_version.known = template_known[s][index];
          template_version.deadline = deadline;
          template_history[s][index].push_back(template_version);
        end
        if (opcode == OPCODE_COMMIT_SOURCE) begin
          source_version_t source_version;
          source_version.address6 = source6[s];
          source_version.address4 = source4[s];
          source_version.known = source_known[s];
          source_version.deadline = deadline;
          source_history[s].push_back(source_version);
        end
      end
      return;
    end

    // one slice
    deadline = command_deadline(outcome.slice, pushed);
    if (outcome.result == RESULT_OK || outcome.result == RESULT_OK_MOVED) begin
      if (!key_history.exists(key)) begin
        version.session = '0;
        version.deadline = 0.0;
        key_history[key].push_back(version);
        key_seen[key] = 0;
      end
      version.session = session_of(key);
      version.deadline = deadline;
      key_history[key].push_back(version);
    end else begin
      slice_failed[outcome.slice] = 1'b1;
      slice_fail_word[outcome.slice] = fail_word(command, outcome);
      slice_fail_key[outcome.slice] = key;
    end
  endfunction

  function automatic void command_pushed(logic [95:0] command);
    deferred_t entry;
    pushes++;
    push_cycle = core_cycle;
    if (defer_pushes) begin
      entry.command = command;
      entry.pushed = $realtime;
      deferred.push_back(entry);
      return;
    end
    apply_command(command, $realtime);
  endfunction

  // Resets

  // Bookkeeping runs on the reset edges, so that the reset tasks stay small where they are used.
  always @(negedge core_rst_n) begin
    ingress_abort = 1'b1;
    flight.delete();
    egress_skip = 1;
    ready_watch = 1'b0;

    // model and history
    core_reset();
    accepted_count = '{default: 32'd0};
    key_history.delete();
    key_seen.delete();
    deferred.delete();
    for (int s = 0; s < SLICES; s++) begin
      for (int t = 0; t < TEMPLATES; t++) begin
        foreach (template_history[s][t][i]) begin
          if (template_history[s][t][i].deadline > $realtime) begin
            template_history[s][t][i].deadline = NEVER;
          end
        end
      end
      foreach (source_history[s][i]) begin
        if (source_history[s][i].deadline > $realtime) begin
          source_history[s][i].deadline = NEVER;
        end
      end
      slice_failed[s] = 1'b0;
    end

    // fabric side
    record0 = 1'b0;
    record1 = 1'b0;
    core_view = VIEW_UNSURE;
    view_settle = 8;
    note("core reset asserted");
  end

  always @(posedge core_rst_n) begin
    ready_watch = 1'b1;
    core_release_time = $realtime;
    core_view = VIEW_UNSURE;

    // commands wait for clear
    for (int s = 0; s < SLICES; s++) begin
      slice_tail[s] = $realtime + (CLEAR_CYCLES + COMMAND_CYCLES) * core_period;
    end
    note("core reset released");
  end

  always @(negedge fab_rst_n) begin
    record0 = 1'b0;
    record1 = 1'b0;

    // cut transfer counts as ignored
    data_phase.edges = 0;
    core_view = VIEW_UNSURE;
    fab_skip = 2;
    note("fabric reset asserted");
  end

  always @(posedge fab_rst_n) begin
    note("fabric reset released");
  end

  // resets change between clock edges
  task automatic assert_core_reset();
    @(posedge core_clk);
    #(core_period * 0.3);
    core_rst_n = 1'b0;
  endtask

  task automatic release_core_reset();
    @(posedge core_clk);
    #(core_period * 0.55);
    core_rst_n = 1'b1;
  endtask

  task automatic core_reset_pulse(int cycles);
    assert_core_reset();
    repeat (cycles) @(posedge core_clk);
    release_core_reset();
  endtask

  task automatic assert_fab_reset();
    @(posedge fab_clk);
    #(FAB_PERIOD * 0.3);
    fab_rst_n = 1'b0;
  endtask

  task automatic release_fab_reset();
    @(posedge fab_clk);
    #(FAB_PERIOD * 0.4);
    fab_rst_n = 1'b1;
  endtask

  // AHB master

  always @(posedge fab_clk) begin
    if (fab_rst_n) begin
      fab_edges++;
    end else begin
      fab_edges = 0;
    end
    if (view_settle > 0) begin
      view_settle--;
      if (view_settle == 0 && !core_rst_n) begin
        core_view = VIEW_STOPPED;
      end
    end
    ahb_step();
  end

  task automatic drive_idle();
    logic [31:0] junk;
    junk = junk32();
    ahb_hsel <= junk[0];
    ahb_htrans <= junk[0] ? 2'b00 : junk[2:1];
    ahb_haddr <= junk[31:20];
    ahb_hwrite <= junk[3];
    ahb_hsize <= junk[6:4];
    launched_last = 1'b0;
  endtask

  task automatic ahb_step();
    logic ready;
    logic slave_ready;
    logic response;
    logic [31:0] read_data;
    bit own_phase;
    bit read_end;
    ready = ahb_hready;
    slave_ready = ahb_hreadyout;
    response = ahb_hresp;
    read_data = ahb_hrdata;
    own_phase = data_busy && !data_phase.request.other;

    // slave outputs
    if (fab_checks_on && fab_skip == 0) begin
      read_end = own_phase && !data_phase.request.write && ready === 1'b1;
      if (!read_end && read_data !== '0) begin
        fail($sformatf("ahb_hrdata %h outside the last cycle of a read data phase", read_data));
      end
      if (error_first && !(response === 1'b1 && slave_ready === 1'b1)) begin
        fail("ERROR response without its second cycle");
      end
      if (!error_first && response === 1'b1 && slave_ready === 1'b1) begin
        fail("ERROR response without its first cycle");
      end
      if (!own_phase && (slave_ready !== 1'b1 || response !== 1'b0)) begin
        fail("ahb_hreadyout low or ahb_hresp high with no transfer to the slave");
      end
    end
    if (fab_skip > 0) begin
      fab_skip--;
    end
    error_first = response === 1'b1 && slave_ready === 1'b0;

    // wait states
    if (own_phase && ready === 1'b0 && response === 1'b0 && data_phase.request.write) begin
      write_waits++;
    end
    if (data_busy && data_phase.request.other && other_count > 0) begin
      other_count--;
      other_ready <= other_count == 0;
    end
    if (data_busy) begin
      data_phase.cycles++;
      if (data_phase.cycles > 2000) begin
        fail($sformatf("AHB transfer to %h never completed", data_phase.request.address));
        $display("BENCH FAIL");
        $finish;
      end
    end
    if (ready !== 1'b1) begin

      // withdraw next transfer on ERROR
      if (response === 1'b1 && address_busy) begin
        ahb_queue.push_front(address_phase.request);
        address_busy = 1'b0;
        drive_idle();
      end
      return;
    end

    // end of the data phase
    if (data_busy) begin
      complete_transfer(data_phase, response === 1'b1, read_data);
    end

    // address phase to data phase
    data_busy = address_busy;
    if (address_busy) begin
      data_phase = address_phase;
      data_phase.edges = fab_edges;
      data_phase.view = core_view;
      data_phase.cycles = 0;
    end
    other_phase <= data_busy && data_phase.request.other;
    other_ready <= !(data_busy && data_phase.request.other && data_phase.request.waits > 0);
    other_count = (data_busy && data_phase.request.other) ? data_phase.request.waits : 0;
    ahb_hwdata <= (address_busy && address_phase.request.write) ? address_phase.request.data : junk32();
    address_busy = 1'b0;

    // next address phase, poll alone
    if (ahb_queue.size() > 0 && !(data_busy && data_phase.request.poll)) begin
      address_phase.request = ahb_queue.pop_front();
      if (address_phase.request.trans == 2'b11 && !launched_last) begin
        address_phase.request.trans = 2'b10;
      end
      address_busy = 1'b1;
      launched_last = !address_phase.request.other;
      ahb_hsel <= !address_phase.request.other;
      ahb_haddr <= address_phase.request.address;
      ahb_htrans <= address_phase.request.other ? 2'b10 : address_phase.request.trans;
      ahb_hwrite <= address_phase.request.write;
      ahb_hsize <= address_phase.request.size;
    end else begin
      drive_idle();
    end
  endtask

  // response and command word record
  function automatic void complete_transfer(phase_t phase, bit error, logic [31:0] read_data);
    request_t request;
    logic [11:0] address;
    int kind;
    bit cmd2_write;
    request = phase.request;
    address = {request.address[11:2], 2'b00};
    kind = register_kind(request.address);
    cmd2_write = request.write && address == ADDRESS_CMD2;

    // another slave's transfer
    if (request.other) begin
      ahb_error[request.id] = 1'b0;
      other_transfers++;
      return;
    end

    // repeat poll until running
    if (request.poll && (error || read_data[0] !== 1'b1 || phase.edges < 3)) begin
      ahb_queue.push_front(request);
    end else begin
      ahb_data[request.id] = read_data;
      ahb_error[request.id] = error;
      ahb_edges[request.id] = phase.edges;
      ahb_time[request.id] = $realtime;
    end

    // ignored after fabric reset
    if (phase.edges < 3) begin
      if (error || (!request.write && read_data !== '0)) begin
        fail($sformatf("transfer to %h at fabric edge %0d after the reset was not ignored", address, phase.edges));
      end
      return;
    end

    // response
    if (kind == REGISTER_COMMAND || kind == REGISTER_CORE) begin
      if (phase.view == VIEW_STOPPED && !error) begin
        fail($sformatf("OKAY from %h while the core is in reset", address));
      end
      if (phase.view == VIEW_RUNNING && !cmd2_write && error) begin
        fail($sformatf("ERROR from %h while the core runs", address));
      end
      if (cmd2_write && !(record0 && record1) && !error && core_rst_n) begin
        fail($sformatf("CMD2 write took OKAY without CMD0 and CMD1 (written %b%b)", record1, record0));
      end
      if (cmd2_write && phase.view == VIEW_RUNNING && record0 && record1 && error) begin
        fail("CMD2 write got ERROR after CMD0 and CMD1");
      end
    end else if (error) begin
      fail($sformatf("ERROR from %h, which is not on the core side", address));
    end

    // read values
    if (!request.write && !error) begin
      if ((kind == REGISTER_UNMAPPED || kind == REGISTER_COMMAND) && read_data !== '0) begin
        fail($sformatf("read of %h returned %h, not zero", address, read_data));
      end
      if (address == ADDRESS_ID && read_data !== ID_VALUE) begin
        fail($sformatf("ID read %h", read_data));
      end
      if (address == ADDRESS_CONFIG && read_data !== CONFIG_VALUE) begin
        fail($sformatf("CONFIG read %h", read_data));
      end
      if (address == ADDRESS_STATUS) begin
        check_status(read_data, phase.view);
      end
    end

    // command word record
    if (kind == REGISTER_COMMAND) begin
      if (error || !core_rst_n) begin
        record0 = 1'b0;
        record1 = 1'b0;
      end else if (request.write) begin
        if (address == ADDRESS_CMD0) begin
          record0 = 1'b1;
          record_word0 = request.data;
        end
        if (address == ADDRESS_CMD1) begin
          record1 = 1'b1;
          record_word1 = request.data;
        end
        if (address == ADDRESS_CMD2) begin
          command_pushed({record_word0, record_word1, request.data});
          record0 = 1'b0;
          record1 = 1'b0;
        end
      end
    end
  endfunction

  function automatic void check_status(logic [31:0] value, int view);
    if (value[31:3] !== '0) begin
      fail($sformatf("STATUS %h has bits set above bit 2", value));
    end
    if (value[2] === 1'b1) begin
      status_full_seen = 1'b1;
    end
    if (view == VIEW_STOPPED && value[1:0] !== 2'b00) begin
      fail($sformatf("STATUS %h while the core is in reset", value));
    end
    if (core_rst_n && ready_watch && $realtime < core_release_time + CLEAR_CYCLES * core_period &&
        value[1] !== 1'b0) begin
      fail("STATUS bit 1 set before the table clear can have ended");
    end
    if (view == VIEW_RUNNING && value[0] !== 1'b1) begin
      fail("STATUS bit 0 clear while the core runs");
    end
    if (view == VIEW_UNSURE && value[0] === 1'b1 && core_rst_n) begin
      core_view = VIEW_RUNNING;
    end
    if (view == VIEW_RUNNING && !ready_watch && core_rst_n && ready_rise_time > 0.0 &&
        $realtime > ready_rise_time + 100.0 * core_period && value[1] !== 1'b1) begin
      fail("STATUS bit 1 clear long after the table clear");
    end
  endfunction

  // AHB tasks

  function automatic int ahb_issue(logic write, logic [11:0] address, logic [31:0] data, bit poll = 1'b0,
                                   logic [1:0] trans = 2'b10, logic [2:0] size = 3'd2);
    request_t request;
    if (other_percent > 0 && random_below(100) < other_percent) begin
      request.id = ahb_next_id;
      ahb_next_id++;
      request.write = random_below(2) == 1;
      request.address = 12'(random32());
      request.data = random32();
      request.trans = 2'b10;
      request.size = 3'd2;
      request.poll = 1'b0;
      request.other = 1'b1;
      request.waits = random_below(4);
      ahb_queue.push_back(request);
    end
    request.id = ahb_next_id;
    ahb_next_id++;
    request.other = 1'b0;
    request.waits = 0;
    request.write = write;
    request.address = address;
    request.data = data;
    request.trans = trans;
    request.size = size;
    request.poll = poll;
    ahb_queue.push_back(request);
    return request.id;
  endfunction

  task automatic ahb_wait(int id);
    while (!ahb_error.exists(id)) begin
      @(posedge fab_clk);
    end
  endtask

  task automatic ahb_drain();
    while (ahb_queue.size() > 0 || address_busy || data_busy) begin
      @(posedge fab_clk);
    end
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data, output bit error);
    int id;
    id = ahb_issue(1'b1, address, data);
    ahb_wait(id);
    error = ahb_error[id];
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data, output bit error);
    int id;
    id = ahb_issue(1'b0, address, 32'd0);
    ahb_wait(id);
    data = ahb_data[id];
    error = ahb_error[id];
  endtask

  function automatic string response_name(bit error);
    if (error) begin
      return "ERROR";
    end
    return "OKAY";
  endfunction

  // write and require a response
  task automatic write_expect(logic [11:0] address, logic [31:0] data, bit error_expected, string what);
    bit error;
    ahb_write(address, data, error);
    if (error != error_expected) begin
      fail($sformatf("%s: write to %h got %s", what, address, response_name(error)));
    end
  endtask

  // read a core-side register
  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    bit error;
    ahb_read(address, data, error);
    if (error) begin
      fail($sformatf("read of %h got ERROR", address));
    end
  endtask

  // read core-side registers, back to back
  task automatic read_registers(logic [11:0] addresses [$], output logic [31:0] values [$]);
    int ids [$];
    values.delete();
    foreach (addresses[i]) begin
      ids.push_back(ahb_issue(1'b0, addresses[i], 32'd0));
    end
    foreach (ids[i]) begin
      ahb_wait(ids[i]);
      if (ahb_error[ids[i]]) begin
        fail($sformatf("read of %h got ERROR", addresses[i]));
      end
      values.push_back(ahb_data[ids[i]]);
    end
  endtask

  // poll STATUS until running
  task automatic wait_core_running();
    int id;
    id = ahb_issue(1'b0, ADDRESS_STATUS, 32'd0, 1'b1);
    ahb_wait(id);
    if (core_view != VIEW_RUNNING) begin
      fail("STATUS poll ended without the core running");
    end
  endtask

  // Commands

  function automatic logic [31:0] command_word0(logic [3:0] opcode, logic [5:0] qfi, logic [5:0] index);
    return {opcode, qfi, index, 16'd0};
  endfunction

  function automatic void queue_command(logic [31:0] word0, logic [31:0] word1, logic [31:0] word2);
    void'(ahb_issue(1'b1, ADDRESS_CMD0, word0));
    void'(ahb_issue(1'b1, ADDRESS_CMD1, word1, 1'b0, 2'b11));
    void'(ahb_issue(1'b1, ADDRESS_CMD2, word2, 1'b0, 2'b11));
  endfunction

  function automatic void queue_install(logic [31:0] key, logic [31:0] out_teid, int index, logic [5:0] qfi);
    queue_command(command_word0(OPCODE_INSTALL, qfi, 6'(index)), key, out_teid);
  endfunction

  function automatic void queue_relocate(logic [31:0] key, logic [31:0] out_teid, int index, logic [5:0] qfi);
    queue_command(command_word0(OPCODE_RELOCATE, qfi, 6'(index)), key, out_teid);
  endfunction

  function automatic void queue_delete(logic [31:0] key);
    queue_command(command_word0(OPCODE_DELETE, 6'(random32()), 6'(random32())), key, random32());
  endfunction

  task automatic push_command(logic [31:0] word0, logic [31:0] word1, logic [31:0] word2);
    queue_command(word0, word1, word2);
    ahb_drain();
  endtask

  // wait for finished commands
  task automatic wait_commands_done(output realtime finished);
    logic [11:0] addresses [$];
    logic [31:0] values [$];
    int pending [$];
    realtime latest;
    ahb_drain();
    latest = $realtime;
    for (int s = 0; s < SLICES; s++) begin
      pending.push_back(s);
      if (slice_tail[s] > latest) begin
        latest = slice_tail[s];
      end
    end

    // poll until past deadline
    while (pending.size() > 0 && $realtime < latest + 500.0 * core_period) begin
      int still [$];
      addresses.delete();
      foreach (pending[i]) begin
        addresses.push_back(ADDRESS_COUNTERS + 12'(16 * pending[i] + 8));
        addresses.push_back(ADDRESS_COUNTERS + 12'(16 * pending[i] + 12));
      end
      read_registers(addresses, values);
      foreach (pending[i]) begin
        int s;
        s = pending[i];
        if (values[2 * i] > update_ok_count[s] || values[2 * i + 1] > update_fail_count[s]) begin
          fail($sformatf("slice %0d counts %0d commands OK and %0d failed, the model only %0d and %0d", s,
                         values[2 * i], values[2 * i + 1], update_ok_count[s], update_fail_count[s]));
        end else if (values[2 * i] != update_ok_count[s] || values[2 * i + 1] != update_fail_count[s]) begin
          still.push_back(s);
        end
      end
      pending = still;
    end
    finished = $realtime;
    if (pending.size() > 0) begin
      fail($sformatf("commands of %0d slices unfinished past their deadline", pending.size()));
    end
    for (int s = 0; s < SLICES; s++) begin
      if (slice_tail[s] > finished) begin
        slice_tail[s] = finished;
      end
    end
  endtask

  // One process serves every wait for finished commands, which keeps the callers small.
  task automatic commands_done();
    done_requests++;
    wait (done_served == done_requests);
  endtask

  initial begin
    forever begin
      realtime finished;
      wait (done_requests > done_served);
      wait_commands_done(finished);
      done_served++;
    end
  end

  // Templates and sources

  function automatic template_t make_template(bit ipv6);
    template_t value;
    for (int i = 0; i < 8; i++) begin
      value[32 * i +: 32] = random32();
    end
    value[58:0] = '0;
    value[59] = ipv6;
    return value;
  endfunction

  function automatic void queue_stage(int slot, logic [63:0] data);
    queue_command(command_word0(OPCODE_STAGE, 6'(random32()), {4'd0, 2'(slot)}), data[63:32], data[31:0]);
  endfunction

  function automatic void queue_template(int index, template_t value);
    for (int slot = 0; slot < 4; slot++) begin
      queue_stage(slot, value[255 - 64 * slot -: 64]);
    end
    queue_command(command_word0(OPCODE_COMMIT_TEMPLATE, 6'(random32()), 6'(index)), random32(), random32());
  endfunction

  function automatic void queue_source(logic [127:0] address6, logic [31:0] address4);
    queue_stage(0, address6[127:64]);
    queue_stage(1, address6[63:0]);
    queue_stage(2, {address4, random32()});
    queue_command(command_word0(OPCODE_COMMIT_SOURCE, 6'(random32()), 6'(random32())), random32(), random32());
  endfunction

  // alternate IPv4 and IPv6 templates
  task automatic load_templates(int count);
    templates4.delete();
    templates6.delete();
    for (int i = 0; i < count; i++) begin
      queue_template(i, make_template(i % 2 == 1));
      if (i % 2 == 1) begin
        templates6.push_back(i);
      end else begin
        templates4.push_back(i);
      end
    end
    queue_source({random32(), random32(), random32(), random32()}, random32());
    ahb_drain();
  endtask

  function automatic int random_template();
    int count;
    count = templates4.size() + templates6.size();
    return random_below(count);
  endfunction

  // Keys

  function automatic logic [31:0] fresh_key(int slice);
    logic [31:0] key;
    do begin
      key = random32();
      key[31:29] = key[15:13] ^ 3'(slice);
      key = unmix(key);
    end while (key_used.exists(key));
    key_used[key] = 1'b1;
    return key;
  endfunction

  // hash row masks
  function automatic void prepare_hash_masks();
    for (int w = 0; w < WAYS; w++) begin
      for (int b = 0; b < 32; b++) begin
        logic [7:0] row;
        row = hash_row(w, b);
        for (int k = 0; k < 8; k++) begin
          hash_masks[w][k][b] = row[k];
        end
      end
    end
  endfunction

  // solve key over GF(2)
  function automatic bit solve_key(int slice, bit [3:0] ways, logic [7:0] targets [4], output logic [31:0] key);
    logic [31:0] rows [$];
    bit values [$];
    int pivots [$];
    int rank;
    for (int j = 0; j < 3; j++) begin
      rows.push_back((32'd1 << (29 + j)) | (32'd1 << (13 + j)));
      values.push_back(slice[j]);
    end
    for (int w = 0; w < WAYS; w++) begin
      if (ways[w]) begin
        for (int k = 0; k < 8; k++) begin
          rows.push_back(hash_masks[w][k]);
          values.push_back(targets[w][k]);
        end
      end
    end

    // reduce
    rank = 0;
    for (int column = 31; column >= 0; column--) begin
      int found;
      found = -1;
      for (int i = rank; i < rows.size(); i++) begin
        if (rows[i][column] && found < 0) begin
          found = i;
        end
      end
      if (found < 0) begin
        continue;
      end
      begin
        logic [31:0] row_swap;
        bit value_swap;
        row_swap = rows[found];
        rows[found] = rows[rank];
        rows[rank] = row_swap;
        value_swap = values[found];
        values[found] = values[rank];
        values[rank] = value_swap;
      end
      for (int i = 0; i < rows.size(); i++) begin
        if (i != rank && rows[i][column]) begin
          rows[i] = rows[i] ^ rows[rank];
          values[i] = values[i] ^ values[rank];
        end
      end
      pivots.push_back(column);
      rank++;
    end
    for (int i = rank; i < rows.size(); i++) begin
      if (values[i]) begin
        return 1'b0;
      end
    end

    // random free bits
    key = random32();
    foreach (pivots[i]) begin
      key[pivots[i]] = 1'b0;
    end
    foreach (pivots[i]) begin
      key[pivots[i]] = values[i] ^ (^(rows[i] & key));
    end
    key = unmix(key);
    return 1'b1;
  endfunction

  function automatic logic [31:0] key_for_place(int slice, int way, logic [7:0] index);
    logic [7:0] targets [4];
    logic [31:0] key;
    foreach (targets[w]) begin
      targets[w] = index;
    end
    for (int attempt = 0; attempt < 64; attempt++) begin
      if (!solve_key(slice, 4'(1 << way), targets, key)) begin
        break;
      end
      if (!key_used.exists(key) && slice_of(key) == slice && way_index(way, key) == index) begin
        key_used[key] = 1'b1;
        return key;
      end
    end
    fail($sformatf("bench: no key found for slice %0d way %0d index %0d", slice, way, index));
    return 32'd0;
  endfunction

  // fill one free place
  task automatic occupy(int slice, int way, logic [7:0] index);
    int stack_way [$];
    logic [7:0] stack_index [$];
    logic [31:0] stack_key [$];
    int target_way;
    logic [7:0] target_index;
    target_way = way;
    target_index = index;
    forever begin
      int w;
      int lower;
      logic [31:0] key;

      // key for a new place
      if (target_way >= 0) begin
        stack_way.push_back(target_way);
        stack_index.push_back(target_index);
        stack_key.push_back(key_for_place(slice, target_way, target_index));
        target_way = -1;
      end
      if (stack_way.size() == 0) begin
        break;
      end

      // drop places already taken
      w = stack_way[$];
      key = stack_key[$];
      if (place(slice, w, int'(stack_index[$])).valid) begin
        void'(stack_way.pop_back());
        void'(stack_index.pop_back());
        void'(stack_key.pop_back());
        continue;
      end

      // lower place first
      lower = -1;
      for (int v = w - 1; v >= 0; v--) begin
        if (!place(slice, v, int'(way_index(v, key))).valid) begin
          lower = v;
        end
      end
      if (lower >= 0) begin
        target_way = lower;
        target_index = way_index(lower, key);
      end else begin
        queue_install(key, random32(), random_template(), 6'(random32()));
        ahb_drain();
        if (find_way(slice, key) != w) begin
          fail($sformatf("bench: key %h did not land in way %0d", key, w));
        end
      end
    end
  endtask

  // fill a candidate set
  task automatic fill_candidates(int slice, logic [31:0] key, bit [3:0] blocked);
    for (int pass = 0; pass < 2; pass++) begin
      int place_ways [$];
      logic [7:0] place_indexes [$];
      for (int w = 0; w < WAYS; w++) begin
        if (pass == 0) begin
          place_ways.push_back(w);
          place_indexes.push_back(way_index(w, key));
        end else if (blocked[w]) begin
          logic [31:0] occupant;
          occupant = place(slice, w, int'(way_index(w, key))).key;
          for (int v = 0; v < WAYS; v++) begin
            if (v != w) begin
              place_ways.push_back(v);
              place_indexes.push_back(way_index(v, occupant));
            end
          end
        end
      end
      foreach (place_ways[i]) begin
        occupy(slice, place_ways[i], place_indexes[i]);
      end
    end
  endtask

  // Only the chosen occupant can move, and its lowest free way is the target, so any other choice ends in FULL.
  task automatic prepare_displace(int slice, int occupant, int target, output logic [31:0] key,
                                  output logic [31:0] moved);
    for (int attempt = 0; attempt < 8; attempt++) begin
      outcome_t preview;
      logic [31:0] holder;
      session_t blocker;
      key = fresh_key(slice);
      fill_candidates(slice, key, 4'b1111 & ~(4'd1 << occupant));

      // block the ways below the target
      holder = place(slice, occupant, int'(way_index(occupant, key))).key;
      for (int v = 0; v < target; v++) begin
        if (v != occupant) begin
          occupy(slice, v, way_index(v, holder));
        end
      end

      // An occupant landed in its way because its lower places were taken, so a lower target must be freed.
      blocker = place(slice, target, int'(way_index(target, holder)));
      if (blocker.valid && !is_slice_key(slice, blocker.key)) begin
        queue_delete(blocker.key);
        ahb_drain();
      end

      // check the model's choice
      preview = install(slice, key, 32'd0, 6'd0, 6'd0, 1'b0);
      moved = preview.moved_key;
      if (preview.result == RESULT_OK_MOVED && preview.moved_from == 2'(occupant) &&
          preview.moved_to == 2'(target)) begin
        return;
      end
      note($sformatf("candidate set of %h gives result %0d, another key tried", key, preview.result));
    end
    fail($sformatf("bench: no candidate set in slice %0d moves occupant %0d to way %0d", slice, occupant, target));
  endtask

  // session kept for the whole run
  function automatic bit is_slice_key(int slice, logic [31:0] key);
    foreach (slice_keys[slice][i]) begin
      if (slice_keys[slice][i] == key) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // live session in every way
  task automatic fill_ways(int slice, output logic [31:0] keys [$]);
    keys.delete();
    for (int w = 0; w < WAYS; w++) begin
      logic [7:0] index;
      do begin
        index = 8'(random32());
      end while (place(slice, w, int'(index)).valid);
      occupy(slice, w, index);
      keys.push_back(place(slice, w, int'(index)).key);
    end
  endtask

  // Sessions

  task automatic install_sessions(int per_slice);
    for (int s = 0; s < SLICES; s++) begin
      slice_keys[s].delete();
    end
    for (int i = 0; i < per_slice; i++) begin
      for (int s = 0; s < SLICES; s++) begin
        logic [31:0] key;
        key = fresh_key(s);
        slice_keys[s].push_back(key);
        queue_install(key, random32(), random_template(), 6'(random32()));
      end
    end
    ahb_drain();
  endtask

  // Headers

  function automatic int random_inner_length();
    case (header_below(4))
      0: return header_below(24);
      1: return 16 + header_below(8);
      default: return header_below(1500);
    endcase
  endfunction

  function automatic window_t make_window(logic [31:0] teid, bit ipv6, int inner_length);
    bytes_t bytes;
    for (int i = 0; i < 16; i++) begin
      bytes = put_word(bytes, 4 * i, header_random32());
    end
    if (ipv6) begin
      bytes[0] = {4'h6, bytes[0][3:0]};
      bytes = put_half(bytes, 4, 16'(24 + inner_length));
      bytes[6] = 8'd17;
      bytes = put_half(bytes, 42, 16'd2152);
      bytes[48] = 8'h36;
      bytes[49] = 8'hFF;
      bytes = put_word(bytes, 52, teid);
      bytes[59] = 8'h85;
      bytes[60] = 8'h01;
      bytes[63] = 8'h00;
    end else begin
      bytes[0] = 8'h45;
      bytes = put_half(bytes, 2, 16'(44 + inner_length));
      bytes[6] = bytes[6] & 8'hC0;
      bytes[7] = 8'h00;
      bytes[9] = 8'd17;
      bytes = put_half(bytes, 22, 16'd2152);
      bytes[28] = 8'h36;
      bytes[29] = 8'hFF;
      bytes = put_word(bytes, 32, teid);
      bytes[39] = 8'h85;
      bytes[40] = 8'h01;
      bytes[43] = 8'h00;
    end
    return bytes_window(bytes);
  endfunction

  // break one format check
  function automatic window_t break_check(window_t window, bit ipv6, int check);
    bytes_t bytes;
    int base;
    bytes = window_bytes(window);
    base = ipv6 ? 20 : 0;
    case (check)
      CHECK_VERSION: bytes[0] = (header_below(2) == 0) ? 8'h46 : 8'h55;
      CHECK_FRAGMENT: bytes = put_half(bytes, 6, (header_below(2) == 0) ? 16'h2000 : 16'h0001 + 16'(header_below(255)));
      CHECK_PROTOCOL: bytes[ipv6 ? 6 : 9] = 8'd6;
      CHECK_LENGTH: bytes = put_half(bytes, ipv6 ? 4 : 2, 16'(header_below(ipv6 ? 24 : 44)));
      CHECK_PORT: bytes = put_half(bytes, base + 22, 16'd2153);
      CHECK_FLAGS: bytes[base + 28] = (header_below(2) == 0) ? 8'h32 : 8'h37;
      CHECK_TYPE: bytes[base + 29] = 8'h01;
      CHECK_NEXT_TYPE: bytes[base + 39] = 8'h00;
      CHECK_CONTAINER_LENGTH: bytes[base + 40] = 8'h02;
      default: bytes[base + 43] = 8'h85;
    endcase
    return bytes_window(bytes);
  endfunction

  // header request, random where unset
  function automatic stimulus_t request(logic [31:0] key, int version = 2, int inner_length = -1, int check = -1);
    stimulus_t stimulus;
    stimulus.given = 1'b0;
    stimulus.window = '0;
    stimulus.key = key;
    stimulus.version = version;
    stimulus.inner_length = inner_length;
    stimulus.check = check;
    stimulus.mixed = 1'b0;
    stimulus.mixed_slice = -1;
    stimulus.meta_given = 1'b0;
    stimulus.meta = '0;
    stimulus.lasts = 2'b01;
    stimulus.gap = 0;
    stimulus.split = 0;
    stimulus.fixed = 1'b0;
    stimulus.fixed_window = '0;
    stimulus.fixed_status = '0;
    return stimulus;
  endfunction

  // workload header mix
  function automatic stimulus_t mixed_request(int slice);
    stimulus_t stimulus;
    stimulus = request(32'd0);
    stimulus.mixed = 1'b1;
    stimulus.mixed_slice = slice;
    return stimulus;
  endfunction

  // build a requested header
  function automatic stimulus_t build_stimulus(stimulus_t stimulus);
    stimulus_t built;
    bit ipv6;
    int choice;
    int slice;
    built = stimulus;
    if (!built.meta_given) begin
      built.meta = header_random32();
    end
    if (built.given) begin
      return built;
    end
    ipv6 = (built.version == 2) ? header_below(2) == 1 : built.version == 1;

    // mixed: 6% misses, 4% malformed
    if (built.mixed) begin
      slice = (built.mixed_slice >= 0) ? built.mixed_slice : header_below(SLICES);
      choice = header_below(100);
      if (choice < 6 || slice_keys[slice].size() == 0) begin
        built.key = header_random32();
        built.key[31:29] = built.key[15:13] ^ 3'(slice);
        built.key = unmix(built.key);
      end else begin
        built.key = slice_keys[slice][header_below(slice_keys[slice].size())];
      end
      if (choice >= 6 && choice < 10) begin
        built.check = ipv6 ? 2 + header_below(8) : header_below(10);
      end
    end

    built.window = make_window(built.key, ipv6, (built.inner_length < 0) ? random_inner_length() : built.inner_length);
    if (built.check >= 0) begin
      built.window = break_check(built.window, ipv6, built.check);
    end
    return built;
  endfunction

  function automatic void send_key(logic [31:0] key, int gap = 0);
    stimulus_t stimulus;
    stimulus = request(key);
    stimulus.gap = gap;
    ingress_queue.push_back(stimulus);
  endfunction

  task automatic feed();
    while (feeding) begin
      while (ingress_queue.size() < FEED_DEPTH) begin
        ingress_queue.push_back(mixed_request(feed_slice));
      end
      @(posedge core_clk);
    end
  endtask

  // two keys in turn
  task automatic send_stream(logic [31:0] first_key, logic [31:0] second_key, int count);
    streams_running++;
    for (int i = 0; i < count; i++) begin
      while (ingress_queue.size() > 8) begin
        @(posedge core_clk);
      end
      send_key((i % 2 == 0) ? first_key : second_key);
    end
    streams_running--;
  endtask

  // keys in turn
  task automatic send_cycle(logic [31:0] keys [$], int count);
    streams_running++;
    for (int i = 0; i < count; i++) begin
      while (ingress_queue.size() > 8) begin
        @(posedge core_clk);
      end
      send_key(keys[i % keys.size()]);
    end
    streams_running--;
  endtask

  // every slice in turn
  task automatic send_rotation(int count, int sessions);
    streams_running++;
    for (int i = 0; i < count; i++) begin
      while (ingress_queue.size() > 8) begin
        @(posedge core_clk);
      end
      send_key(slice_keys[i % SLICES][(i / SLICES) % sessions]);
    end
    streams_running--;
  endtask

  // wait for empty engine
  task automatic drain_headers();
    int cycles;
    cycles = 0;
    while ((streams_running > 0 || ingress_queue.size() > 0 || ingress_busy || flight.size() > 0) &&
           cycles < 20000) begin
      @(posedge core_clk);
      cycles++;
    end
    if (cycles >= 20000) begin
      fail($sformatf("%0d headers never left", flight.size()));
    end
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // wait past command deadlines
  task automatic wait_deadlines();
    realtime latest;
    latest = $realtime;
    foreach (slice_tail[s]) begin
      if (slice_tail[s] > latest) begin
        latest = slice_tail[s];
      end
    end
    while ($realtime < latest) begin
      @(posedge core_clk);
    end
  endtask

  // Final checks

  task automatic check_counters();
    logic [11:0] addresses [$];
    logic [31:0] values [$];
    logic [31:0] fail_cmd;
    logic [31:0] fail_key;
    bit matched;
    for (int s = 0; s < SLICES; s++) begin
      for (int c = 0; c < 4; c++) begin
        addresses.push_back(ADDRESS_COUNTERS + 12'(16 * s + 4 * c));
      end
    end
    addresses.push_back(ADDRESS_FAIL_COUNT);
    addresses.push_back(ADDRESS_FAIL_CMD);
    addresses.push_back(ADDRESS_FAIL_KEY);
    read_registers(addresses, values);

    // counters
    foreach (addresses[i]) begin
      logic [31:0] model;
      if (addresses[i] == ADDRESS_FAIL_CMD || addresses[i] == ADDRESS_FAIL_KEY) begin
        continue;
      end
      model = (addresses[i] == ADDRESS_FAIL_COUNT) ? fail_count : counter_value(addresses[i]);
      if (values[i] !== model) begin
        fail($sformatf("register %h reads %0d, model %0d", addresses[i], values[i], model));
      end
    end

    // failure log
    fail_cmd = values[values.size() - 2];
    fail_key = values[values.size() - 1];
    matched = fail_count == 0 && fail_cmd == 32'd0 && fail_key == 32'd0;
    for (int s = 0; s < SLICES; s++) begin
      if (slice_failed[s] && fail_cmd == slice_fail_word[s] && fail_key == slice_fail_key[s]) begin
        matched = 1'b1;
      end
    end
    if (!matched) begin
      fail($sformatf("failure log FAIL_CMD %h FAIL_KEY %h matches no slice's last failure", fail_cmd, fail_key));
    end
  endtask

  task automatic finish_run();
    logic [31:0] status;
    bit error;
    ready_mode = READY_HIGH;
    feeding = 1'b0;
    drain_headers();
    commands_done();
    check_counters();
    ahb_read(ADDRESS_STATUS, status, error);
    if (status !== 32'h3) begin
      fail($sformatf("STATUS %h at the end, expected 3", status));
    end
    note($sformatf("%0d headers, %0d met a pending command on their session, template or source", headers_out,
                   headers_pending));
    note($sformatf("%0d of those saw the state before the command", headers_older));
    note($sformatf("%0d commands pushed, %0d write wait states, %0d transfers to another slave, %0d errors", pushes,
                   write_waits, other_transfers, error_count));
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Bring-up

  task automatic bring_up();
    power_up();
    foreach (slice_tail[s]) begin
      slice_tail[s] = 0.0;
      slice_failed[s] = 1'b0;
      source_seen[s] = 0;
      for (int t = 0; t < TEMPLATES; t++) begin
        template_seen[s][t] = 0;
      end
    end

    // both resets from time zero
    repeat (3) @(posedge core_clk);
    core_checks_on = 1'b1;
    repeat (3) @(posedge fab_clk);
    fab_checks_on = 1'b1;
    release_fab_reset();
    repeat (3) @(posedge core_clk);
    release_core_reset();

    // running, then table clear
    wait_core_running();
    while (ready_watch) begin
      @(posedge core_clk);
    end
    note("engine up");
  endtask

  // templates, source, sessions
  task automatic standard_start(int template_count, int per_slice);
    bring_up();
    load_templates(template_count);
    install_sessions(per_slice);
    commands_done();
    note($sformatf("%0d templates and %0d sessions loaded", template_count, per_slice * SLICES));
  endtask

  // Figures

  function automatic int headers_per_kcycle(realtime start, realtime finish);
    longint first;
    longint last;
    int count;
    longint start_cycle;
    longint finish_cycle;
    start_cycle = longint'(start / core_period);
    finish_cycle = longint'(finish / core_period);
    count = 0;
    first = -1;
    last = -1;
    foreach (egress_cycles[i]) begin
      if (egress_cycles[i] >= start_cycle && egress_cycles[i] <= finish_cycle) begin
        if (first < 0) begin
          first = egress_cycles[i];
        end
        last = egress_cycles[i];
        count++;
      end
    end
    if (count < 2 || last <= first) begin
      fail("no egress headers in the measured window");
      return 0;
    end
    return int'((longint'(count - 1) * 1000) / (last - first));
  endfunction

  // isolated latency per slice
  task automatic measure_latency(output int worst);
    worst = 0;
    for (int s = 0; s < SLICES; s++) begin
      drain_headers();
      wait_cycles(30);
      send_key(slice_keys[s][0]);
      drain_headers();
      note($sformatf("slice %0d isolated header latency %0d cycles", s, last_latency));
      if (int'(last_latency) > worst) begin
        worst = int'(last_latency);
      end
    end
  endtask

  // Runs

  // full traffic and commands
  task automatic run_workload();
    realtime start;
    realtime pushed;
    realtime finished;
    realtime slice_cycles;
    int latency;
    int commands;
    int finished_commands;
    int per_kcycle;
    int ids [$];
    int counted [SLICES];
    logic [31:0] churn [SLICES][$];

    // isolated latency
    measure_latency(latency);
    $display("FIGURE latency_cycles %0d", latency);

    // traffic
    record_egress = 1'b1;
    egress_cycles.delete();
    feeding = 1'b1;
    fork
      feed();
    join_none
    wait_cycles(100);

    // commands at port speed
    foreach (counted[s]) begin
      counted[s] = update_ok_count[s] + update_fail_count[s];
    end
    start = $realtime;
    commands = 512;
    for (int i = 0; i < commands; i++) begin
      int s;
      int step;
      s = i % SLICES;
      step = (i / SLICES) % 8;
      case (step)
        0, 3: begin
          logic [31:0] key;
          key = fresh_key(s);
          churn[s].push_back(key);
          queue_install(key, random32(), random_template(), 6'(random32()));
        end
        1, 4, 6: begin
          queue_relocate(slice_keys[s][random_below(slice_keys[s].size())], random32(), random_template(),
                         6'(random32()));
        end
        2, 5: begin
          if (churn[s].size() > 0) begin
            queue_delete(churn[s].pop_front());
          end else begin
            queue_delete(fresh_key(s));
          end
        end
        default: begin
          case ((i / 64) % 4)
            0: queue_install(slice_keys[s][0], random32(), random_template(), 6'(random32()));
            1: queue_delete(fresh_key(s));
            2: queue_command({4'd9, 28'(random32()) & 28'hFFF_0000}, fresh_key(s), random32());
            default: queue_relocate(fresh_key(s), random32(), random_template(), 6'(random32()));
          endcase
        end
      endcase
    end
    ahb_drain();
    pushed = $realtime;

    // Each slice's window ends when its counters are read, right after the last push, so the slices are still busy.
    for (int s = 0; s < SLICES; s++) begin
      ids.push_back(ahb_issue(1'b0, ADDRESS_COUNTERS + 12'(16 * s + 8), 32'd0));
      ids.push_back(ahb_issue(1'b0, ADDRESS_COUNTERS + 12'(16 * s + 12), 32'd0));
    end
    slice_cycles = 0.0;
    finished_commands = 0;
    for (int s = 0; s < SLICES; s++) begin
      ahb_wait(ids[2 * s + 1]);
      slice_cycles += (ahb_time[ids[2 * s + 1]] - start) / core_period;
      finished_commands += ahb_data[ids[2 * s]] + ahb_data[ids[2 * s + 1]] - counted[s];
    end
    wait_commands_done(finished);
    feeding = 1'b0;
    record_egress = 1'b0;

    // figures
    per_kcycle = headers_per_kcycle(start, pushed);
    $display("FIGURE headers_per_kcycle %0d", per_kcycle);
    $display("FIGURE update_cycles_per_slice %0d", int'($ceil(slice_cycles / finished_commands)));
    note($sformatf("%0d commands pushed in %0.0f cycles, %0d finished by the counter reads, all by %0.0f cycles",
                   commands, (pushed - start) / core_period, finished_commands, (finished - start) / core_period));
  endtask

  // header formats
  task automatic run_formats();
    template_t template4;
    template_t template6;
    logic [31:0] key4;
    logic [31:0] key6;
    int cases;
    int lengths [12] = '{0, 1, 2, 7, 19, 20, 21, 23, 44, 100, 1400, 9000};

    // known case setup
    template4 = {96'h0, 32'hC633_6407, 16'd2152, 16'd2152, 8'hB8, 8'd64, 20'h0, 1'b0, 59'd0};
    template6 = {128'h2001_0DB8_0000_0000_0000_0000_0000_0002, 16'd40000, 16'd2152, 8'h28, 8'd255, 20'h12345, 1'b1,
                 59'd0};
    queue_template(0, template4);
    queue_template(1, template6);
    queue_source(128'h2001_0DB8_0000_0000_0000_0000_0000_0001, 32'hC000_0201);
    key4 = 32'h0000_1001;
    key6 = 32'h0000_2002;
    key_used[key4] = 1'b1;
    key_used[key6] = 1'b1;
    queue_install(key4, 32'hAABB_CCDD, 0, 6'd9);
    queue_install(key6, 32'h1122_3344, 1, 6'd5);
    templates4.push_back(0);
    templates6.push_back(1);
    commands_done();

    // known windows
    foreach (case_words[i]) begin
      case_words[i] = '0;
    end
    $readmemh("tests/cases/relay_windows.hex", case_words);
    cases = 0;
    for (int c = 0; c < CASES_MAX; c++) begin
      stimulus_t stimulus;
      if (case_words[3 * c + 2][31:0] == 32'd0) begin
        break;
      end
      stimulus = request(32'd0);
      stimulus.given = 1'b1;
      stimulus.window = case_words[3 * c];
      stimulus.meta_given = 1'b1;
      stimulus.meta = case_words[3 * c + 2][63:32];
      stimulus.fixed = 1'b1;
      stimulus.fixed_window = case_words[3 * c + 1];
      stimulus.fixed_status = case_words[3 * c + 2][31:0];
      stimulus.gap = 3;
      ingress_queue.push_back(stimulus);
      cases++;
    end
    if (cases == 0) begin
      fail("no known cases read from tests/cases/relay_windows.hex");
    end
    drain_headers();
    note($sformatf("%0d known windows checked", cases));

    // IPv4 and IPv6 next hops
    for (int s = 0; s < SLICES; s++) begin
      slice_keys[s].delete();
      for (int i = 0; i < 2; i++) begin
        logic [31:0] key;
        key = fresh_key(s);
        slice_keys[s].push_back(key);
        queue_install(key, random32(), i, 6'(random32()));
      end
    end
    commands_done();

    // directions and inner lengths
    for (int in6 = 0; in6 < 2; in6++) begin
      for (int out6 = 0; out6 < 2; out6++) begin
        foreach (lengths[i]) begin
          stimulus_t stimulus;
          stimulus = request(slice_keys[random_below(SLICES)][out6], in6, lengths[i]);
          stimulus.gap = random_below(3);
          ingress_queue.push_back(stimulus);
        end
      end
    end
    drain_headers();
    note("relays of every direction checked");

    // every format check
    for (int in6 = 0; in6 < 2; in6++) begin
      for (int check = 0; check < CHECK_PAIRING; check++) begin
        if (in6 == 1 && (check == CHECK_VERSION || check == CHECK_FRAGMENT)) begin
          continue;
        end
        ingress_queue.push_back(request(slice_keys[random_below(SLICES)][random_below(2)], in6, -1, check));
      end
    end

    // broken ing_last
    for (int pattern = 0; pattern < 3; pattern++) begin
      stimulus_t stimulus;
      stimulus = request(slice_keys[random_below(SLICES)][0]);
      stimulus.lasts = (pattern == 0) ? 2'b11 : (pattern == 1) ? 2'b00 : 2'b10;
      ingress_queue.push_back(stimulus);
    end

    // misses and split beats
    for (int i = 0; i < 16; i++) begin
      stimulus_t stimulus;
      stimulus = request(fresh_key(random_below(SLICES)));
      stimulus.split = random_below(4);
      ingress_queue.push_back(stimulus);
      stimulus = mixed_request(-1);
      stimulus.split = random_below(3);
      stimulus.gap = random_below(3);
      ingress_queue.push_back(stimulus);
    end
    drain_headers();
    note("malformed headers, misses and split beats checked");
  endtask

  // relocation under full traffic
  task automatic run_relocate();
    logic [7:0] epoch;
    logic [31:0] first_key;
    logic [31:0] second_key;
    first_key = slice_keys[2][0];
    second_key = slice_keys[5][1];

    for (int part = 0; part < 2; part++) begin
      if (part == 0) begin
        note("one session in every slot");
      end else begin
        note("two sessions in alternate slots");
      end
      fork
        send_stream(first_key, (part == 0) ? first_key : second_key, (part == 0) ? 360 : 300);
      join_none
      wait_cycles(40);
      for (int r = 0; r < 8; r++) begin
        logic [31:0] key;
        key = (part == 1 && r % 2 == 1) ? second_key : first_key;
        queue_relocate(key, random32(), (r % 2 == 0) ? templates6[0] : templates4[0], 6'(random32()));
        if (r == 3) begin
          queue_relocate(key, random32(), random_template(), 6'(random32()));
        end
        ahb_drain();
        wait_cycles(30 + random_below(50));
      end
      drain_headers();
    end

    // epoch wrap
    note("260 relocations back to back");
    epoch = session_of(first_key).epoch;
    fork
      send_stream(first_key, first_key, 1200);
    join_none
    for (int r = 0; r < 260; r++) begin
      queue_relocate(first_key, random32(), random_template(), 6'(random32()));
    end
    drain_headers();
    commands_done();
    wait_deadlines();
    send_key(first_key);
    drain_headers();
    if (session_of(first_key).epoch != epoch + 8'd4) begin
      fail($sformatf("bench: epoch %0d in the model after the relocations", session_of(first_key).epoch));
    end

    // other commands around relocations
    check_command_mix();
  endtask

  // compare model results of the last commands
  function automatic void expect_results(int first_outcome, logic [2:0] results [$], string what);
    if (outcomes.size() != first_outcome + results.size()) begin
      fail($sformatf("bench: %s left %0d outcomes in the model, not %0d", what, outcomes.size() - first_outcome,
                     results.size()));
      return;
    end
    foreach (results[i]) begin
      if (outcomes[first_outcome + i].result != results[i]) begin
        fail($sformatf("bench: %s, command %0d gives result %0d in the model, not %0d", what, i,
                       outcomes[first_outcome + i].result, results[i]));
      end
    end
  endfunction

  // Each command is pushed right behind the last on slice 0, under headers of the sessions it touches, so the
  // table update runs them back to back.
  task automatic check_command_mix();
    logic [31:0] relocated;
    logic [31:0] removed;
    logic [31:0] mover;
    logic [31:0] moved;
    logic [31:0] added [2];
    logic [31:0] mix [$];
    logic [2:0] results [$];
    outcome_t preview;
    int first_outcome;

    // keys of slice 0
    relocated = slice_keys[0][0];
    removed = slice_keys[0][1];
    added[0] = fresh_key(0);
    added[1] = fresh_key(0);

    // a candidate set whose install moves a session
    mover = fresh_key(0);
    fill_candidates(0, mover, 4'b0000);
    commands_done();
    wait_deadlines();
    preview = install(0, mover, 32'd0, 6'd0, 6'd0, 1'b0);
    moved = preview.moved_key;
    if (preview.result != RESULT_OK_MOVED) begin
      fail($sformatf("bench: candidate set of %h gives result %0d, not OK_MOVED", mover, preview.result));
    end
    note($sformatf("slice 0: relocations of %h among installs, a move of %h and deletes", relocated, moved));

    // relocations between installs, a move and deletes
    mix = '{relocated, removed, moved, relocated};
    fork
      send_cycle(mix, 240);
    join_none
    wait_cycles(30);
    first_outcome = outcomes.size();
    queue_relocate(relocated, random32(), random_template(), 6'(random32()));
    queue_install(added[0], random32(), random_template(), 6'(random32()));
    queue_relocate(relocated, random32(), random_template(), 6'(random32()));
    queue_install(mover, random32(), random_template(), 6'(random32()));
    queue_relocate(relocated, random32(), random_template(), 6'(random32()));
    queue_delete(removed);
    queue_relocate(relocated, random32(), random_template(), 6'(random32()));
    queue_install(added[1], random32(), random_template(), 6'(random32()));
    queue_delete(added[0]);
    queue_relocate(relocated, random32(), random_template(), 6'(random32()));
    ahb_drain();
    results = '{RESULT_OK, RESULT_OK, RESULT_OK, RESULT_OK_MOVED, RESULT_OK, RESULT_OK, RESULT_OK, RESULT_OK,
                RESULT_OK, RESULT_OK};
    expect_results(first_outcome, results, "the command mix");
    drain_headers();
    commands_done();
    wait_deadlines();

    // sessions after the mix
    mix = '{relocated, removed, mover, moved, added[0], added[1]};
    for (int i = 0; i < 12; i++) begin
      send_key(mix[i % mix.size()]);
    end
    drain_headers();
    note($sformatf("slice 0: epoch of %h at %0d after the mix", relocated, session_of(relocated).epoch));

    // delete with commands queued behind it
    mix = '{mover, relocated};
    fork
      send_cycle(mix, 120);
    join_none
    wait_cycles(20);
    first_outcome = outcomes.size();
    queue_delete(mover);
    queue_relocate(mover, random32(), random_template(), 6'(random32()));
    queue_install(mover, random32(), random_template(), 6'(random32()));
    ahb_drain();
    commands_done();

    // one command at a time, counts after each
    queue_delete(relocated);
    commands_done();
    queue_install(relocated, random32(), random_template(), 6'(random32()));
    commands_done();
    queue_delete(added[1]);
    commands_done();
    results = '{RESULT_OK, RESULT_NOT_FOUND, RESULT_OK, RESULT_OK, RESULT_OK, RESULT_OK};
    expect_results(first_outcome, results, "the deletes");
    drain_headers();
    wait_deadlines();

    // reinstalled sessions start again at zero
    for (int i = 0; i < 3; i++) begin
      send_key(mover);
      send_key(relocated);
      send_key(added[1]);
    end
    drain_headers();
    note("slice 0: deleted sessions miss, reinstalled ones start at sequence and epoch zero");
  endtask

  // displacement under full traffic
  task automatic run_displace();
    // The candidate sets of all eight slices take about 50 us, so the watchdog waits longer.
    watchdog_limit = 150000.0;

    for (int part = 0; part < 2; part++) begin
      logic [31:0] key;
      logic [31:0] moved;
      outcome_t preview;
      int slice;
      slice = (part == 0) ? 1 : 6;
      key = fresh_key(slice);

      // fill the candidate set
      fill_candidates(slice, key, (part == 0) ? 4'b0000 : 4'b0011);
      preview = install(slice, key, 32'd0, 6'd0, 6'd0, 1'b0);
      if (preview.result != RESULT_OK_MOVED) begin
        fail($sformatf("bench: candidate set of %h gives result %0d, not OK_MOVED", key, preview.result));
      end
      moved = preview.moved_key;
      note($sformatf("install of %h will move %h from way %0d to way %0d", key, moved, preview.moved_from,
                     preview.moved_to));
      commands_done();
      wait_deadlines();

      // moved session every slot
      fork
        send_stream(moved, moved, 200);
      join_none
      wait_cycles(60 + 7 * part);
      queue_install(key, random32(), random_template(), 6'(random32()));
      ahb_drain();
      drain_headers();

      // new session from zero
      commands_done();
      wait_deadlines();
      for (int i = 0; i < 6; i++) begin
        send_key(key);
        send_key(moved);
      end
      drain_headers();
    end

    // each occupant moved in turn, then FULL, in every slice
    for (int s = 0; s < SLICES; s++) begin
      logic [31:0] key;
      logic [31:0] moved;
      logic [31:0] follower;
      logic [31:0] mix [$];
      int target;
      for (int occupant = 0; occupant < WAYS; occupant++) begin
        int others [$];

        // target way turns with slice and occupant
        for (int v = 0; v < WAYS; v++) begin
          if (v != occupant) begin
            others.push_back(v);
          end
        end
        target = others[(s + occupant) % 3];
        prepare_displace(s, occupant, target, key, moved);
        note($sformatf("slice %0d: install of %h will move %h from way %0d to way %0d", s, key, moved, occupant,
                       target));
        commands_done();
        wait_deadlines();

        // Two other sessions share the stream, so that lookups of other places fall between the move and its
        // record copy.
        mix = '{moved, slice_keys[s][0], slice_keys[s][1]};
        fork
          send_cycle(mix, 60);
        join_none
        wait_cycles(20 + 5 * occupant);
        queue_install(key, random32(), random_template(), 6'(random32()));
        ahb_drain();
        drain_headers();

        // new session from zero
        commands_done();
        wait_deadlines();
        for (int i = 0; i < 3; i++) begin
          send_key(key);
          send_key(moved);
        end
        drain_headers();
      end

      // The last moved session stands in the next set, so FULL shows that it sits where the model put it.
      follower = key_for_place(s, target, way_index(target, moved));
      fill_candidates(s, follower, 4'b1111);
      commands_done();
      expect_failure(command_word0(OPCODE_INSTALL, 6'(s), 6'd0), follower, 32'h0BAD_0010 + 32'(s), RESULT_FULL,
                     $sformatf("install into a full set of slice %0d", s));
      check_failure_order(s, follower);
    end
  endtask

  // every slice at once
  task automatic run_columns();
    // slices in turn
    fork
      send_rotation(900, 4);
    join_none
    wait_cycles(50);

    // commands to every slice, counter reads
    fork
      for (int round = 0; round < 3; round++) begin
        for (int s = 0; s < SLICES; s++) begin
          queue_relocate(slice_keys[s][round], random32(), random_template(), 6'(random32()));
          queue_install(fresh_key(s), random32(), random_template(), 6'(random32()));
        end
        if (round == 1) begin
          queue_template(2, make_template(1'b0));
        end
        ahb_drain();
        wait_cycles(120);
      end
      read_counts_in_traffic();
    join
    drain_headers();
  endtask

  // A count read in traffic lies between the headers gone out before the access and those taken in by its end.
  task automatic read_counts_in_traffic();
    int reads;
    int inside_count;
    reads = 0;
    inside_count = 0;
    while (streams_running > 0) begin
      int slice;
      int id;
      logic [31:0] low;
      logic [31:0] high;
      slice = reads % SLICES;
      low = header_count[slice];
      id = ahb_issue(1'b0, ADDRESS_COUNTERS + 12'(16 * slice), 32'd0);
      ahb_wait(id);
      high = accepted_count[slice];
      if (ahb_error[id] || ahb_data[id] < low || ahb_data[id] > high) begin
        fail($sformatf("HDR_COUNT[%0d] read %0d (%s), headers out before the read %0d, taken in by its end %0d",
                       slice, ahb_data[id], response_name(ahb_error[id]), low, high));
      end
      if (high > low) begin
        inside_count++;
      end
      reads++;
    end
    note($sformatf("%0d HDR_COUNT reads during traffic, %0d with headers of the slice inside", reads,
                   inside_count));
    if (inside_count == 0) begin
      fail("bench: no HDR_COUNT read met headers of its slice inside the engine");
    end
  endtask

  // one failing command
  task automatic expect_failure(logic [31:0] word0, logic [31:0] key, logic [31:0] word2, logic [2:0] result,
                               string what);
    outcome_t outcome;
    logic [31:0] value;
    push_command(word0, key, word2);
    outcome = outcomes[$];
    if (outcome.result != result) begin
      fail($sformatf("bench: %s gives result %0d in the model, not %0d", what, outcome.result, result));
    end
    commands_done();
    read_register(ADDRESS_FAIL_COUNT, value);
    if (value !== fail_count) begin
      fail($sformatf("%s: FAIL_COUNT %0d, model %0d", what, value, fail_count));
    end
    read_register(ADDRESS_FAIL_CMD, value);
    if (value !== fail_word({word0, key, word2}, outcome)) begin
      fail($sformatf("%s: FAIL_CMD %h, model %h", what, value, fail_word({word0, key, word2}, outcome)));
    end
    read_register(ADDRESS_FAIL_KEY, value);
    if (value !== key) begin
      fail($sformatf("%s: FAIL_KEY %h, model %h", what, value, key));
    end
    note($sformatf("%s: result %0d logged", what, result));
  endtask

  // step along the expected log values
  function automatic bit log_advance(logic [31:0] value, logic [31:0] expected [$], inout int position);
    for (int p = position; p < expected.size(); p++) begin
      if (value === expected[p]) begin
        position = p;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // The slow FULL install is still running when the next failure reaches the slice, and the log reads between
  // the failures must step forward in push order.
  task automatic check_failure_order(int slice, logic [31:0] full_key);
    logic [95:0] commands [4];
    logic [2:0] results [4] = '{RESULT_FULL, RESULT_EXISTS, RESULT_NOT_FOUND, RESULT_BAD_OPCODE};
    logic [31:0] expected_words [$];
    logic [31:0] expected_keys [$];
    logic [31:0] present;
    logic [31:0] value;
    int read_ids [$];
    int word_position;
    int key_position;
    int steps_seen;
    int first_outcome;

    // commands and the log they leave
    present = slice_keys[slice][0];
    commands[0] = {command_word0(OPCODE_INSTALL, 6'd5, 6'd1), full_key, 32'h0BAD_1000};
    commands[1] = {command_word0(OPCODE_INSTALL, 6'd6, 6'd2), present, 32'h0BAD_1001};
    commands[2] = {command_word0(OPCODE_DELETE, 6'd7, 6'd3), fresh_key(slice), 32'h0BAD_1002};
    commands[3] = {4'd9, 6'd8, 6'd4, 16'd0, fresh_key(slice), 32'h0BAD_1003};
    read_register(ADDRESS_FAIL_CMD, value);
    expected_words.push_back(value);
    read_register(ADDRESS_FAIL_KEY, value);
    expected_keys.push_back(value);
    first_outcome = outcomes.size();

    // two pushes, reads, two more, reads
    for (int pair = 0; pair < 2; pair++) begin
      for (int c = 2 * pair; c < 2 * pair + 2; c++) begin
        queue_command(commands[c][95:64], commands[c][63:32], commands[c][31:0]);
      end
      for (int i = 0; i < 4; i++) begin
        read_ids.push_back(ahb_issue(1'b0, ADDRESS_FAIL_CMD, 32'd0));
        read_ids.push_back(ahb_issue(1'b0, ADDRESS_FAIL_KEY, 32'd0));
      end
    end
    ahb_drain();
    commands_done();

    // results in the model
    for (int c = 0; c < 4; c++) begin
      outcome_t outcome;
      outcome = outcomes[first_outcome + c];
      if (outcome.result != results[c]) begin
        fail($sformatf("bench: failing command %0d gives result %0d in the model, not %0d", c, outcome.result,
                       results[c]));
      end
      expected_words.push_back(fail_word(commands[c], outcome));
      expected_keys.push_back(commands[c][63:32]);
    end

    // reads in bus order
    word_position = 0;
    key_position = 0;
    steps_seen = 0;
    foreach (read_ids[i]) begin
      int previous;
      bit word_read;
      word_read = i % 2 == 0;
      value = ahb_data[read_ids[i]];
      if (ahb_error[read_ids[i]]) begin
        fail($sformatf("slice %0d: failure log read got ERROR", slice));
        continue;
      end
      previous = word_read ? word_position : key_position;
      if (word_read && !log_advance(value, expected_words, word_position)) begin
        fail($sformatf("slice %0d: FAIL_CMD read %h after %h, out of the push order", slice, value,
                       expected_words[word_position]));
      end
      if (!word_read && !log_advance(value, expected_keys, key_position)) begin
        fail($sformatf("slice %0d: FAIL_KEY read %h after %h, out of the push order", slice, value,
                       expected_keys[key_position]));
      end
      if ((word_read ? word_position : key_position) != previous) begin
        steps_seen++;
      end
    end

    // last failure stands
    read_register(ADDRESS_FAIL_CMD, value);
    if (value !== expected_words[4]) begin
      fail($sformatf("slice %0d: FAIL_CMD %h after four failures, model %h", slice, value, expected_words[4]));
    end
    read_register(ADDRESS_FAIL_KEY, value);
    if (value !== expected_keys[4]) begin
      fail($sformatf("slice %0d: FAIL_KEY %h after four failures, model %h", slice, value, expected_keys[4]));
    end
    note($sformatf("slice %0d: four failures logged in push order, %0d steps seen by the reads between", slice,
                   steps_seen));
  endtask

  // result codes
  task automatic run_table();
    logic [31:0] key;
    logic [31:0] moved;
    logic [31:0] follower;
    int moved_way;
    logic [31:0] old_key;
    logic [31:0] new_key;
    outcome_t preview;
    int way;
    logic [31:0] way_keys [SLICES][$];
    real normal_period;

    // OK_MOVED
    key = fresh_key(3);
    fill_candidates(3, key, 4'b0001);
    preview = install(3, key, 32'd0, 6'd0, 6'd0, 1'b0);
    note($sformatf("install of %h: model result %0d", key, preview.result));
    queue_install(key, random32(), random_template(), 6'(random32()));
    commands_done();
    if (outcomes[$].result != RESULT_OK_MOVED) begin
      fail("bench: the first install did not move a session");
    end
    wait_deadlines();
    moved = outcomes[$].moved_key;
    moved_way = outcomes[$].moved_to;
    send_key(key);
    send_key(moved);
    drain_headers();

    // The next set holds the moved session where it went, so FULL shows that it moved as the model says.
    follower = key_for_place(3, moved_way, way_index(moved_way, moved));
    fill_candidates(3, follower, 4'b1111);
    commands_done();
    expect_failure(command_word0(OPCODE_INSTALL, 6'd1, 6'd0), follower, 32'h0BAD_0000, RESULT_FULL,
                   "install into a full set holding the moved session");

    // every occupant blocked: FULL
    key = fresh_key(4);
    fill_candidates(4, key, 4'b1111);
    commands_done();
    expect_failure(command_word0(OPCODE_INSTALL, 6'd1, 6'd0), key, 32'h0BAD_0001, RESULT_FULL,
                   "install into a full set");
    wait_deadlines();
    send_key(key);
    drain_headers();

    // present and missing keys
    expect_failure(command_word0(OPCODE_INSTALL, 6'd2, 6'd1), slice_keys[0][0], 32'h0BAD_0002, RESULT_EXISTS,
                   "install of a present key");
    expect_failure(command_word0(OPCODE_DELETE, 6'd3, 6'd2), fresh_key(5), 32'h0BAD_0003, RESULT_NOT_FOUND,
                   "delete of a missing key");
    expect_failure(command_word0(OPCODE_RELOCATE, 6'd4, 6'd3), fresh_key(6), 32'h0BAD_0004, RESULT_NOT_FOUND,
                   "relocate of a missing key");
    foreach (slice_keys[s]) begin
      if (s < 4) begin
        logic [3:0] opcode;
        opcode = (s == 0) ? 4'd0 : (s == 1) ? 4'd7 : (s == 2) ? 4'd8 : 4'd15;
        expect_failure({opcode, 6'(s), 6'(s), 16'd0}, slice_keys[7 - s][1], 32'h0BAD_0005, RESULT_BAD_OPCODE,
                       $sformatf("opcode %0d", opcode));
      end
    end
    wait_deadlines();
    send_key(slice_keys[0][0]);
    drain_headers();

    // same place, new key
    old_key = slice_keys[2][1];
    way = find_way(2, old_key);
    for (int i = 0; i < 5; i++) begin
      send_key(old_key);
    end
    queue_relocate(old_key, random32(), random_template(), 6'(random32()));
    commands_done();
    wait_deadlines();
    send_key(old_key);
    drain_headers();
    queue_delete(old_key);
    ahb_drain();
    new_key = key_for_place(2, way, way_index(way, old_key));
    for (int v = 0; v < way; v++) begin
      if (!place(2, v, int'(way_index(v, new_key))).valid) begin
        occupy(2, v, way_index(v, new_key));
      end
    end
    queue_install(new_key, random32(), random_template(), 6'(random32()));
    commands_done();
    if (find_way(2, new_key) != way) begin
      fail("bench: the replacing key did not take the deleted place");
    end
    wait_deadlines();
    for (int i = 0; i < 4; i++) begin
      send_key(new_key);
      send_key(old_key);
    end
    drain_headers();
    note("replacing session started at sequence zero");

    // a live session in every way of every slice
    for (int s = 0; s < SLICES; s++) begin
      fill_ways(s, way_keys[s]);
    end
    commands_done();
    wait_deadlines();
    for (int round = 0; round < 3; round++) begin
      for (int s = 0; s < SLICES; s++) begin
        foreach (way_keys[s][w]) begin
          send_key(way_keys[s][w]);
        end
      end
    end
    drain_headers();
    note("sessions in ways 0 to 3 of every slice relayed three times each");

    // The clocks are asynchronous, so register reads must also hold with the core clock slower than the fabric's.
    commands_done();
    normal_period = core_period;
    core_period = 10.0;
    wait_cycles(2);
    note("core clock slowed to 10 ns for back-to-back register reads");
    check_counters();
    core_period = normal_period;
    wait_cycles(2);
    note($sformatf("core clock back to %0.3f ns", core_period));
  endtask

  // egress stop and release
  task automatic run_backpressure();
    int held;
    int cycles;

    // fill the buffer
    ready_mode = READY_LOW;
    wait_cycles(4);
    feeding = 1'b1;
    fork
      feed();
    join_none
    cycles = 0;
    while (cycles < 300) begin
      @(posedge core_clk);
      cycles = (ing_ready === 1'b1) ? 0 : cycles + 1;
      if (cycles == 60) begin
        break;
      end
    end
    held = flight.size();
    note($sformatf("ingress stopped with %0d headers inside", held));
    if (held != BUFFER_HEADERS) begin
      fail($sformatf("%0d headers accepted with egress stopped, the buffer holds %0d", held, BUFFER_HEADERS));
    end

    // random egr_ready
    ready_mode = READY_HIGH;
    wait_cycles(100);
    ready_mode = READY_RANDOM;
    for (int phase = 0; phase < 4; phase++) begin
      ready_percent = (phase == 0) ? 10 : (phase == 1) ? 50 : (phase == 2) ? 90 : 30;
      for (int s = 0; s < SLICES; s++) begin
        queue_relocate(slice_keys[s][phase], random32(), random_template(), 6'(random32()));
      end
      wait_cycles(250);
    end
  endtask

  // core reset alone
  task automatic run_core_reset();
    int waits;
    logic [31:0] value;
    logic [31:0] lost [$];
    bit error;
    int id;

    // traffic and commands
    feeding = 1'b1;
    fork
      feed();
    join_none
    wait_cycles(80);
    for (int i = 0; i < 24; i++) begin
      logic [31:0] key;
      key = fresh_key(i % SLICES);
      lost.push_back(key);
      queue_install(key, random32(), random_template(), 6'(random32()));
    end
    repeat (12) @(posedge fab_clk);

    // reset mid-traffic
    assert_core_reset();
    feeding = 1'b0;
    ahb_drain();

    // accesses during reset
    repeat (12) @(posedge fab_clk);
    ahb_read(ADDRESS_ID, value, error);
    ahb_read(ADDRESS_FAIL_COUNT, value, error);
    if (!error) begin
      fail("FAIL_COUNT read during the core reset got OKAY");
    end
    write_expect(ADDRESS_CMD0, command_word0(OPCODE_INSTALL, 6'd0, 6'd0), 1'b1, "CMD0 during the core reset");
    write_expect(ADDRESS_CMD2, 32'd0, 1'b1, "CMD2 during the core reset");
    ahb_read(ADDRESS_COUNTERS, value, error);
    if (!error) begin
      fail("HDR_COUNT read during the core reset got OKAY");
    end
    ahb_read(ADDRESS_STATUS, value, error);
    wait_cycles(40);
    release_core_reset();

    // first access after release
    id = ahb_issue(1'b0, ADDRESS_STATUS, 32'd0, 1'b1);
    void'(ahb_issue(1'b0, ADDRESS_FAIL_COUNT, 32'd0));
    ahb_wait(id + 1);
    if (ahb_error[id + 1] || ahb_data[id + 1] !== 32'd0) begin
      fail($sformatf("first access after the core reset: %s, data %h", response_name(ahb_error[id + 1]),
                     ahb_data[id + 1]));
    end
    note("first access after STATUS bit 0 was set is taken");

    // pushes during clear
    status_full_seen = 1'b0;
    waits = write_waits;
    for (int s = 0; s < SLICES; s++) begin
      slice_keys[s].delete();
    end
    for (int i = 0; i < 24; i++) begin
      logic [31:0] key;
      key = fresh_key((i < 8) ? i : 5);
      slice_keys[(i < 8) ? i : 5].push_back(key);
      queue_install(key, random32(), random_template(), 6'(random32()));
      void'(ahb_issue(1'b0, ADDRESS_STATUS, 32'd0));
      void'(ahb_issue(1'b0, ADDRESS_STATUS, 32'd0));
    end
    ahb_drain();
    note($sformatf("24 installs during the table clear: %0d write wait states", write_waits - waits));
    if (write_waits > waits && !status_full_seen) begin
      fail("pushes waited, but STATUS never showed the command FIFO full between them");
    end

    // first beat when ing_ready rises
    while (ready_watch) begin
      @(posedge core_clk);
    end
    drain_headers();

    // no replay
    wait_cycles(SLICES * COMMAND_CYCLES);
    commands_done();
    foreach (lost[i]) begin
      send_key(lost[i]);
    end
    drain_headers();

    check_reset_after_second_beat();
    check_broadcast_reset();

    // engine works as before
    install_sessions(2);
    commands_done();
    wait_deadlines();
    feeding = 1'b1;
    fork
      feed();
    join_none
    wait_cycles(300);
  endtask

  // A reset 0.3 ns after an edge that took a second beat must take neither the first beat then on offer nor an
  // egress beat, so the source resends that first beat after the clear and pairing starts afresh.
  task automatic check_reset_after_second_beat();
    bit cut;

    // run traffic at the full rate
    feeding = 1'b1;
    fork
      feed();
    join_none
    wait_cycles(60);

    // reset after a second beat
    cut = 1'b0;
    for (int i = 0; i < 200 && !cut; i++) begin
      @(posedge core_clk);
      #(core_period * 0.3);
      if (second_beat_cycle == core_cycle && egress_taken_cycle == core_cycle && egr_ready === 1'b1 &&
          ing_valid === 1'b1 && ing_last === 1'b0) begin
        core_rst_n = 1'b0;
        cut = 1'b1;
      end
    end
    feeding = 1'b0;
    if (!cut) begin
      fail("bench: no edge of the traffic took a second beat and an egress beat together");
      return;
    end
    note($sformatf("core reset 0.3 ns after a second beat, the first beat of %h on offer", ingress_current.key));

    // release and drain
    repeat (20) @(posedge core_clk);
    release_core_reset();
    wait_core_running();
    while (ready_watch) begin
      @(posedge core_clk);
    end
    drain_headers();
    note("headers after the reset relayed from the held first beat on");
  endtask

  // Sixteen keys of one slice share all four places, since the way hashes leave four bits of the scrambled key
  // free; four of them fill the places and every install of the others probes each occupant and ends FULL.
  function automatic void find_shared_keys(int slice);
    logic [7:0] targets [4];
    logic [31:0] key;
    bit taken;

    // pick a key with free places
    do begin
      key = fresh_key(slice);
      taken = 1'b0;
      for (int w = 0; w < WAYS; w++) begin
        targets[w] = way_index(w, key);
        taken |= place(slice, w, int'(targets[w])).valid;
      end
    end while (taken);
    shared_keys.delete();
    shared_keys.push_back(key);

    // solve for the other fifteen
    for (int attempt = 0; attempt < 1000 && shared_keys.size() < 16; attempt++) begin
      if (solve_key(slice, 4'b1111, targets, key) && !key_used.exists(key)) begin
        key_used[key] = 1'b1;
        shared_keys.push_back(key);
      end
    end
    if (shared_keys.size() < 16) begin
      fail($sformatf("bench: only %0d keys of slice %0d share four places", shared_keys.size(), slice));
    end
  endfunction

  // fill the shared places
  function automatic void queue_occupants();
    for (int i = 0; i < WAYS; i++) begin
      queue_install(shared_keys[i], random32(), random_template(), 6'(random32()));
    end
  endfunction

  // one broadcast across a core reset
  task automatic broadcast_across_reset(string what, logic [3:0] opcode, bit busy, int offset, output int newer);
    template_t staged;
    template_t changed;
    template_t seen;
    logic [63:0] slot_data;
    string slices_new;

    // check the installs end FULL
    if (busy && install(BUSY_SLICE, shared_keys[WAYS], 32'd0, 6'd0, 6'd0, 1'b0).result != RESULT_FULL) begin
      fail("bench: the installs behind the broadcast would not end FULL");
    end

    // push at the port's full rate
    staged = make_template(random32() > 32'h8000_0000);
    for (int slot = 0; slot < 4; slot++) begin
      queue_stage(slot, staged[255 - 64 * slot -: 64]);
    end
    if (busy) begin
      for (int i = WAYS; i < shared_keys.size(); i++) begin
        queue_install(shared_keys[i], random32(), random_template(), 6'(random32()));
      end
    end
    changed = staged;
    if (opcode == OPCODE_STAGE) begin
      slot_data = {random32(), random32()};
      changed[127:64] = slot_data;
      queue_stage(2, slot_data);
    end else begin
      queue_command(command_word0(OPCODE_COMMIT_TEMPLATE, 6'(random32()), 6'(SWEPT_TEMPLATE)), random32(),
                    random32());
    end
    ahb_drain();

    // reset after the chosen edge
    while (core_cycle < push_cycle + offset) begin
      @(posedge core_clk);
      #(core_period * 0.3);
    end
    core_rst_n = 1'b0;
    repeat (20) @(posedge core_clk);
    release_core_reset();
    wait_core_running();
    while (ready_watch) begin
      @(posedge core_clk);
    end

    // Mark the staging registers known and allow either value in the commit, since they keep their content
    // through the reset, with or without the cut stage.
    if (opcode == OPCODE_STAGE) begin
      for (int s = 0; s < SLICES; s++) begin
        staging_known[s] = 4'hF;
      end
      queue_command(command_word0(OPCODE_COMMIT_TEMPLATE, 6'(random32()), 6'(SWEPT_TEMPLATE)), random32(),
                    random32());
      ahb_drain();
      for (int s = 0; s < SLICES; s++) begin
        template_version_t version;
        version.value = staged;
        version.known = 1'b1;
        version.deadline = NEVER;
        template_history[s][SWEPT_TEMPLATE].push_back(version);
        template_held[s] = staged;
      end
    end

    // install and probe each slice
    for (int s = 0; s < SLICES; s++) begin
      queue_install(probe_keys[s], random32(), SWEPT_TEMPLATE, 6'(random32()));
    end
    queue_occupants();
    commands_done();
    wait_deadlines();
    for (int s = 0; s < SLICES; s++) begin
      send_key(probe_keys[s]);
    end
    drain_headers();

    // compare the slices
    newer = 0;
    slices_new = "";
    for (int s = 0; s < SLICES; s++) begin
      seen = template_history[s][SWEPT_TEMPLATE][template_seen[s][SWEPT_TEMPLATE]].value;
      if (seen === changed) begin
        newer++;
        slices_new = {slices_new, $sformatf(" %0d", s)};
      end else if (seen !== template_held[s]) begin
        fail($sformatf("%s: slice %0d holds neither the old nor the new template %0d", what, s, SWEPT_TEMPLATE));
      end
      template_held[s] = seen;
    end
    if (newer != 0 && newer != SLICES) begin
      fail($sformatf("%s, core reset %0d cycles after the last push: template %0d new in slices%s only", what,
                     offset, SWEPT_TEMPLATE, slices_new));
    end
  endtask

  // A core reset at any cycle must leave every slice with the same templates, so a broadcast reaches all slices
  // or none. Each sweep runs from before the broadcast lands to after it, one cycle apart around the landing.
  task automatic check_broadcast_reset();
    string kinds [3] = '{"commit behind a busy slice", "commit with every slice idle",
                         "stage cut, commit after the clear"};
    int offsets [3][$];
    int newer;

    // The sweeps take about 40 us, so the watchdog waits longer.
    watchdog_limit = 100000.0;

    // list the reset offsets
    for (int i = 84; i <= 89; i++) begin
      offsets[0].push_back(i);
    end
    offsets[0].push_back(100);
    offsets[0].push_back(116);
    for (int i = 130; i <= 144; i++) begin
      offsets[0].push_back(i);
    end
    for (int i = 3; i <= 11; i++) begin
      offsets[1].push_back(i);
    end
    offsets[2] = '{86, 88, 112};
    for (int i = 132; i <= 142; i++) begin
      offsets[2].push_back(i);
    end

    // prepare keys and places
    find_shared_keys(BUSY_SLICE);
    for (int s = 0; s < SLICES; s++) begin
      do begin
        probe_keys[s] = fresh_key(s);
      end while (s == BUSY_SLICE && way_index(0, probe_keys[s]) == way_index(0, shared_keys[0]));
      template_held[s] = templates[s][SWEPT_TEMPLATE];
    end
    queue_occupants();
    commands_done();

    // sweep each kind
    for (int kind = 0; kind < 3; kind++) begin
      string all_old;
      string all_new;
      all_old = "";
      all_new = "";
      foreach (offsets[kind][i]) begin
        broadcast_across_reset(kinds[kind], (kind == 2) ? OPCODE_STAGE : OPCODE_COMMIT_TEMPLATE, kind != 1,
                               offsets[kind][i], newer);
        if (newer == 0) begin
          all_old = {all_old, $sformatf(" %0d", offsets[kind][i])};
        end else if (newer == SLICES) begin
          all_new = {all_new, $sformatf(" %0d", offsets[kind][i])};
        end
      end
      note($sformatf("%s: all old after a reset at%s; all new at%s", kinds[kind], all_old, all_new));
    end
  endtask

  // fabric reset alone
  task automatic run_fab_reset();
    logic [31:0] ok_after;
    int waits;
    logic [31:0] probe_keys [$];
    int first_id;
    int executed;

    // traffic without stall
    feeding = 1'b1;
    fork
      feed();
    join_none
    wait_cycles(60);
    ready_low_watch = 1'b1;

    // command before reset
    queue_relocate(slice_keys[3][0], random32(), random_template(), 6'(random32()));
    commands_done();

    // half command, reset, reads
    write_expect(ADDRESS_CMD0, command_word0(OPCODE_INSTALL, 6'd1, 6'd1), 1'b0, "CMD0 before the fabric reset");
    write_expect(ADDRESS_CMD1, fresh_key(1), 1'b0, "CMD1 before the fabric reset");
    assert_fab_reset();
    repeat (6) @(posedge fab_clk);
    first_id = ahb_next_id;
    for (int i = 0; i < 7; i++) begin
      void'(ahb_issue(1'b0, ADDRESS_ID, 32'd0));
    end
    repeat (2) @(posedge fab_clk);
    release_fab_reset();
    ahb_drain();
    for (int id = first_id; id < first_id + 7; id++) begin
      note($sformatf("ID read sampled at fabric edge %0d after the release returned %h", ahb_edges[id], ahb_data[id]));
    end
    if (!(ahb_edges[first_id] == 0 && ahb_edges[first_id + 6] >= 3)) begin
      fail("bench: the reads did not straddle the fabric reset release");
    end

    // the half command is gone
    wait_core_running();
    write_expect(ADDRESS_CMD2, 32'h0000_0001, 1'b1, "CMD2 after the fabric reset");

    wait_cycles(200);
    ready_low_watch = 1'b0;
    if (ready_low_cycles != 0) begin
      fail($sformatf("ing_ready low for %0d cycles around the fabric reset", ready_low_cycles));
    end

    // Commands pushed during the table clear fill the FIFO, and the reset lands on a push that waits for room.
    feeding = 1'b0;
    drain_headers();
    core_reset_pulse(4);
    wait_core_running();
    waits = write_waits;
    defer_pushes = 1'b1;
    for (int i = 0; i < 28; i++) begin
      probe_keys.push_back(fresh_key(3));
      queue_install(probe_keys[i], random32(), random_template(), 6'(random32()));
    end
    while (write_waits < waits + 4 && ahb_queue.size() > 0) begin
      @(posedge fab_clk);
    end
    #(FAB_PERIOD * 0.3);
    fab_rst_n = 1'b0;
    ahb_queue.delete();
    note($sformatf("fabric reset during a push that waits, %0d wait states", write_waits - waits));
    ahb_drain();
    defer_pushes = 1'b0;
    repeat (3) @(posedge fab_clk);
    release_fab_reset();
    repeat (4) @(posedge fab_clk);
    wait_core_running();
    while (ready_watch) begin
      @(posedge core_clk);
    end

    // ran installs, in order
    wait_cycles(deferred.size() * COMMAND_CYCLES);
    read_register(ADDRESS_COUNTERS + 12'(16 * 3 + 8), ok_after);
    executed = int'(ok_after);
    note($sformatf("%0d of %0d installs pushed behind the table clear ran, %0d were not pushed", executed,
                   deferred.size(), probe_keys.size() - deferred.size()));
    if (executed > deferred.size()) begin
      fail($sformatf("slice 3 counted %0d commands, %0d were pushed", executed, deferred.size()));
    end else begin
      for (int i = 0; i < executed; i++) begin
        apply_command(deferred[i].command, deferred[i].pushed);
      end
    end
    deferred.delete();
    wait_cycles(300);
    commands_done();
    wait_deadlines();
    foreach (probe_keys[i]) begin
      send_key(probe_keys[i]);
    end
    drain_headers();
  endtask

  // command word record
  task automatic run_command_framing();
    realtime start;
    int waits;
    logic [31:0] key;
    logic [31:0] other;
    logic [31:0] value;
    logic [11:0] quiet_addresses [9] = '{ADDRESS_CMD0, ADDRESS_CMD1, ADDRESS_CMD2, 12'h00C, 12'h01C, 12'h040, 12'h0FC,
                                          12'h180, 12'hFFC};
    bit error;

    // other slave traffic
    other_percent = 25;

    // core reset between words
    key = fresh_key(1);
    write_expect(ADDRESS_CMD0, command_word0(OPCODE_INSTALL, 6'd1, 6'd0), 1'b0, "CMD0");
    assert_core_reset();
    repeat (12) @(posedge fab_clk);
    write_expect(ADDRESS_CMD1, key, 1'b1, "CMD1 during the core reset");
    wait_cycles(20);
    release_core_reset();
    wait_core_running();
    write_expect(ADDRESS_CMD2, 32'h1111_0001, 1'b1, "CMD2 after a core reset cut the command");
    while (ready_watch) begin
      @(posedge core_clk);
    end

    // core reset after two words
    write_expect(ADDRESS_CMD0, command_word0(OPCODE_INSTALL, 6'd1, 6'd0), 1'b0, "CMD0");
    write_expect(ADDRESS_CMD1, key, 1'b0, "CMD1");
    core_reset_pulse(30);
    wait_core_running();
    write_expect(ADDRESS_CMD2, 32'h1111_0002, 1'b1, "CMD2 after a core reset between words");
    while (ready_watch) begin
      @(posedge core_clk);
    end
    load_templates(4);
    install_sessions(2);
    commands_done();

    // fabric reset after two words
    write_expect(ADDRESS_CMD0, command_word0(OPCODE_INSTALL, 6'd1, 6'd0), 1'b0, "CMD0");
    write_expect(ADDRESS_CMD1, key, 1'b0, "CMD1");
    assert_fab_reset();
    repeat (4) @(posedge fab_clk);
    release_fab_reset();
    repeat (3) @(posedge fab_clk);
    wait_core_running();
    write_expect(ADDRESS_CMD2, 32'h1111_0003, 1'b1, "CMD2 after a fabric reset between words");

    // CMD2 with a word missing
    push_command(command_word0(OPCODE_INSTALL, 6'd2, 6'd1), key, 32'h2222_0001);
    write_expect(ADDRESS_CMD1, fresh_key(2), 1'b0, "CMD1 alone");
    write_expect(ADDRESS_CMD2, 32'h2222_0002, 1'b1, "CMD2 without CMD0");
    write_expect(ADDRESS_CMD0, command_word0(OPCODE_DELETE, 6'd0, 6'd0), 1'b0, "CMD0 alone");
    write_expect(ADDRESS_CMD2, 32'h2222_0003, 1'b1, "CMD2 without CMD1");
    write_expect(ADDRESS_CMD1, key, 1'b0, "CMD1 after the ERROR");
    write_expect(ADDRESS_CMD2, 32'h2222_0004, 1'b1, "CMD2 after an ERROR cleared CMD0");

    // order, rewrite, size
    other = fresh_key(4);
    write_expect(ADDRESS_CMD1, fresh_key(4), 1'b0, "CMD1 first");
    write_expect(ADDRESS_CMD0, command_word0(OPCODE_DELETE, 6'd0, 6'd0), 1'b0, "CMD0 second");
    begin
      int id;
      id = ahb_issue(1'b1, ADDRESS_CMD0, command_word0(OPCODE_INSTALL, 6'd7, 6'd3), 1'b0, 2'b10, 3'd0);
      ahb_wait(id);
      id = ahb_issue(1'b1, ADDRESS_CMD1, other, 1'b0, 2'b10, 3'd1);
      ahb_wait(id);
    end
    write_expect(ADDRESS_CMD2, 32'h3333_0001, 1'b0, "CMD2 after words in any order");
    commands_done();
    wait_deadlines();
    send_key(other);
    send_key(key);
    drain_headers();

    // quiet addresses
    foreach (quiet_addresses[i]) begin
      ahb_read(quiet_addresses[i], value, error);
    end
    write_expect(ADDRESS_ID, 32'hFFFF_FFFF, 1'b0, "write to ID");
    write_expect(12'h0FC, 32'hFFFF_FFFF, 1'b0, "write to an unmapped address");
    write_expect(ADDRESS_FAIL_COUNT, 32'hFFFF_FFFF, 1'b0, "write to FAIL_COUNT");
    write_expect(ADDRESS_COUNTERS, 32'hFFFF_FFFF, 1'b0, "write to HDR_COUNT");
    ahb_read(ADDRESS_ID, value, error);
    ahb_read(ADDRESS_CONFIG, value, error);

    // burst into one slice
    start = $realtime;
    waits = write_waits;
    for (int i = 0; i < 160; i++) begin
      queue_relocate(slice_keys[6][i % 2], random32(), random_template(), 6'(random32()));
    end
    ahb_drain();
    note($sformatf("160 commands to one slice pushed in %0.0f cycles with %0d write wait states",
                   ($realtime - start) / core_period, write_waits - waits));
    commands_done();
    note($sformatf("160 commands to one slice finished within %0.0f cycles", ($realtime - start) / core_period));
    wait_deadlines();
    send_key(slice_keys[6][0]);
    send_key(slice_keys[6][1]);
  endtask

  // commits under traffic
  task automatic run_templates();
    logic [31:0] metas [4] = '{32'hFFFF_FFFF, 32'h8000_0001, 32'h0000_0000, 32'h7FFF_FFFE};
    other_percent = 25;

    // metadata with every bit used
    foreach (metas[i]) begin
      stimulus_t stimulus;
      stimulus = request(slice_keys[i][0], i % 2);
      stimulus.meta_given = 1'b1;
      stimulus.meta = metas[i];
      ingress_queue.push_back(stimulus);
    end
    drain_headers();

    // traffic during commits
    feeding = 1'b1;
    fork
      feed();
    join_none
    wait_cycles(60);
    for (int round = 0; round < 4; round++) begin
      template_t value;

      // later stage stands
      value = make_template(round % 2 == 0);
      queue_stage(1, {random32(), random32()});
      queue_template(round % 4, value);
      ahb_drain();
      wait_cycles(60 + random_below(40));
      queue_source({random32(), random32(), random32(), random32()}, random32());
      ahb_drain();
      wait_cycles(60 + random_below(40));
    end

    // templates across the index range
    feeding = 1'b0;
    drain_headers();
    check_template_indexes();
  endtask

  // Every index bit is set in some of these templates and clear in others, and each holds its own random
  // content, so a header that reads the template at a wrong index cannot match the model.
  task automatic check_template_indexes();
    int indexes [8] = '{8, 16, 32, 63, 42, 21, 12, 51};

    // write the templates
    foreach (indexes[i]) begin
      queue_template(indexes[i], make_template(i % 2 == 1));
    end
    ahb_drain();

    // move the sessions onto them, half at a time
    for (int round = 0; round < 2; round++) begin
      for (int s = 0; s < SLICES; s++) begin
        foreach (slice_keys[s][j]) begin
          queue_relocate(slice_keys[s][j], random32(), indexes[(4 * round + j + s) % 8], 6'(random32()));
        end
      end
      commands_done();
      wait_deadlines();

      // two headers per session
      for (int s = 0; s < SLICES; s++) begin
        foreach (slice_keys[s][j]) begin
          send_key(slice_keys[s][j]);
          send_key(slice_keys[s][j]);
        end
      end
      drain_headers();
      note($sformatf("round %0d: every session relayed on a template of the spread set", round));
    end
  endtask

  // session by IP version
  function automatic logic [31:0] key_with_template(bit ipv6);
    for (int s = 0; s < SLICES; s++) begin
      foreach (slice_keys[s][i]) begin
        session_t session;
        session = session_of(slice_keys[s][i]);
        if (session.valid && templates[s][session.template_index][59] == ipv6) begin
          return slice_keys[s][i];
        end
      end
    end
    fail("bench: no session with the wanted template");
    return 32'd0;
  endfunction

  // one slice at full rate
  task automatic run_one_slice();
    realtime start;
    realtime finished;
    int per_kcycle;

    // latency of each outcome
    for (int kind = 0; kind < 6; kind++) begin
      drain_headers();
      wait_cycles(30);
      if (kind < 4) begin
        ingress_queue.push_back(request(key_with_template(kind / 2 == 1), kind % 2, 10));
      end else begin
        ingress_queue.push_back(request(fresh_key(kind), 0, 10, (kind == 5) ? CHECK_PORT : -1));
      end
      drain_headers();
      note($sformatf("latency of header kind %0d: %0d cycles", kind, last_latency));
    end

    // one slice under load
    record_egress = 1'b1;
    egress_cycles.delete();
    feed_slice = 5;
    feeding = 1'b1;
    fork
      feed();
    join_none
    wait_cycles(60);
    start = $realtime;
    for (int i = 0; i < 12; i++) begin
      queue_relocate(slice_keys[5][i % 8], random32(), random_template(), 6'(random32()));
    end
    wait_commands_done(finished);
    per_kcycle = headers_per_kcycle(start, finished);
    $display("FIGURE headers_per_kcycle_one_slice %0d", per_kcycle);
    if (per_kcycle < 500) begin
      note($sformatf("one slice carried %0d headers per 1000 cycles, under the full rate", per_kcycle));
    end
    record_egress = 1'b0;
  endtask

  // Watchdog

  initial begin
    forever begin
      #1000.0;
      if ($realtime > watchdog_limit) begin
        fail($sformatf("watchdog: run still going at %0.0f ns", $realtime));
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // Run selection

  function automatic int sessions_per_slice(string name);
    case (name)
      "workload": return 16;
      "one_slice": return 8;
      "relocate", "displace", "table", "command_framing": return 2;
      default: return 4;
    endcase
  endfunction

  initial begin
    int seed;
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = random_state ^ (32'(seed) * 32'h9E37_79B1);
      header_state = header_state ^ (32'(seed) * 32'h85EB_CA6B);
    end
    note($sformatf("core clock %0.3f ns, fabric clock %0.3f ns", core_period, FAB_PERIOD));
    if (!(test_name inside {"workload", "formats", "relocate", "displace", "columns", "table", "backpressure",
                            "core_reset", "fab_reset", "command_framing", "templates", "one_slice"})) begin
      fail($sformatf("unknown test %s", test_name));
      $display("BENCH FAIL");
      $finish;
    end

    // reference model known values
    if (self_test() != 0) begin
      fail("reference model self-test");
    end
    prepare_hash_masks();

    // start, run, final checks
    if (test_name == "formats") begin
      bring_up();
    end else begin
      standard_start(4, sessions_per_slice(test_name));
    end
    run_started = 1'b1;
    wait (run_done);
    finish_run();
  end

  // one process per run
  initial begin
    wait (run_started);
    if (test_name == "workload") begin
      run_workload();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "formats") begin
      run_formats();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "relocate") begin
      run_relocate();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "displace") begin
      run_displace();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "columns") begin
      run_columns();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "table") begin
      run_table();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "backpressure") begin
      run_backpressure();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "core_reset") begin
      run_core_reset();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "fab_reset") begin
      run_fab_reset();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "command_framing") begin
      run_command_framing();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "templates") begin
      run_templates();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "one_slice") begin
      run_one_slice();
      run_done = 1'b1;
    end
  end

endmodule
