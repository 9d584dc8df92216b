// Slice input registers

module tre_slice_in (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         hin_valid,
  input  logic         hin_last,
  input  logic         hin_phase,
  input  logic [255:0] hin_data,
  input  logic [31:0]  hin_meta,
  input  logic [31:0]  hin_teid,
  output logic         rst_n,
  output logic         beat_valid,
  output logic         beat_last,
  output logic         beat_phase,
  output logic [255:0] beat_data,
  output logic [31:0]  beat_meta,
  output logic [31:0]  beat_teid
);

  logic beat_clk;

  // retime the reset
  always_ff @(posedge clk) begin
    rst_n <= core_rst_n;
  end

  // register the beat flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_last <= 1'b0;
      beat_phase <= 1'b0;
    end else begin
      beat_valid <= hin_valid;
      beat_last <= hin_last;
      beat_phase <= hin_phase;
    end
  end

  // register the beat
  tre_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (hin_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= hin_data;
    beat_meta <= hin_meta;
    beat_teid <= hin_teid;
  end

endmodule
