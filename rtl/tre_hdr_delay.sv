// Header delay

module tre_hdr_delay
  import tre_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic         in_last,
  input  logic [255:0] in_data,
  input  logic [31:0]  in_meta,
  output logic         win_valid,
  output logic [511:0] win_data,
  output logic [31:0]  win_meta,
  output logic         win_format_ok,
  output logic         win_ipv6
);

  // beat kinds
  logic first_beat;
  logic second_beat;

  assign first_beat = in_valid & ~in_last;
  assign second_beat = in_valid & in_last;

  // header stage flags
  // Bit k is high in the cycle after edge k+1 of a header, counted from the
  // edge that loaded its first beat into the slice input register.
  logic [3:0] stage_valid;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      win_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[2:0], first_beat};
      win_valid <= stage_valid[3];
    end
  end

  // ingress status
  logic format_ok_early;
  logic ipv6_early;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      format_ok_early <= 1'b0;
      ipv6_early <= 1'b0;
      win_format_ok <= 1'b0;
      win_ipv6 <= 1'b0;
    end else begin
      if (second_beat) begin
        format_ok_early <= in_meta[HIN_FORMAT_OK];
        ipv6_early <= in_meta[HIN_OUTER_IPV6];
      end
      if (stage_valid[2]) begin
        win_format_ok <= format_ok_early;
        win_ipv6 <= ipv6_early;
      end
    end
  end

  // Each half moves on only every other cycle, in step with the slot. The
  // first beat takes three registers (edges 1, 3, 5) and the second beat two
  // (edges 2, 4), since the output half loaded at edge 4 still holds at 5.

  // first beat, edge 1
  logic         upper_early_clock;
  logic [255:0] upper_early;
  logic [31:0]  meta_early;

  tre_clock_gate upper_early_gate (
    .clk         (core_clk),
    .enable      (first_beat | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (upper_early_clock)
  );

  always_ff @(posedge upper_early_clock) begin
    upper_early <= in_data;
    meta_early <= in_meta;
  end

  // second beat, edge 2
  logic         lower_early_clock;
  logic [255:0] lower_early;

  tre_clock_gate lower_early_gate (
    .clk         (core_clk),
    .enable      (second_beat | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (lower_early_clock)
  );

  always_ff @(posedge lower_early_clock) begin
    lower_early <= in_data;
  end

  // first beat, edge 3
  logic         upper_late_clock;
  logic [255:0] upper_late;
  logic [31:0]  meta_late;

  tre_clock_gate upper_late_gate (
    .clk         (core_clk),
    .enable      (stage_valid[1] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (upper_late_clock)
  );

  always_ff @(posedge upper_late_clock) begin
    upper_late <= upper_early;
    meta_late <= meta_early;
  end

  // window lower half, edge 4
  logic         lower_window_clock;
  logic [255:0] lower_window;

  tre_clock_gate lower_window_gate (
    .clk         (core_clk),
    .enable      (stage_valid[2] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (lower_window_clock)
  );

  always_ff @(posedge lower_window_clock) begin
    lower_window <= lower_early;
  end

  // window upper half, edge 5
  logic         upper_window_clock;
  logic [255:0] upper_window;

  tre_clock_gate upper_window_gate (
    .clk         (core_clk),
    .enable      (stage_valid[3] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (upper_window_clock)
  );

  always_ff @(posedge upper_window_clock) begin
    upper_window <= upper_late;
    win_meta <= meta_late;
  end

  assign win_data = {upper_window, lower_window};

endmodule
