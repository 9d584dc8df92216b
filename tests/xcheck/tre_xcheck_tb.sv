// Four-state reset bench

`timescale 1ns/1ps

module tre_xcheck_tb;

  localparam realtime CORE_PERIOD = 1.0;
  localparam realtime FAB_PERIOD = 2.5;
  localparam realtime RESET_HOLD = 25.0;
  localparam int CORE_SETTLE = 2;
  localparam int FAB_SETTLE = 3;
  localparam int CLEAR_LIMIT = 400;
  localparam int IDLE_CYCLES = 300;
  localparam int HEADERS = 24;
  localparam int MIN_CORE_CYCLES = 1000;
  localparam int REPORT_LIMIT = 20;
  localparam int STOP_LIMIT = 500;
  localparam int NUM_SLICES = 8;

  // clocks and resets
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(FAB_PERIOD / 2) fab_clk = ~fab_clk;

  // Every input starts unknown. Valid and control inputs are driven low
  // once reset is applied; data inputs stay unknown unless a transfer
  // carries them.
  logic ing_valid = 1'bx;
  logic ing_ready;
  logic [255:0] ing_data = 'x;
  logic [31:0] ing_meta = 'x;
  logic ing_last = 1'bx;
  logic egr_valid;
  logic egr_ready = 1'bx;
  logic [255:0] egr_data;
  logic [31:0] egr_meta;
  logic egr_last;
  logic ahb_hsel = 1'bx;
  logic [11:0] ahb_haddr = 'x;
  logic [1:0] ahb_htrans = 'x;
  logic ahb_hwrite = 1'bx;
  logic [2:0] ahb_hsize = 'x;
  logic [31:0] ahb_hwdata = 'x;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic scan_en = 1'bx;
  logic scan_mode = 1'bx;
  logic [3*NUM_SLICES+6:0] scan_in = 'x;
  logic [3*NUM_SLICES+6:0] scan_out;

  // The only slave on its bus sees its own ready, as through a bus mux.
  logic bus_on = 1'b0;
  logic idle_hready = 1'bx;
  assign ahb_hready = bus_on ? ahb_hreadyout : idle_hready;

  tre_top u_top (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .ing_valid     (ing_valid),
    .ing_ready     (ing_ready),
    .ing_data      (ing_data),
    .ing_meta      (ing_meta),
    .ing_last      (ing_last),
    .egr_valid     (egr_valid),
    .egr_ready     (egr_ready),
    .egr_data      (egr_data),
    .egr_meta      (egr_meta),
    .egr_last      (egr_last),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // checks and counts
  bit core_checking = 1'b0;
  bit fab_checking = 1'b0;
  bit traffic_on = 1'b0;
  int errors = 0;
  longint core_cycle = 0;
  longint fab_cycle = 0;
  int core_checked = 0;
  int fab_checked = 0;
  int egress_beats = 0;
  int reads = 0;

  always @(posedge core_clk) core_cycle++;
  always @(posedge fab_clk) fab_cycle++;

  // report one unknown output
  function automatic void unknown(string name, string domain, longint cycle);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("xcheck: %0s is X or Z at %0s cycle %0d (%0.3f ns)", name, domain, cycle, $realtime);
    end
    if (errors >= STOP_LIMIT) begin
      $display("xcheck: FAIL, stopped after %0d unknown outputs", errors);
      $fatal(1);
    end
  endfunction

  // Outputs change only at rising edges, so they are read at falling
  // edges, away from the update. egr_data and egr_meta are zero while
  // egr_valid is low, and carry known headers when it is high.
  always @(negedge core_clk) begin
    if (traffic_on) begin
      egr_ready = (core_cycle % 4) != 3;
    end
    if (core_checking) begin
      core_checked++;
      if ($isunknown(ing_ready)) unknown("ing_ready", "core", core_cycle);
      if ($isunknown(egr_valid)) unknown("egr_valid", "core", core_cycle);
      if ($isunknown(egr_last)) unknown("egr_last", "core", core_cycle);
      if ($isunknown(egr_meta)) unknown("egr_meta", "core", core_cycle);
      if ($isunknown(egr_data)) unknown("egr_data", "core", core_cycle);
      if ($isunknown(scan_out)) unknown("scan_out", "core", core_cycle);
      if (egr_valid === 1'b1 && egr_ready === 1'b1) begin
        egress_beats++;
      end
    end
  end

  // ahb_hrdata is zero outside the last cycle of a read data phase
  always @(negedge fab_clk) begin
    if (fab_checking) begin
      fab_checked++;
      if ($isunknown(ahb_hreadyout)) unknown("ahb_hreadyout", "fabric", fab_cycle);
      if ($isunknown(ahb_hresp)) unknown("ahb_hresp", "fabric", fab_cycle);
      if ($isunknown(ahb_hrdata)) unknown("ahb_hrdata", "fabric", fab_cycle);
    end
  end

  // one AHB-Lite word access
  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    @(negedge fab_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'b010;
    do @(posedge fab_clk); while (ahb_hready !== 1'b1);

    #(FAB_PERIOD / 4);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 'x;
    ahb_hwrite = 1'bx;
    ahb_hsize = 'x;
    ahb_hwdata = write ? data : 'x;
    do @(posedge fab_clk); while (ahb_hready !== 1'b1);
    read_data = ahb_hrdata;
    error = ahb_hresp;

    #(FAB_PERIOD / 4);
    ahb_hwdata = 'x;
  endtask

  // read a register, which must come back known
  task automatic read_register(input logic [11:0] address);
    logic [31:0] value;
    logic error;
    ahb_access(1'b0, address, 'x, value, error);
    reads++;
    if ($isunknown(value) || $isunknown(error)) begin
      errors++;
      $display("xcheck: read of 0x%03h returned %h, response %b", address, value, error);
    end
  endtask

  // push one command
  task automatic push_command(input logic [31:0] word0, input logic [31:0] word1, input logic [31:0] word2);
    logic [31:0] value;
    logic error;
    ahb_access(1'b1, 12'h010, word0, value, error);
    ahb_access(1'b1, 12'h014, word1, value, error);
    ahb_access(1'b1, 12'h018, word2, value, error);
  endtask

  // read status, failure log and every slice counter
  task automatic read_registers();
    logic [11:0] addresses [6];
    addresses = '{12'h000, 12'h004, 12'h008, 12'h030, 12'h034, 12'h038};
    for (int i = 0; i < 6; i++) begin
      read_register(addresses[i]);
    end
    for (int s = 0; s < NUM_SLICES; s++) begin
      for (int k = 0; k < 4; k++) begin
        read_register(12'h100 + 12'(16 * s) + 12'(4 * k));
      end
    end
  endtask

  // Send headers of known bytes to every slice. Their zero fields make
  // them format errors, which exercise the miss path of each slice.
  task automatic send_headers();
    int beat;
    bit take;
    beat = 0;
    while (beat < 2 * HEADERS) begin
      @(negedge core_clk);
      ing_valid = 1'b1;
      ing_last = beat[0];
      ing_meta = 32'(beat);
      ing_data = '0;
      if (beat[0]) begin
        ing_data[255:224] = {3'(beat / 2), 29'h0ABCDE};
      end
      take = ing_ready === 1'b1;
      @(posedge core_clk);
      if (take) begin
        beat++;
      end
    end
    @(negedge core_clk);
    ing_valid = 1'b0;
    ing_data = 'x;
    ing_meta = 'x;
    ing_last = 1'bx;
  endtask

  // commands to every slice, then headers and register reads
  task automatic run_traffic(string name);
    int beats_before;
    beats_before = egress_beats;
    $display("xcheck: %0s: commands, %0d headers and register reads", name, HEADERS);
    bus_on = 1'b1;
    traffic_on = 1'b1;
    for (int s = 0; s < NUM_SLICES; s++) begin
      push_command({4'd2, 28'd0}, {3'(s), 29'h0123456}, 32'h0);
    end
    push_command({4'd4, 28'd0}, 32'h01234567, 32'h89ABCDEF);
    push_command({4'd0, 28'd0}, {3'd3, 29'h0000042}, 32'h0);
    fork
      send_headers();
      read_registers();
    join
    repeat (100) @(posedge core_clk);
    read_registers();
    if (egress_beats - beats_before != 2 * HEADERS) begin
      errors++;
      $display("xcheck: %0s: %0d of %0d egress beats left the engine", name, egress_beats - beats_before, 2 * HEADERS);
    end
    traffic_on = 1'b0;
    @(negedge core_clk);
    egr_ready = 1'b0;
  endtask

  // wait for the table clear after a core reset
  task automatic wait_ready(string name);
    int waited;
    waited = 0;
    while (ing_ready !== 1'b1 && waited < CLEAR_LIMIT) begin
      @(posedge core_clk);
      waited++;
    end
    if (ing_ready !== 1'b1) begin
      errors++;
      $display("xcheck: %0s: ing_ready not high %0d cycles after the release", name, CLEAR_LIMIT);
    end else begin
      $display("xcheck: %0s: ing_ready high %0d cycles after the release", name, waited);
    end
  endtask

  initial begin
    // apply both resets, then drive control inputs low
    $display("xcheck: both resets at time 0, inputs unknown");
    #(CORE_PERIOD * 2.3);
    ing_valid = 1'b0;
    egr_ready = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    idle_hready = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    // release fabric, then core, off the clock edges
    #(RESET_HOLD);
    fab_rst_n = 1'b1;
    repeat (FAB_SETTLE) @(posedge fab_clk);
    #(FAB_PERIOD / 2);
    fab_checking = 1'b1;
    $display("xcheck: fabric reset released, fabric outputs checked from %0.1f ns", $realtime);
    #(3.7);
    core_rst_n = 1'b1;
    repeat (CORE_SETTLE) @(posedge core_clk);
    #(CORE_PERIOD / 2);
    core_checking = 1'b1;
    $display("xcheck: core reset released, core outputs checked from %0.1f ns", $realtime);
    wait_ready("power-up");
    repeat (IDLE_CYCLES) @(posedge core_clk);
    run_traffic("power-up");

    // core reset alone
    #(0.37);
    core_rst_n = 1'b0;
    $display("xcheck: core reset alone at %0.1f ns", $realtime);
    #(RESET_HOLD);
    core_rst_n = 1'b1;
    wait_ready("core reset");
    repeat (IDLE_CYCLES) @(posedge core_clk);
    run_traffic("core reset");

    // fabric reset alone
    #(0.61);
    fab_rst_n = 1'b0;
    $display("xcheck: fabric reset alone at %0.1f ns", $realtime);
    #(RESET_HOLD);
    fab_rst_n = 1'b1;
    repeat (IDLE_CYCLES) @(posedge core_clk);
    run_traffic("fabric reset");

    // verdict
    $display("xcheck: %0d core and %0d fabric cycles checked, %0d egress beats, %0d register reads",
             core_checked, fab_checked, egress_beats, reads);
    if (core_checked < MIN_CORE_CYCLES) begin
      errors++;
      $display("xcheck: only %0d core cycles checked", core_checked);
    end
    if (errors != 0) begin
      $display("xcheck: FAIL, %0d unknown outputs or failed steps", errors);
      $fatal(1);
    end
    $display("xcheck: PASS");
    $finish;
  end

  // stop a hung run
  initial begin
    #20000;
    $display("xcheck: FAIL, time limit reached");
    $fatal(1);
  end

endmodule
