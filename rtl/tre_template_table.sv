// Template table and source addresses

module tre_template_table
  import tre_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        header_read,
  input  logic [TEMPLATE_INDEX_W-1:0] header_template,
  input  logic                        stage_write,
  input  logic [1:0]                  stage_slot,
  input  logic [63:0]                 stage_data,
  input  logic                        commit_template,
  input  logic [TEMPLATE_INDEX_W-1:0] commit_index,
  input  logic                        commit_source,
  output logic [255:0]                res_template,
  output logic [31:0]                 res_src_ipv4,
  output logic [127:0]                res_src_ipv6
);

  logic [3:0]   stage_clk;
  logic [255:0] staging;
  logic         source_clk;
  logic [31:0]  source_ipv4;
  logic [127:0] source_ipv6;
  logic [255:0] template_data;
  logic         template_read;
  logic         result_clk;

  // Leave the reset out of the staging and source enables, because the
  // source addresses must keep their value through a core reset.
  for (genvar s = 0; s < 4; s++) begin : g_stage
    tre_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_write & (stage_slot == 2'(s))),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[s])
    );

    logic [63:0] slot;

    always_ff @(posedge stage_clk[s]) begin
      slot <= stage_data;
    end

    assign staging[255 - 64 * s -: 64] = slot;
  end

  // copy the staging register to the source addresses
  tre_clock_gate u_source_gate (
    .clk         (clk),
    .enable      (commit_source),
    .test_enable (scan_en),
    .gated_clk   (source_clk)
  );

  always_ff @(posedge source_clk) begin
    source_ipv6 <= staging[255:128];
    source_ipv4 <= staging[127:96];
  end

  // Headers read at phase-0 edges and commits write at phase-1 edges.
  tre_sram_64x256 u_sram (
    .clk        (clk),
    .enable     (header_read | commit_template),
    .write      (commit_template),
    .address    (header_read ? header_template : commit_index),
    .write_data (staging),
    .read_data  (template_data)
  );

  // register the result with the source addresses of the same edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      template_read <= 1'b0;
    end else begin
      template_read <= header_read;
    end
  end

  tre_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (template_read | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    res_template <= template_data;
    res_src_ipv4 <= source_ipv4;
    res_src_ipv6 <= source_ipv6;
  end

endmodule
