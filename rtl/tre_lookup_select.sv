// Lookup select

module tre_lookup_select
  import tre_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  lookup_valid,
  input  logic                                  beat_valid,
  input  logic                                  beat_last,
  input  logic                                  beat_formed,
  input  logic [WAYS-1:0]                       way_hit,
  input  logic [WAYS-1:0][127:0]                way_entry,
  input  logic [WAYS-1:0][WAY_INDEX_W-1:0]      way_place,
  output logic                                  select_valid,
  output logic [1:0]                            select_way,
  output logic [WAY_INDEX_W-1:0]                select_index,
  output logic [TEMPLATE_INDEX_W-1:0]           select_template,
  output logic                                  res_valid,
  output logic                                  res_hit,
  output logic [31:0]                           res_out_teid,
  output logic [5:0]                            res_qfi
);

  logic         read_valid;
  logic         read_formed;
  logic         match_valid;
  logic         match_formed;
  logic         any_hit;
  logic [127:0] entry;
  logic         entry_valid;
  logic         entry_hit;
  logic [31:0]  entry_out_teid;
  logic [5:0]   entry_qfi;

  // follow the header through the read and compare stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_formed <= 1'b0;
      match_valid <= 1'b0;
      match_formed <= 1'b0;
    end else begin
      read_valid <= lookup_valid;
      read_formed <= beat_valid & beat_last & beat_formed;
      match_valid <= read_valid;
      match_formed <= read_formed;
    end
  end

  // pick the lowest way that hits
  always_comb begin
    any_hit = 1'b0;
    select_way = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (way_hit[w]) begin
        any_hit = 1'b1;
        select_way = 2'(w);
      end
    end
  end

  // A header that is not well formed reads nothing and counts as a miss.
  assign select_valid = match_valid & match_formed & any_hit;
  assign entry = way_entry[select_way];
  assign select_index = way_place[select_way];
  assign select_template = entry[ENTRY_TEMPLATE_MSB -: TEMPLATE_INDEX_W];

  // register the selected entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      entry_hit <= 1'b0;
    end else begin
      entry_valid <= match_valid;
      entry_hit <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (select_valid) begin
      entry_out_teid <= entry[ENTRY_OUT_MSB -: 32];
      entry_qfi <= entry[ENTRY_QFI_MSB -: 6];
    end
  end

  // register the result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_hit <= 1'b0;
    end else begin
      res_valid <= entry_valid;
      res_hit <= entry_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_hit) begin
      res_out_teid <= entry_out_teid;
      res_qfi <= entry_qfi;
    end
  end

endmodule
