// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb #(
  parameter int CHAINS = 3,
  parameter int MARGIN = 64
);

  localparam realtime PERIOD = 10.0;

  // clocks and test ports
  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

  // Functional inputs stay at zero; in shift they only reach the flops'
  // D pins, which the scan enable deselects.
`ifdef SCAN_TOP
  tre_top u_dut (
    .core_clk      (clk),
    .core_rst_n    (1'b0),
    .fab_clk       (clk),
    .fab_rst_n     (1'b0),
    .ing_valid     (1'b0),
    .ing_data      ('0),
    .ing_meta      ('0),
    .ing_last      (1'b0),
    .egr_ready     (1'b0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    ('0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     ('0),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1),
    .scan_en       (scan_en),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  tre_slice u_dut (
    .core_clk   (clk),
    .core_rst_n (1'b0),
    .hin_valid  (1'b0),
    .hin_last   (1'b0),
    .hin_phase  (1'b0),
    .hin_data   ('0),
    .hin_meta   ('0),
    .hin_teid   ('0),
    .upd_valid  (1'b0),
    .upd_cmd    ('0),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // chain lengths traced from the netlist
  int lengths [CHAINS];
  bit inverted [CHAINS];
  int cycles;

  initial begin
    string path;
    int handle;
    int bit_index;
    int length;
    int parity;
    int count;

    if (!$value$plusargs("chains=%s", path)) begin
      $display("scan_sim: FAIL, no +chains= file given");
      $fatal(1);
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("scan_sim: FAIL, cannot read %s", path);
      $fatal(1);
    end
    for (int i = 0; i < CHAINS; i++) begin
      lengths[i] = 0;
    end
    count = 0;
    while ($fscanf(handle, "%d %d %d", bit_index, length, parity) == 3) begin
      if (bit_index < 0 || bit_index >= CHAINS || lengths[bit_index] != 0) begin
        $display("scan_sim: FAIL, chain %0d listed twice or out of range", bit_index);
        $fatal(1);
      end
      lengths[bit_index] = length;
      inverted[bit_index] = parity[0];
      count++;
    end
    $fclose(handle);
    if (count != CHAINS) begin
      $display("scan_sim: FAIL, %0d chains in %s, %0d ports", count, path, CHAINS);
      $fatal(1);
    end
  end

  // pattern bit of a chain, from a 32-bit xorshift per chain
  function automatic bit pattern(int chain, int position);
    logic [31:0] state;
    state = 32'h9E3779B9 ^ (32'(chain) * 32'h85EBCA6B) ^ (32'(position) * 32'hC2B2AE35);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state[7];
  endfunction

  // shift and compare
  initial begin
    int errors [CHAINS];
    int compared [CHAINS];
    int failed;

    #1;
    cycles = 0;
    for (int i = 0; i < CHAINS; i++) begin
      cycles = (2 * lengths[i] + MARGIN > cycles) ? 2 * lengths[i] + MARGIN : cycles;
      errors[i] = 0;
      compared[i] = 0;
      $display("scan_sim: chain %0d, %0d flops, pattern of %0d bits, output %0s", i, lengths[i],
               lengths[i] + MARGIN, inverted[i] ? "inverted" : "true");
    end
    $display("scan_sim: shifting %0d cycles of %0.1f ns", cycles, PERIOD);

    // Apply each bit half a period before its edge and read the outputs
    // half a period after it, away from both edges.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int i = 0; i < CHAINS; i++) begin
        int position;

        // check bit that left chain
        position = cycle - lengths[i];
        if (position >= 0 && position < lengths[i] + MARGIN) begin
          compared[i]++;
          if (scan_out[i] !== (pattern(i, position) ^ inverted[i])) begin
            errors[i]++;
            if (errors[i] <= 5) begin
              $display("scan_sim: chain %0d, cycle %0d: scan_out %b, expected %b", i, cycle,
                       scan_out[i], pattern(i, position) ^ inverted[i]);
            end
          end
        end

        // drive next bit
        scan_in[i] = (cycle < lengths[i] + MARGIN) ? pattern(i, cycle) : 1'b0;
      end
      if (cycle % 1000 == 0) begin
        $display("scan_sim: cycle %0d of %0d", cycle, cycles);
      end
    end

    // report each chain
    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (errors[i] != 0 || compared[i] != lengths[i] + MARGIN) begin
        failed++;
      end
      $display("scan_sim: chain %0d: %0d of %0d bits wrong", i, errors[i], compared[i]);
    end
    if (failed != 0) begin
      $display("scan_sim: FAIL, %0d of %0d chains do not shift", failed, CHAINS);
      $fatal(1);
    end
    $display("scan_sim: PASS, %0d chains shift through", CHAINS);
    $finish;
  end

endmodule
