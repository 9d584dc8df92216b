// Inner byte realignment

module tre_realign
  import tre_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         rewrite_valid,
  input  logic         rewrite_hit,
  input  logic         rewrite_in_ipv6,
  input  logic         rewrite_out_ipv6,
  input  logic [511:0] rewrite_data,
  input  logic [31:0]  rewrite_meta,
  input  logic [31:0]  rewrite_status,
  output logic         realign_valid,
  output logic [511:0] realign_data,
  output logic [31:0]  realign_meta,
  output logic [31:0]  realign_status
);

  // outer header sizes
  localparam int WINDOW_BYTES = 64;
  localparam int IPV4_BYTES = 44;
  localparam int IPV6_BYTES = 64;
  localparam int SIZE_STEP = IPV6_BYTES - IPV4_BYTES;

  // sizes of this header
  // A miss keeps the whole window as its header.
  logic [6:0] in_bytes;
  logic [6:0] out_bytes;

  assign in_bytes = rewrite_in_ipv6 ? 7'(IPV6_BYTES) : 7'(IPV4_BYTES);
  assign out_bytes = (rewrite_hit && !rewrite_out_ipv6) ? 7'(IPV4_BYTES) : 7'(IPV6_BYTES);

  // shift by the change of header size
  // With two outer sizes the shift is one of three amounts, so each byte
  // selects from three sources instead of a full shifter.
  logic signed [7:0] shift;
  logic [511:0]      shifted;

  assign shift = signed'({1'b0, out_bytes}) - signed'({1'b0, in_bytes});

  always_comb begin
    case (shift)
      8'(SIZE_STEP): shifted = rewrite_data >> (8 * SIZE_STEP);
      8'(-SIZE_STEP): shifted = rewrite_data << (8 * SIZE_STEP);
      default: shifted = rewrite_data;
    endcase
  end

  // keep the new header in front
  logic [511:0] header_mask;
  logic [511:0] merged;

  always_comb begin
    for (int j = 0; j < WINDOW_BYTES; j++) begin
      header_mask[511-8*j -: 8] = {8{7'(j) < out_bytes}};
    end
  end

  assign merged = (rewrite_data & header_mask) | (shifted & ~header_mask);

  // first stage, control
  logic align_valid;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      align_valid <= 1'b0;
    end else begin
      align_valid <= rewrite_valid;
    end
  end

  // first stage, data
  logic         align_clock;
  logic [511:0] align_data;
  logic [31:0]  align_meta;
  logic [31:0]  align_status;

  tre_clock_gate align_gate (
    .clk         (core_clk),
    .enable      (rewrite_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (align_clock)
  );

  always_ff @(posedge align_clock) begin
    align_data <= merged;
    align_meta <= rewrite_meta;
    align_status <= rewrite_status;
  end

  // clear the bytes past the valid count
  logic [6:0]   valid_bytes;
  logic [511:0] valid_mask;

  assign valid_bytes = align_status[META_VALID_BYTES_MSB -: 7];

  always_comb begin
    for (int j = 0; j < WINDOW_BYTES; j++) begin
      valid_mask[511-8*j -: 8] = {8{7'(j) < valid_bytes}};
    end
  end

  // second stage, control
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      realign_valid <= 1'b0;
    end else begin
      realign_valid <= align_valid;
    end
  end

  // second stage, data
  logic realign_clock;

  tre_clock_gate realign_gate (
    .clk         (core_clk),
    .enable      (align_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (realign_clock)
  );

  always_ff @(posedge realign_clock) begin
    realign_data <= align_data & valid_mask;
    realign_meta <= align_meta;
    realign_status <= align_status;
  end

  // inner bytes only behind a header of equal or smaller size
  // After a shift to higher offsets the source bytes are new header bytes,
  // so the counts must never keep a byte past such a header.
  always_ff @(posedge core_clk) begin
    if (rst_n && rewrite_valid && rewrite_status[META_VALID_BYTES_MSB -: 7] > out_bytes) begin
      assert (shift <= 0);
    end
  end

endmodule
