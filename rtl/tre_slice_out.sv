// Slice output register

module tre_slice_out (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         realign_valid,
  input  logic [511:0] realign_data,
  input  logic [31:0]  realign_meta,
  input  logic [31:0]  realign_status,
  output logic         hout_valid,
  output logic         hout_last,
  output logic [255:0] hout_data,
  output logic [31:0]  hout_meta
);

  // second beat follows the first
  logic second_beat;

  assign second_beat = hout_valid & ~hout_last;

  // beat flags
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      hout_valid <= 1'b0;
      hout_last <= 1'b0;
    end else begin
      hout_valid <= realign_valid | second_beat;
      hout_last <= second_beat;
    end
  end

  // beat data
  // The gate stays open for the cycle after a header so that the data and
  // metadata return to zero with the valid.
  logic output_clock;

  tre_clock_gate output_gate (
    .clk         (core_clk),
    .enable      (realign_valid | hout_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (!rst_n) begin
      hout_data <= '0;
      hout_meta <= '0;
    end else if (realign_valid) begin
      hout_data <= realign_data[511:256];
      hout_meta <= realign_meta;
    end else if (second_beat) begin
      hout_data <= realign_data[255:0];
      hout_meta <= realign_status;
    end else begin
      hout_data <= '0;
      hout_meta <= '0;
    end
  end

  // headers two cycles apart
  always_ff @(posedge core_clk) begin
    if (rst_n) begin
      assert (!(realign_valid && second_beat));
    end
  end

endmodule
