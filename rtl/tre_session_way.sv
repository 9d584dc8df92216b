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
  logic                   write_taken;
  logic [WAY_INDEX_W-1:0] taken_index;
  logic                   write_due;
  logic [WAY_INDEX_W-1:0] write_index;
  logic [127:0]           write_data;
  logic                   write_clk;

  // The update's write is registered here, beside the SRAM, and lands two
  // edges later, at the next token edge, which headers leave free. One data
  // register serves writes on consecutive edges, because only the table
  // clear writes so, always with zeros.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_taken <= 1'b0;
      write_due <= 1'b0;
    end else begin
      write_taken <= update_write;
      write_due <= write_taken;
    end
  end

  always_ff @(posedge clk) begin
    taken_index <= update_index;
    write_index <= taken_index;
  end

  tre_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (update_write | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= update_entry;
  end

  // choose the access
  assign read = header_read | update_read;

  always_comb begin
    if (header_read) begin
      address = header_index;
    end else if (update_read) begin
      address = update_index;
    end else begin
      address = write_index;
    end
  end

  tre_sram_256x128 u_sram (
    .clk        (clk),
    .enable     (read | write_due),
    .write      (write_due),
    .address    (address),
    .write_data (write_data),
    .read_data  (read_data)
  );

  // writes on consecutive edges carry one entry, and no read meets a write
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(update_write && write_taken && update_entry != write_data));
      assert (!(write_due && read));
    end
  end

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
