// Header dispatch along the spine

module tre_dispatch #(
  parameter int NUM_SLICES = 8,
  parameter int COLUMNS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  phase_rst_n,

  // beats from the ingress
  input  logic                  in_valid,
  input  logic                  in_last,
  input  logic                  in_phase,
  input  logic [255:0]          in_data,
  input  logic [31:0]           in_meta,
  input  logic [31:0]           in_teid,
  input  logic [NUM_SLICES-1:0] in_select,

  // slice links
  output logic [NUM_SLICES-1:0] hin_valid,
  output logic [NUM_SLICES-1:0] hin_last,
  output logic [NUM_SLICES-1:0] hin_phase,
  output logic [255:0]          hin_data [NUM_SLICES],
  output logic [31:0]           hin_meta [NUM_SLICES],
  output logic [31:0]           hin_teid [NUM_SLICES]
);

  // slices at or east of column
  function automatic logic [NUM_SLICES-1:0] reach(input int column);
    logic [NUM_SLICES-1:0] mask;
    mask = '0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      mask[s] = s % COLUMNS >= column;
    end
    return mask;
  endfunction

  logic [NUM_SLICES-1:0] column_valid [COLUMNS];
  logic [COLUMNS-1:0]    column_last;
  logic [COLUMNS-1:0]    column_phase;
  logic [255:0]          column_data [COLUMNS];
  logic [31:0]           column_meta [COLUMNS];
  logic [31:0]           column_teid [COLUMNS];

  // register each column
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    logic [NUM_SLICES-1:0] valid_in;
    logic                  last_in;
    logic                  phase_in;
    logic [255:0]          data_in;
    logic [31:0]           meta_in;
    logic [31:0]           teid_in;

    if (c == 0) begin : g_first
      assign valid_in = in_valid ? in_select : '0;
      assign last_in = in_last;
      assign phase_in = in_phase;
      assign data_in = in_data;
      assign meta_in = in_meta;
      assign teid_in = in_teid;
    end else begin : g_next
      assign valid_in = column_valid[c - 1] & reach(c);
      assign last_in = column_last[c - 1];
      assign phase_in = column_phase[c - 1];
      assign data_in = column_data[c - 1];
      assign meta_in = column_meta[c - 1];
      assign teid_in = column_teid[c - 1];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        column_valid[c] <= '0;
        column_last[c] <= 1'b0;
      end else begin
        column_valid[c] <= valid_in;
        column_last[c] <= last_in;
      end
    end

    // Reset each phase so that it toggles in step with the ingress.
    always_ff @(posedge clk) begin
      if (!phase_rst_n) begin
        column_phase[c] <= c % 2 == 0;
      end else begin
        column_phase[c] <= phase_in;
      end
    end

    always_ff @(posedge clk) begin
      column_data[c] <= data_in;
      column_meta[c] <= meta_in;
      column_teid[c] <= teid_in;
    end
  end

  // tap each slice's column
  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_slice
    assign hin_valid[s] = column_valid[s % COLUMNS][s];
    assign hin_last[s] = column_last[s % COLUMNS];
    assign hin_phase[s] = column_phase[s % COLUMNS];
    assign hin_data[s] = column_data[s % COLUMNS];
    assign hin_meta[s] = column_meta[s % COLUMNS];
    assign hin_teid[s] = column_teid[s % COLUMNS];
  end

endmodule
