// Haldena-TRE session table fill bench

`timescale 1ns/1ps

module tre_fill_tb;

  localparam realtime FAB_PERIOD = 2.5;
  localparam int SLICES = 8;
  localparam int SLICE_SESSIONS = 1024;
  localparam int ENGINE_SESSIONS = SLICES * SLICE_SESSIONS;
  localparam int ERROR_LIMIT = 20;
  localparam int RESET_CYCLES = 40;
  localparam realtime PATTERN_LIMIT = 150000.0;
  localparam real TOLERANCE_POINTS = 5.0;

  // One FAIL_COUNT read goes out per CHECK_INTERVAL installs, so installs run at the full command rate. The
  // lookups after the stop cover the last LOOKUP_WINDOW keys, far more than the commands in flight at a check.
  localparam int CHECK_INTERVAL = 64;
  localparam int LOOKUP_WINDOW = 256;
  localparam int PROGRESS_INTERVAL = 2048;

  // registers and commands
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_CMD0 = 12'h010;
  localparam logic [11:0] ADDRESS_CMD1 = 12'h014;
  localparam logic [11:0] ADDRESS_CMD2 = 12'h018;
  localparam logic [11:0] ADDRESS_FAIL_COUNT = 12'h030;
  localparam logic [11:0] ADDRESS_FAIL_CMD = 12'h034;
  localparam logic [11:0] ADDRESS_FAIL_KEY = 12'h038;
  localparam logic [11:0] ADDRESS_COUNTERS = 12'h100;
  localparam logic [3:0] OPCODE_INSTALL = 4'd1;
  localparam logic [3:0] OPCODE_STAGE = 4'd4;
  localparam logic [3:0] OPCODE_COMMIT_TEMPLATE = 4'd5;
  localparam logic [2:0] RESULT_FULL = 3'd4;
  localparam logic [31:0] INSTALL_WORD0 = {OPCODE_INSTALL, 6'd9, 6'd0, 16'd0};
  localparam logic [31:0] OUT_TEID_MASK = 32'h5A5A_0FF0;

  // slice hash constants
  localparam logic [63:0] SBOX = 64'hC56B_90AD_3EF8_4712;
  localparam logic [31:0] MIX_K0 = 32'h243F_6A88;
  localparam logic [31:0] MIX_K1 = 32'h85A3_08D3;
  localparam logic [31:0] MIX_K2 = 32'h1319_8A2E;

  // pattern kinds
  localparam int KIND_RANDOM = 0;
  localparam int KIND_CONSECUTIVE = 1;
  localparam int KIND_STRIDE = 2;

  typedef struct {
    string name;
    int kind;
    logic [31:0] base;
    logic [31:0] stride;
    int seed;
  } pattern_t;

  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    int id;
  } transfer_t;

  // clocks and resets
  real core_period = 1.0;
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;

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

  assign ahb_hready = ahb_hreadyout;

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
  int error_count = 0;
  int pattern_misses = 0;
  int random_seeds = 3;
  realtime watchdog_limit = PATTERN_LIMIT;
  logic [31:0] random_state = 32'h1;
  pattern_t patterns [$];
  real fills [$];

  // pattern state
  logic [31:0] keys [$];
  bit key_used [logic [31:0]];
  int slice_of_key [$];

  // AHB master
  transfer_t bus_queue [$];
  transfer_t address_transfer;
  transfer_t data_transfer;
  bit address_busy = 1'b0;
  bit data_busy = 1'b0;
  int next_id = 1;
  logic [31:0] read_value [int];
  bit transfer_done [int];

  // lookups
  int lookup_queue [$];
  int lookup_sent [$];
  int lookup_beat = 0;
  int lookup_current = 0;
  bit lookup_busy = 1'b0;
  int egress_beat = 0;
  logic [31:0] egress_first_meta = '0;
  bit lookup_miss [int];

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
    $display("%0.1f ns fill: %s", $realtime, text);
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

  // Slice selection

  function automatic logic [31:0] substitute(logic [31:0] x);
    logic [31:0] y;
    for (int i = 0; i < 8; i++) begin
      y[4 * i +: 4] = SBOX[63 - 4 * int'(x[4 * i +: 4]) -: 4];
    end
    return y;
  endfunction

  function automatic logic [31:0] rotate_left(logic [31:0] x, int amount);
    return (x << amount) | (x >> (32 - amount));
  endfunction

  function automatic logic [31:0] diffuse(logic [31:0] x);
    return x ^ rotate_left(x, 7) ^ rotate_left(x, 17);
  endfunction

  function automatic logic [31:0] mix(logic [31:0] teid);
    return substitute(diffuse(substitute(diffuse(substitute(teid ^ MIX_K0)) ^ MIX_K1)) ^ MIX_K2);
  endfunction

  // Compute the slice by the general formula, and hold it to the eight-slice short form.
  function automatic int slice_of(logic [31:0] teid);
    logic [31:0] scrambled;
    logic [15:0] folded;
    logic [31:0] scaled;
    logic [2:0] short_form;
    scrambled = mix(teid);
    folded = scrambled[31:16] ^ scrambled[15:0];
    scaled = 32'(folded) * SLICES;
    short_form = scrambled[31:29] ^ scrambled[15:13];
    if (scaled[31:16] != 32'(short_form)) begin
      fail($sformatf("slice of %h is %0d by the product and %0d by the short form", teid, scaled[31:16],
                     short_form));
    end
    return int'(scaled[31:16]);
  endfunction

  function automatic void check_sbox();
    bit [15:0] seen;
    seen = '0;
    for (int v = 0; v < 16; v++) begin
      seen[SBOX[63 - 4 * v -: 4]] = 1'b1;
    end
    if (seen != 16'hFFFF) begin
      fail($sformatf("substitution box %h is not a permutation", SBOX));
    end
  endfunction

  // AHB master

  always @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      address_busy = 1'b0;
      data_busy = 1'b0;
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'b00;
    end else if (ahb_hreadyout === 1'b1) begin

      // end the data phase
      if (data_busy && !data_transfer.write) begin
        read_value[data_transfer.id] = ahb_hrdata;
        transfer_done[data_transfer.id] = 1'b1;
      end
      if (data_busy && ahb_hresp !== 1'b0) begin
        fail($sformatf("ERROR response from %h", data_transfer.address));
      end

      // address phase to data phase
      data_busy = address_busy;
      data_transfer = address_transfer;
      ahb_hwdata <= address_transfer.data;

      // next address phase
      address_busy = bus_queue.size() > 0;
      if (address_busy) begin
        address_transfer = bus_queue.pop_front();
        ahb_hsel <= 1'b1;
        ahb_htrans <= 2'b10;
        ahb_haddr <= address_transfer.address;
        ahb_hwrite <= address_transfer.write;
      end else begin
        ahb_hsel <= 1'b0;
        ahb_htrans <= 2'b00;
        ahb_hwrite <= 1'b0;
      end
    end
  end

  function automatic int bus_issue(bit write, logic [11:0] address, logic [31:0] data);
    transfer_t transfer;
    transfer.write = write;
    transfer.address = address;
    transfer.data = data;
    transfer.id = next_id;
    next_id++;
    bus_queue.push_back(transfer);
    return transfer.id;
  endfunction

  task automatic bus_wait(int id);
    while (!transfer_done.exists(id)) begin
      @(posedge fab_clk);
    end
  endtask

  task automatic bus_read(logic [11:0] address, output logic [31:0] value);
    int id;
    id = bus_issue(1'b0, address, '0);
    bus_wait(id);
    value = read_value[id];
  endtask

  function automatic void queue_command(logic [31:0] word0, logic [31:0] word1, logic [31:0] word2);
    void'(bus_issue(1'b1, ADDRESS_CMD0, word0));
    void'(bus_issue(1'b1, ADDRESS_CMD1, word1));
    void'(bus_issue(1'b1, ADDRESS_CMD2, word2));
  endfunction

  task automatic bus_drain();
    while (bus_queue.size() > 0 || address_busy || data_busy) begin
      @(posedge fab_clk);
    end
  endtask

  // read the command counters of every slice
  task automatic read_slice_counts(output int ok_count [SLICES], output int fail_count [SLICES]);
    int ids [2 * SLICES];
    for (int s = 0; s < SLICES; s++) begin
      ids[2 * s] = bus_issue(1'b0, ADDRESS_COUNTERS + 12'(16 * s + 8), '0);
      ids[2 * s + 1] = bus_issue(1'b0, ADDRESS_COUNTERS + 12'(16 * s + 12), '0);
    end
    bus_wait(ids[2 * SLICES - 1]);
    for (int s = 0; s < SLICES; s++) begin
      ok_count[s] = int'(read_value[ids[2 * s]]);
      fail_count[s] = int'(read_value[ids[2 * s + 1]]);
    end
  endtask

  // Lookups

  // Build a well-formed IPv4 header with inner length 20 around the TEID.
  function automatic logic [511:0] lookup_window(logic [31:0] teid);
    logic [7:0] bytes [64];
    logic [511:0] window;
    foreach (bytes[i]) begin
      bytes[i] = 8'h00;
    end
    bytes[0] = 8'h45;
    bytes[3] = 8'd64;
    bytes[6] = 8'h40;
    bytes[8] = 8'd64;
    bytes[9] = 8'd17;
    bytes[22] = 8'h08;
    bytes[23] = 8'h68;
    bytes[25] = 8'd44;
    bytes[28] = 8'h36;
    bytes[29] = 8'hFF;
    bytes[31] = 8'd28;
    bytes[32] = teid[31:24];
    bytes[33] = teid[23:16];
    bytes[34] = teid[15:8];
    bytes[35] = teid[7:0];
    bytes[39] = 8'h85;
    bytes[40] = 8'h01;
    foreach (bytes[i]) begin
      window[511 - 8 * i -: 8] = bytes[i];
    end
    return window;
  endfunction

  // drive header beats
  always @(posedge core_clk) begin
    logic [511:0] window;
    if (ing_valid && ing_ready === 1'b1) begin
      lookup_beat++;
      if (lookup_beat == 2) begin
        lookup_busy = 1'b0;
        lookup_beat = 0;
      end
    end
    if (!lookup_busy && lookup_queue.size() > 0) begin
      lookup_current = lookup_queue.pop_front();
      lookup_sent.push_back(lookup_current);
      lookup_busy = 1'b1;
    end
    if (lookup_busy) begin
      window = lookup_window(keys[lookup_current]);
      ing_valid <= 1'b1;
      ing_last <= lookup_beat == 1;
      ing_data <= lookup_beat == 0 ? window[511:256] : window[255:0];
      ing_meta <= lookup_beat == 0 ? 32'(lookup_current) : 32'd0;
    end else begin
      ing_valid <= 1'b0;
      ing_last <= 1'b0;
      ing_data <= '0;
      ing_meta <= '0;
    end
  end

  // take egress beats
  always @(posedge core_clk) begin
    int index;
    if (egr_valid === 1'b1 && egr_ready) begin
      if (egress_beat == 0) begin
        egress_first_meta = egr_meta;
        egress_beat = 1;
      end else begin
        egress_beat = 0;
        if (lookup_sent.size() == 0) begin
          fail("egress header with no lookup sent");
        end else begin
          index = lookup_sent.pop_front();
          if (egress_first_meta != 32'(index)) begin
            fail($sformatf("egress header carries metadata %h, lookup %0d expected", egress_first_meta, index));
          end
          if (egr_meta[24] !== 1'b0) begin
            fail($sformatf("lookup of %h flagged as a format error", keys[index]));
          end
          if (egr_meta[15] === 1'b0 && egr_data[255:224] !== (keys[index] ^ OUT_TEID_MASK)) begin
            fail($sformatf("lookup of %h hit with outgoing TEID %h", keys[index], egr_data[255:224]));
          end
          lookup_miss[index] = egr_meta[15] === 1'b1;
        end
      end
    end
  end

  // Engine

  task automatic reset_engine();
    logic [31:0] status;
    int polls;
    @(posedge core_clk);
    #(core_period * 0.3);
    core_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    #(core_period * 0.55);
    core_rst_n = 1'b1;

    // wait for the table clear
    status = '0;
    polls = 0;
    while (status[1:0] != 2'b11 && polls < 1000) begin
      bus_read(ADDRESS_STATUS, status);
      polls++;
    end
    if (status[1:0] != 2'b11) begin
      fail($sformatf("STATUS %h long after the core reset", status));
    end
  endtask

  // Load template 0 as an IPv4 template, so that a hit's outgoing TEID sits at window bytes 32 to 35.
  task automatic load_template();
    for (int slot = 0; slot < 4; slot++) begin
      queue_command({OPCODE_STAGE, 12'(slot), 16'd0}, 32'd0, 32'd0);
    end
    queue_command({OPCODE_COMMIT_TEMPLATE, 6'd0, 6'd0, 16'd0}, 32'd0, 32'd0);
    bus_drain();
  endtask

  // Patterns

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic void add_pattern(string name, int kind, logic [31:0] base, logic [31:0] stride, int seed);
    pattern_t pattern;
    pattern.name = name;
    pattern.kind = kind;
    pattern.base = base;
    pattern.stride = stride;
    pattern.seed = seed;
    patterns.push_back(pattern);
  endfunction

  function automatic string pattern_label(pattern_t pattern);
    case (pattern.kind)
      KIND_RANDOM: return $sformatf("random TEIDs, seed %0d", pattern.seed);
      KIND_CONSECUTIVE: return $sformatf("consecutive TEIDs from %h", pattern.base);
      default: return $sformatf("TEIDs from %h at a stride of %0d", pattern.base, pattern.stride);
    endcase
  endfunction

  // Draw random keys without repeats, since a repeated key would end with EXISTS and not FULL.
  function automatic logic [31:0] next_key(pattern_t pattern, int index);
    logic [31:0] key;
    if (pattern.kind == KIND_RANDOM) begin
      do begin
        key = random32();
      end while (key_used.exists(key));
      key_used[key] = 1'b1;
      return key;
    end
    if (pattern.kind == KIND_CONSECUTIVE) begin
      return pattern.base + 32'(index);
    end
    return pattern.base + pattern.stride * 32'(index);
  endfunction

  // Fill one pattern

  task automatic run_pattern(pattern_t pattern, output real fill);
    int check_id;
    int checked_at;
    bit stop;
    int ok_count [SLICES];
    int fail_count [SLICES];
    int pushed_per_slice [SLICES];
    int failed_per_slice [SLICES];
    int installed_per_slice [SLICES];
    int completed;
    int polls;
    logic [31:0] fail_total;
    logic [31:0] fail_command;
    logic [31:0] fail_key;
    int window_start;
    int misses;
    int first_full;
    bit key_missed;
    string line;

    note($sformatf("pattern %s: engine reset", pattern.name));
    reset_engine();
    keys.delete();
    key_used.delete();
    slice_of_key.delete();
    lookup_miss.delete();
    random_state = 32'h2545_F491 ^ (32'(pattern.seed) * 32'h9E37_79B1);
    pushed_per_slice = '{default: 0};
    failed_per_slice = '{default: 0};
    installed_per_slice = '{default: 0};

    // install until the counters show a failure
    check_id = 0;
    checked_at = 0;
    stop = 1'b0;
    while (!stop && keys.size() <= ENGINE_SESSIONS) begin
      logic [31:0] key;
      while (bus_queue.size() > 6) begin
        @(posedge fab_clk);
      end
      key = next_key(pattern, keys.size());
      keys.push_back(key);
      slice_of_key.push_back(slice_of(key));
      pushed_per_slice[slice_of_key[$]]++;
      queue_command(INSTALL_WORD0, key, key ^ OUT_TEID_MASK);
      if (check_id != 0 && transfer_done.exists(check_id)) begin
        stop = read_value[check_id] != 32'd0;
        check_id = 0;
      end
      if (check_id == 0 && keys.size() - checked_at >= CHECK_INTERVAL) begin
        check_id = bus_issue(1'b0, ADDRESS_FAIL_COUNT, '0);
        checked_at = keys.size();
      end
      if (keys.size() % PROGRESS_INTERVAL == 0) begin
        note($sformatf("pattern %s: %0d installs pushed", pattern.name, keys.size()));
      end
    end
    note($sformatf("pattern %s: failure counted, %0d installs pushed", pattern.name, keys.size()));

    // wait until every command has finished
    bus_drain();
    completed = 0;
    polls = 0;
    while (completed != keys.size() && polls < 200) begin
      read_slice_counts(ok_count, fail_count);
      completed = 0;
      for (int s = 0; s < SLICES; s++) begin
        completed += ok_count[s] + fail_count[s];
      end
      polls++;
    end
    if (completed != keys.size()) begin
      fail($sformatf("pattern %s: %0d of %0d installs finished", pattern.name, completed, keys.size()));
    end
    bus_read(ADDRESS_FAIL_COUNT, fail_total);
    bus_read(ADDRESS_FAIL_CMD, fail_command);
    bus_read(ADDRESS_FAIL_KEY, fail_key);

    // look up the last keys, in push order
    window_start = keys.size() > LOOKUP_WINDOW ? keys.size() - LOOKUP_WINDOW : 0;
    for (int i = window_start; i < keys.size(); i++) begin
      lookup_queue.push_back(i);
    end
    while (lookup_queue.size() > 0 || lookup_busy || lookup_sent.size() > 0) begin
      @(posedge core_clk);
    end

    // first miss in push order
    misses = 0;
    first_full = -1;
    key_missed = 1'b0;
    for (int i = window_start; i < keys.size(); i++) begin
      if (!lookup_miss.exists(i)) begin
        fail($sformatf("pattern %s: no egress header for the lookup of %h", pattern.name, keys[i]));
      end else if (lookup_miss[i]) begin
        misses++;
        failed_per_slice[slice_of_key[i]]++;
        if (first_full < 0) begin
          first_full = i;
        end
        if (keys[i] == fail_key) begin
          key_missed = 1'b1;
        end
      end
    end

    // Installs end with OK or FULL only, so every failure must show as a missed key of the window.
    if (fail_total == 0 || first_full < 0) begin
      fail($sformatf("pattern %s: no FULL after %0d installs, FAIL_COUNT %0d", pattern.name, keys.size(),
                     fail_total));
      fill = 0.0;
      return;
    end
    if (32'(misses) != fail_total) begin
      fail($sformatf("pattern %s: %0d keys of the last %0d missed, FAIL_COUNT %0d", pattern.name, misses,
                     keys.size() - window_start, fail_total));
    end
    if (fail_command[2:0] != RESULT_FULL || fail_command[31:16] != INSTALL_WORD0[31:16] || !key_missed) begin
      fail($sformatf("pattern %s: FAIL_CMD %h and FAIL_KEY %h are not a missed install ending FULL", pattern.name,
                     fail_command, fail_key));
    end

    // hold the slices of the document to the engine's counts
    begin
      int differ;
      differ = 0;
      for (int s = 0; s < SLICES; s++) begin
        if (ok_count[s] + fail_count[s] != pushed_per_slice[s] || fail_count[s] != failed_per_slice[s]) begin
          differ++;
        end
      end
      if (int'(fail_command[6:4]) != slice_of(fail_key)) begin
        differ++;
      end
      if (differ > 0) begin
        line = "";
        for (int s = 0; s < SLICES; s++) begin
          line = {line, $sformatf(" %0d/%0d", ok_count[s] + fail_count[s], pushed_per_slice[s])};
        end
        fail($sformatf("pattern %s: commands per slice differ from the interface's slice selection:%s", pattern.name,
                       line));
      end
    end

    // fill at the first FULL
    for (int i = 0; i < first_full; i++) begin
      installed_per_slice[slice_of_key[i]]++;
    end
    fill = 100.0 * real'(first_full) / real'(ENGINE_SESSIONS);
    note($sformatf("pattern %s: %s, first FULL at install %0d, in slice %0d by the interface's hash", pattern.name,
                   pattern_label(pattern), first_full + 1, slice_of_key[first_full]));
    note($sformatf("pattern %s: FAIL_COUNT %0d, the last failure logged in slice %0d for key %h", pattern.name,
                   fail_total, fail_command[6:4], fail_key));
    note($sformatf("pattern %s: engine fill %0d / %0d = %0.2f%%", pattern.name, first_full, ENGINE_SESSIONS, fill));
    line = "";
    for (int s = 0; s < SLICES; s++) begin
      line = {line, $sformatf(" %0.1f", 100.0 * real'(installed_per_slice[s]) / real'(SLICE_SESSIONS))};
    end
    note($sformatf("pattern %s: slice fill %% at the first FULL, slices 0 to 7 by the interface's hash:%s",
                   pattern.name, line));
    line = "";
    for (int s = 0; s < SLICES; s++) begin
      line = {line, $sformatf(" %0d", ok_count[s])};
    end
    note($sformatf("pattern %s: sessions per slice in the engine's counters at the stop, %0d installs:%s",
                   pattern.name, keys.size(), line));
    $display("FIGURE fill_percent_%s %0.2f", pattern.name, fill);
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

  // Run

  initial begin
    real reference;
    real fill;
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("seeds=%d", random_seeds));
    note($sformatf("core clock %0.3f ns, fabric clock %0.3f ns, %0d random seeds", core_period, FAB_PERIOD,
                   random_seeds));
    check_sbox();

    // list the patterns
    for (int seed = 1; seed <= random_seeds; seed++) begin
      add_pattern($sformatf("random_%0d", seed), KIND_RANDOM, '0, '0, seed);
    end
    add_pattern("consecutive_00000000", KIND_CONSECUTIVE, 32'h0000_0000, 32'd1, 0);
    add_pattern("consecutive_12345678", KIND_CONSECUTIVE, 32'h1234_5678, 32'd1, 0);
    add_pattern("consecutive_ffff0000", KIND_CONSECUTIVE, 32'hFFFF_0000, 32'd1, 0);
    add_pattern("consecutive_7ffff000", KIND_CONSECUTIVE, 32'h7FFF_F000, 32'd1, 0);
    add_pattern("stride_16", KIND_STRIDE, 32'h0A00_0000, 32'd16, 0);
    add_pattern("stride_256", KIND_STRIDE, 32'h0A00_0000, 32'd256, 0);
    add_pattern("stride_4096", KIND_STRIDE, 32'h0A00_0000, 32'd4096, 0);
    add_pattern("stride_65536", KIND_STRIDE, 32'h0A00_0000, 32'd65536, 0);
    watchdog_limit = PATTERN_LIMIT * patterns.size();

    // both resets from time zero
    repeat (4) @(posedge fab_clk);
    #(FAB_PERIOD * 0.4);
    fab_rst_n = 1'b1;
    repeat (4) @(posedge fab_clk);
    reset_engine();
    load_template();
    note("engine up, template 0 loaded");

    // fill each pattern from a fresh engine
    foreach (patterns[p]) begin
      run_pattern(patterns[p], fill);
      fills.push_back(fill);
    end

    // random reference
    reference = 0.0;
    for (int p = 0; p < random_seeds; p++) begin
      reference += fills[p];
    end
    reference = reference / real'(random_seeds);
    note($sformatf("random reference %0.2f%%, the mean of %0d seeds", reference, random_seeds));
    for (int p = 0; p < random_seeds; p++) begin
      note($sformatf("pattern %s: first FULL at %0.2f%%, %0.2f points from the reference", patterns[p].name, fills[p],
                     fills[p] - reference));
    end
    $display("FIGURE fill_percent_random_reference %0.2f", reference);

    // hold each other pattern to the reference
    for (int p = random_seeds; p < patterns.size(); p++) begin
      real distance;
      distance = fills[p] - reference;
      if (distance > TOLERANCE_POINTS || distance < -TOLERANCE_POINTS) begin
        pattern_misses++;
        $display("BENCH FAIL pattern %s (%s): first FULL at %0.2f%% of the engine, %0.2f points from the random reference %0.2f%%",
                 patterns[p].name, pattern_label(patterns[p]), fills[p], distance, reference);
      end else begin
        note($sformatf("pattern %s: first FULL at %0.2f%%, %0.2f points from the reference, within %0.1f",
                       patterns[p].name, fills[p], distance, TOLERANCE_POINTS));
      end
    end

    note($sformatf("%0d patterns, %0d outside the reference band, %0d errors", patterns.size(), pattern_misses,
                   error_count));
    if (error_count == 0 && pattern_misses == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
