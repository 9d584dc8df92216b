// Header merge along the spine

module tre_merge #(
  parameter int NUM_SLICES = 8,
  parameter int COLUMNS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // slice links, zero while not valid
  input  logic [NUM_SLICES-1:0] hout_valid,
  input  logic [NUM_SLICES-1:0] hout_last,
  input  logic [255:0]          hout_data [NUM_SLICES],
  input  logic [31:0]           hout_meta [NUM_SLICES],

  // beats toward the egress
  output logic                  out_valid,
  output logic                  out_last,
  output logic [255:0]          out_data,
  output logic [31:0]           out_meta
);

  logic [COLUMNS-1:0] column_valid;
  logic [COLUMNS-1:0] column_last;
  logic [255:0]       column_data [COLUMNS];
  logic [31:0]        column_meta [COLUMNS];

  // register each column
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    logic         west_valid;
    logic         west_last;
    logic [255:0] west_data;
    logic [31:0]  west_meta;
    logic         valid_in;
    logic         last_in;
    logic [255:0] data_in;
    logic [31:0]  meta_in;

    if (c == 0) begin : g_first
      assign west_valid = 1'b0;
      assign west_last = 1'b0;
      assign west_data = '0;
      assign west_meta = '0;
    end else begin : g_next
      assign west_valid = column_valid[c - 1];
      assign west_last = column_last[c - 1];
      assign west_data = column_data[c - 1];
      assign west_meta = column_meta[c - 1];
    end

    // OR in this column's slices
    always_comb begin
      valid_in = west_valid;
      last_in = west_last;
      data_in = west_data;
      meta_in = west_meta;
      for (int s = c; s < NUM_SLICES; s += COLUMNS) begin
        valid_in = valid_in | hout_valid[s];
        last_in = last_in | hout_last[s];
        data_in = data_in | hout_data[s];
        meta_in = meta_in | hout_meta[s];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        column_valid[c] <= 1'b0;
        column_last[c] <= 1'b0;
      end else begin
        column_valid[c] <= valid_in;
        column_last[c] <= last_in;
      end
    end

    always_ff @(posedge clk) begin
      column_data[c] <= data_in;
      column_meta[c] <= meta_in;
    end
  end

  assign out_valid = column_valid[COLUMNS - 1];
  assign out_last = column_last[COLUMNS - 1];
  assign out_data = column_data[COLUMNS - 1];
  assign out_meta = column_meta[COLUMNS - 1];

endmodule
