// Slice

module tre_slice
  import tre_pkg::*;
(
  input  logic               core_clk,
  input  logic               core_rst_n,
  input  logic               hin_valid,
  input  logic               hin_last,
  input  logic               hin_phase,
  input  logic [255:0]       hin_data,
  input  logic [31:0]        hin_meta,
  input  logic [31:0]        hin_teid,
  output logic               hout_valid,
  output logic               hout_last,
  output logic [255:0]       hout_data,
  output logic [31:0]        hout_meta,
  input  logic               upd_valid,
  input  logic [CMD_W-1:0]   upd_cmd,
  output logic               upd_ready,
  output logic               upd_done,
  output logic [2:0]         upd_status,
  input  logic               scan_en,
  input  logic [2:0]         scan_in,
  output logic [2:0]         scan_out
);

  logic                                  rst_n;
  logic                                  beat_valid;
  logic                                  beat_last;
  logic                                  beat_phase;
  logic [255:0]                          beat_data;
  logic [31:0]                           beat_meta;
  logic [31:0]                           beat_teid;
  logic                                  lookup_valid;
  logic [31:0]                           lookup_key;
  logic [WAYS-1:0][WAY_INDEX_W-1:0]      lookup_index;
  logic [WAYS-1:0]                       way_hit;
  logic [WAYS-1:0][127:0]                way_entry;
  logic [WAYS-1:0][WAY_INDEX_W-1:0]      way_place;
  logic                                  update_read;
  logic [WAYS-1:0]                       update_write;
  logic [WAYS-1:0][WAY_INDEX_W-1:0]      update_address;
  logic [31:0]                           update_key;
  logic [WAYS-1:0][127:0]                update_entry;
  logic                                  select_valid;
  logic [1:0]                            select_way;
  logic [WAY_INDEX_W-1:0]                select_index;
  logic [TEMPLATE_INDEX_W-1:0]           select_template;
  logic                                  record_request;
  logic                                  record_move;
  logic                                  record_epoch;
  logic [1:0]                            record_source_way;
  logic [WAY_INDEX_W-1:0]                record_source_index;
  logic [1:0]                            record_target_way;
  logic [WAY_INDEX_W-1:0]                record_target_index;
  logic                                  stage_write;
  logic [1:0]                            stage_slot;
  logic [63:0]                           stage_data;
  logic                                  commit_template;
  logic [TEMPLATE_INDEX_W-1:0]           commit_index;
  logic                                  commit_source;
  logic                                  res_valid;
  logic                                  res_hit;
  logic [31:0]                           res_out_teid;
  logic [5:0]                            res_qfi;
  logic [15:0]                           res_seq;
  logic [7:0]                            res_epoch;
  logic [255:0]                          res_template;
  logic [31:0]                           res_src_ipv4;
  logic [127:0]                          res_src_ipv6;
  logic                                  win_valid;
  logic [511:0]                          win_data;
  logic [31:0]                           win_meta;
  logic                                  win_format_ok;
  logic                                  win_ipv6;
  logic                                  rewrite_valid;
  logic                                  rewrite_hit;
  logic                                  rewrite_in_ipv6;
  logic                                  rewrite_out_ipv6;
  logic [511:0]                          rewrite_data;
  logic [31:0]                           rewrite_meta;
  logic [31:0]                           rewrite_status;
  logic                                  realign_valid;
  logic [511:0]                          realign_data;
  logic [31:0]                           realign_meta;
  logic [31:0]                           realign_status;

  // link input
  tre_slice_in u_slice_in (
    .clk        (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .hin_valid  (hin_valid),
    .hin_last   (hin_last),
    .hin_phase  (hin_phase),
    .hin_data   (hin_data),
    .hin_meta   (hin_meta),
    .hin_teid   (hin_teid),
    .rst_n      (rst_n),
    .beat_valid (beat_valid),
    .beat_last  (beat_last),
    .beat_phase (beat_phase),
    .beat_data  (beat_data),
    .beat_meta  (beat_meta),
    .beat_teid  (beat_teid)
  );

  // way indices of the header
  tre_way_hash u_way_hash (
    .clk     (core_clk),
    .rst_n   (rst_n),
    .request (beat_valid & !beat_last),
    .teid    (beat_teid),
    .valid   (lookup_valid),
    .key     (lookup_key),
    .index   (lookup_index)
  );

  // session ways
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    tre_session_way u_way (
      .clk          (core_clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .header_read  (lookup_valid),
      .header_index (lookup_index[w]),
      .header_key   (lookup_key),
      .update_read  (update_read),
      .update_write (update_write[w]),
      .update_index (update_address[w]),
      .update_key   (update_key),
      .update_entry (update_entry[w]),
      .hit          (way_hit[w]),
      .entry        (way_entry[w]),
      .index        (way_place[w])
    );
  end

  // hit select
  tre_lookup_select u_lookup_select (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .lookup_valid    (lookup_valid),
    .beat_valid      (beat_valid),
    .beat_last       (beat_last),
    .beat_formed     (beat_meta[HIN_FORMAT_OK]),
    .way_hit         (way_hit),
    .way_entry       (way_entry),
    .way_place       (way_place),
    .select_valid    (select_valid),
    .select_way      (select_way),
    .select_index    (select_index),
    .select_template (select_template),
    .res_valid       (res_valid),
    .res_hit         (res_hit),
    .res_out_teid    (res_out_teid),
    .res_qfi         (res_qfi)
  );

  // sequence records
  tre_seq_table u_seq_table (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .header_read        (select_valid),
    .header_way         (select_way),
    .header_index       (select_index),
    .token_read         (record_request),
    .token_move         (record_move),
    .token_epoch        (record_epoch),
    .token_source_way   (record_source_way),
    .token_source_index (record_source_index),
    .token_target_way   (record_target_way),
    .token_target_index (record_target_index),
    .res_seq            (res_seq),
    .res_epoch          (res_epoch)
  );

  // templates and source addresses
  tre_template_table u_template_table (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .header_read     (select_valid),
    .header_template (select_template),
    .stage_write     (stage_write),
    .stage_slot      (stage_slot),
    .stage_data      (stage_data),
    .commit_template (commit_template),
    .commit_index    (commit_index),
    .commit_source   (commit_source),
    .res_template    (res_template),
    .res_src_ipv4    (res_src_ipv4),
    .res_src_ipv6    (res_src_ipv6)
  );

  // commands and table clear
  tre_table_update u_table_update (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .phase               (beat_phase),
    .upd_valid           (upd_valid),
    .upd_cmd             (upd_cmd),
    .upd_ready           (upd_ready),
    .upd_done            (upd_done),
    .upd_status          (upd_status),
    .way_read            (update_read),
    .way_write           (update_write),
    .way_address         (update_address),
    .way_key             (update_key),
    .way_write_entry     (update_entry),
    .way_hit             (way_hit),
    .way_entry           (way_entry),
    .way_place           (way_place),
    .record_request      (record_request),
    .record_move         (record_move),
    .record_epoch        (record_epoch),
    .record_source_way   (record_source_way),
    .record_source_index (record_source_index),
    .record_target_way   (record_target_way),
    .record_target_index (record_target_index),
    .stage_write         (stage_write),
    .stage_slot          (stage_slot),
    .stage_data          (stage_data),
    .commit_template     (commit_template),
    .commit_index        (commit_index),
    .commit_source       (commit_source)
  );

  // header window
  tre_hdr_delay u_hdr_delay (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .in_valid      (beat_valid),
    .in_last       (beat_last),
    .in_data       (beat_data),
    .in_meta       (beat_meta),
    .win_valid     (win_valid),
    .win_data      (win_data),
    .win_meta      (win_meta),
    .win_format_ok (win_format_ok),
    .win_ipv6      (win_ipv6)
  );

  // outer header rewrite
  tre_rewrite u_rewrite (
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .win_valid        (win_valid),
    .win_data         (win_data),
    .win_meta         (win_meta),
    .win_format_ok    (win_format_ok),
    .win_ipv6         (win_ipv6),
    .res_valid        (res_valid),
    .res_hit          (res_hit),
    .res_out_teid     (res_out_teid),
    .res_qfi          (res_qfi),
    .res_seq          (res_seq),
    .res_epoch        (res_epoch),
    .res_template     (res_template),
    .res_src_ipv4     (res_src_ipv4),
    .res_src_ipv6     (res_src_ipv6),
    .rewrite_valid    (rewrite_valid),
    .rewrite_hit      (rewrite_hit),
    .rewrite_in_ipv6  (rewrite_in_ipv6),
    .rewrite_out_ipv6 (rewrite_out_ipv6),
    .rewrite_data     (rewrite_data),
    .rewrite_meta     (rewrite_meta),
    .rewrite_status   (rewrite_status)
  );

  // inner byte realignment
  tre_realign u_realign (
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .rewrite_valid    (rewrite_valid),
    .rewrite_hit      (rewrite_hit),
    .rewrite_in_ipv6  (rewrite_in_ipv6),
    .rewrite_out_ipv6 (rewrite_out_ipv6),
    .rewrite_data     (rewrite_data),
    .rewrite_meta     (rewrite_meta),
    .rewrite_status   (rewrite_status),
    .realign_valid    (realign_valid),
    .realign_data     (realign_data),
    .realign_meta     (realign_meta),
    .realign_status   (realign_status)
  );

  // link output
  tre_slice_out u_slice_out (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .realign_valid  (realign_valid),
    .realign_data   (realign_data),
    .realign_meta   (realign_meta),
    .realign_status (realign_status),
    .hout_valid     (hout_valid),
    .hout_last      (hout_last),
    .hout_data      (hout_data),
    .hout_meta      (hout_meta)
  );

  // The flow stitches the scan chains.
  assign scan_out = '0;

endmodule
