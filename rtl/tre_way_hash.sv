// Way hash

module tre_way_hash
  import tre_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             request,
  input  logic [31:0]                      teid,
  output logic                             valid,
  output logic [31:0]                      key,
  output logic [WAYS-1:0][WAY_INDEX_W-1:0] index
);

  logic [31:0] mixed;

  // flag the header
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= request;
    end
  end

  // The scrambler and the H3 sum take the whole cycle from the registered
  // TEID, so keep other logic off this path.
  assign mixed = teid_mix(teid);

  // hash the key for every way
  always_ff @(posedge clk) begin
    if (request) begin
      key <= teid;
      for (int w = 0; w < WAYS; w++) begin
        index[w] <= way_index(w, mixed);
      end
    end
  end

endmodule
