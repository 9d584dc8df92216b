// Session way

module tre_session_way
  import tre_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   header_read,
  input  logic [WAY_INDEX_W-1:0] header_index,
  input  logic [31:0]            header_key,
  input  logic                   update_read,
  input  logic                   update_write,
  input  logic [WAY_INDEX_W-1:0] update_index,
  input  logic [31:0]            update_key,
  input  logic [127:0]           update_entry,
  output logic                   hit,
  output logic [127:0]           entry,
  output logic [WAY_INDEX_W-1:0] index
);

  logic                   read;
  logic [WAY_INDEX_W-1:0] address;
  logic [127:0]           read_data;
  logic                   read_valid;
  logic [31:0]            key;
  logic [WAY_INDEX_W-1:0] read_index;
  logic                   entry_clk;

  // choose the access
  assign read = header_read | update_read;
  assign address = header_read ? header_index : update_index;

  tre_sram_256x128 u_sram (
    .clk        (clk),
    .enable     (read | update_write),
    .write      (update_write),
    .address    (address),
    .write_data (update_entry),
    .read_data  (read_data)
  );

  // hold the key and place of the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      key <= header_read ? header_key : update_key;
      read_index <= address;
    end
  end

  // The compare works on the SRAM output directly and is the only logic
  // in this cycle, because the SRAM access leaves little of the period.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit <= 1'b0;
    end else begin
      hit <= read_valid & read_data[ENTRY_VALID] & (read_data[ENTRY_KEY_MSB -: 32] == key);
    end
  end

  // register the entry
  tre_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (read_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry <= read_data;
    index <= read_index;
  end

endmodule
