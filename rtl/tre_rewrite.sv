// Header rewrite

module tre_rewrite
  import tre_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         win_valid,
  input  logic [511:0] win_data,
  input  logic [31:0]  win_meta,
  input  logic         win_format_ok,
  input  logic         win_ipv6,
  input  logic         res_valid,
  input  logic         res_hit,
  input  logic [31:0]  res_out_teid,
  input  logic [5:0]   res_qfi,
  input  logic [15:0]  res_seq,
  input  logic [7:0]   res_epoch,
  input  logic [255:0] res_template,
  input  logic [31:0]  res_src_ipv4,
  input  logic [127:0] res_src_ipv6,
  output logic         rewrite_valid,
  output logic         rewrite_hit,
  output logic         rewrite_in_ipv6,
  output logic         rewrite_out_ipv6,
  output logic [511:0] rewrite_data,
  output logic [31:0]  rewrite_meta,
  output logic [31:0]  rewrite_status
);

  // outer header sizes
  localparam int WINDOW_BYTES = 64;
  localparam int IPV4_BYTES = 44;
  localparam int IPV6_BYTES = 64;
  localparam int TUNNEL_BYTES = 24;
  localparam int GTP_PAYLOAD_OFFSET = 16;

  // ones' complement 3:2 compressor
  // The carry out of bit 15 weighs 2^16, which is 1 modulo 0xFFFF, so it
  // goes round to bit 0 and both vectors stay 16 bits wide.
  function automatic logic [31:0] compress(
    input logic [15:0] first,
    input logic [15:0] second,
    input logic [15:0] third
  );
    logic [15:0] sum;
    logic [15:0] carry;
    sum = first ^ second ^ third;
    carry = (first & second) | (first & third) | (second & third);
    return {sum, carry[14:0], carry[15]};
  endfunction

  // incoming fields
  logic [15:0] length_field;
  logic [7:0]  container_pdu_type;
  logic [1:0]  container_flags;

  assign length_field = win_ipv6 ? win_data[511-8*4 -: 16] : win_data[511-8*2 -: 16];
  assign container_pdu_type = win_ipv6 ? win_data[511-8*61 -: 8] : win_data[511-8*41 -: 8];
  assign container_flags = win_ipv6 ? win_data[511-8*62 -: 2] : win_data[511-8*42 -: 2];

  // lengths from the inner length
  // Each length is the incoming length field plus a constant, so that no
  // adder waits for another.
  logic [15:0] length_base;
  logic [15:0] inner_length;
  logic [15:0] ipv4_length;
  logic [15:0] udp_length;
  logic [15:0] gtp_length;

  assign length_base = win_ipv6 ? 16'(TUNNEL_BYTES) : 16'(IPV4_BYTES);
  assign inner_length = length_field - length_base;
  assign ipv4_length = length_field + (16'(IPV4_BYTES) - length_base);
  assign udp_length = length_field + (16'(TUNNEL_BYTES) - length_base);
  assign gtp_length = length_field + (16'(TUNNEL_BYTES - GTP_PAYLOAD_OFFSET) - length_base);

  // inner bytes present in the window
  logic [6:0] in_bytes;
  logic [6:0] inner_room;
  logic [6:0] inner_present;

  assign in_bytes = win_ipv6 ? 7'(IPV6_BYTES) : 7'(IPV4_BYTES);
  assign inner_room = 7'(WINDOW_BYTES) - in_bytes;
  assign inner_present = (inner_length < 16'(inner_room)) ? inner_length[6:0] : inner_room;

  // template fields
  logic         out_ipv6;
  logic [127:0] destination;
  logic [15:0]  source_port;
  logic [15:0]  destination_port;
  logic [7:0]   traffic_class;
  logic [7:0]   hop_limit;
  logic [19:0]  flow_label;

  assign out_ipv6 = res_template[TPL_IPV6];
  assign destination = res_template[TPL_DST_MSB -: 128];
  assign source_port = res_template[TPL_SPORT_MSB -: 16];
  assign destination_port = res_template[TPL_DPORT_MSB -: 16];
  assign traffic_class = res_template[TPL_TCLASS_MSB -: 8];
  assign hop_limit = res_template[TPL_HOPS_MSB -: 8];
  assign flow_label = res_template[TPL_FLOW_MSB -: 20];

  // new outer headers
  // The IPv4 checksum is left zero here and put in at the second stage.
  logic [159:0] ipv4_outer;
  logic [319:0] ipv6_outer;
  logic [191:0] tunnel;

  assign ipv4_outer = {
    8'h45, traffic_class, ipv4_length,
    16'h0000, 16'h4000,
    hop_limit, 8'd17, 16'h0000,
    res_src_ipv4,
    destination[31:0]
  };

  assign ipv6_outer = {
    4'h6, traffic_class, flow_label,
    udp_length, 8'd17, hop_limit,
    res_src_ipv6,
    destination
  };

  // UDP and GTP-U part
  assign tunnel = {
    source_port, destination_port,
    udp_length, 16'h0000,
    8'h36, 8'hFF, gtp_length,
    res_out_teid,
    res_seq, 8'h00, 8'h85,
    8'h01, container_pdu_type, container_flags, res_qfi, 8'h00
  };

  // select the window bytes
  // Past a new IPv4 header the window bytes stay in place, because the
  // inner bytes are taken from there by the realignment.
  logic [511:0] new_data;

  always_comb begin
    if (!res_hit) begin
      new_data = win_data;
    end else if (out_ipv6) begin
      new_data = {ipv6_outer, tunnel};
    end else begin
      new_data = {ipv4_outer, tunnel, win_data[8*(WINDOW_BYTES-IPV4_BYTES)-1:0]};
    end
  end

  // reduce the IPv4 checksum terms to two
  localparam logic [15:0] FIXED_WORDS = 16'h4500 + 16'h4000 + 16'h0011;

  logic [31:0] source_pair;
  logic [31:0] destination_pair;
  logic [31:0] merged_pair;
  logic [31:0] partial_pair;
  logic [31:0] checksum_pair;

  assign source_pair = compress(res_src_ipv4[31:16], res_src_ipv4[15:0], FIXED_WORDS);
  assign destination_pair = compress(destination[31:16], destination[15:0], {hop_limit, traffic_class});
  assign merged_pair = compress(source_pair[31:16], source_pair[15:0], destination_pair[31:16]);
  assign partial_pair = compress(merged_pair[31:16], merged_pair[15:0], destination_pair[15:0]);
  assign checksum_pair = compress(partial_pair[31:16], partial_pair[15:0], ipv4_length);

  // first stage, control
  logic stage_valid;
  logic stage_hit;
  logic stage_format_error;
  logic stage_in_ipv6;
  logic stage_out_ipv6;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_hit <= 1'b0;
      stage_format_error <= 1'b0;
      stage_in_ipv6 <= 1'b0;
      stage_out_ipv6 <= 1'b0;
    end else begin
      stage_valid <= win_valid;
      if (win_valid) begin
        stage_hit <= res_hit;
        stage_format_error <= ~win_format_ok;
        stage_in_ipv6 <= win_ipv6;
        stage_out_ipv6 <= res_hit & out_ipv6;
      end
    end
  end

  // first stage, data
  logic         stage_clock;
  logic [511:0] stage_data;
  logic [31:0]  stage_meta;
  logic [7:0]   stage_epoch;
  logic [6:0]   stage_inner_present;
  logic [15:0]  stage_checksum_sum;
  logic [15:0]  stage_checksum_carry;

  tre_clock_gate stage_gate (
    .clk         (core_clk),
    .enable      (win_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    stage_data <= new_data;
    stage_meta <= win_meta;
    stage_epoch <= res_epoch;
    stage_inner_present <= inner_present;
    stage_checksum_sum <= checksum_pair[31:16];
    stage_checksum_carry <= checksum_pair[15:0];
  end

  // add the checksum vectors with end-around carry
  logic [16:0] sum_plain;
  logic [15:0] sum_plus_one;
  logic [15:0] folded_sum;
  logic [15:0] header_checksum;

  assign sum_plain = {1'b0, stage_checksum_sum} + {1'b0, stage_checksum_carry};
  assign sum_plus_one = stage_checksum_sum + stage_checksum_carry + 16'd1;
  assign folded_sum = sum_plain[16] ? sum_plus_one : sum_plain[15:0];
  assign header_checksum = ~folded_sum;

  // insert the checksum
  logic [511:0] checked_data;

  always_comb begin
    checked_data = stage_data;
    if (stage_hit && !stage_out_ipv6) begin
      checked_data[511-8*10 -: 16] = header_checksum;
    end
  end

  // byte counts
  logic [6:0] out_bytes;
  logic [6:0] stage_in_bytes;
  logic [6:0] outer_room;
  logic [6:0] inner_kept;

  assign out_bytes = stage_out_ipv6 ? 7'(IPV6_BYTES) : 7'(IPV4_BYTES);
  assign stage_in_bytes = stage_in_ipv6 ? 7'(IPV6_BYTES) : 7'(IPV4_BYTES);
  assign outer_room = 7'(WINDOW_BYTES) - out_bytes;
  assign inner_kept = (stage_inner_present < outer_room) ? stage_inner_present : outer_room;

  // header status
  logic [31:0] status;

  always_comb begin
    status = '0;
    if (stage_hit) begin
      status[META_VALID_BYTES_MSB -: 7] = out_bytes + inner_kept;
      status[META_REPLACED_MSB -: 7] = stage_in_bytes + inner_kept;
      status[META_EPOCH_MSB -: 8] = stage_epoch;
    end else begin
      status[META_VALID_BYTES_MSB -: 7] = 7'(WINDOW_BYTES);
      status[META_REPLACED_MSB -: 7] = 7'(WINDOW_BYTES);
      status[META_MISS] = 1'b1;
      status[META_FORMAT_ERROR] = stage_format_error;
    end
  end

  // second stage, control
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      rewrite_valid <= 1'b0;
      rewrite_hit <= 1'b0;
      rewrite_in_ipv6 <= 1'b0;
      rewrite_out_ipv6 <= 1'b0;
    end else begin
      rewrite_valid <= stage_valid;
      if (stage_valid) begin
        rewrite_hit <= stage_hit;
        rewrite_in_ipv6 <= stage_in_ipv6;
        rewrite_out_ipv6 <= stage_out_ipv6;
      end
    end
  end

  // second stage, data
  logic rewrite_clock;

  tre_clock_gate rewrite_gate (
    .clk         (core_clk),
    .enable      (stage_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (rewrite_clock)
  );

  always_ff @(posedge rewrite_clock) begin
    rewrite_data <= checked_data;
    rewrite_meta <= stage_meta;
    rewrite_status <= status;
  end

  // lookup result in step with the window
  always_ff @(posedge core_clk) begin
    if (rst_n) begin
      assert (res_valid == win_valid);
      assert (!(win_valid && res_hit && !win_format_ok));
    end
  end

endmodule
