// Sequence record table

module tre_seq_table
  import tre_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   header_read,
  input  logic [1:0]             header_way,
  input  logic [WAY_INDEX_W-1:0] header_index,
  input  logic                   token_read,
  input  logic                   token_move,
  input  logic                   token_epoch,
  input  logic [1:0]             token_source_way,
  input  logic [WAY_INDEX_W-1:0] token_source_index,
  input  logic [1:0]             token_target_way,
  input  logic [WAY_INDEX_W-1:0] token_target_index,
  output logic [15:0]            res_seq,
  output logic [7:0]             res_epoch
);

  localparam int ADDRESS_W = WAY_INDEX_W - 1;

  // written fields of a record: sequence, epoch, low byte
  localparam logic [2:0] FIELD_SEQ = 3'b100;
  localparam logic [2:0] FIELD_EPOCH = 3'b010;
  localparam logic [2:0] FIELD_ALL = 3'b111;

  function automatic logic [31:0] field_mask(input logic [2:0] fields);
    return {{16{fields[2]}}, {8{fields[1]}}, {8{fields[0]}}};
  endfunction

  // place a record in one half of a word
  function automatic logic [63:0] place_record(input logic [63:0] word, input logic half, input logic [31:0] record);
    return half ? {record, word[31:0]} : {word[63:32], record};
  endfunction

  logic [WAYS-1:0]                 read_enable;
  logic [WAYS-1:0][ADDRESS_W-1:0]  read_port_address;
  logic                            read_header;
  logic                            read_token;
  logic [1:0]                      read_way;
  logic [ADDRESS_W-1:0]            read_address;
  logic                            read_half;
  logic                            read_move;
  logic                            read_epoch;
  logic [1:0]                      target_way;
  logic [ADDRESS_W-1:0]            target_address;
  logic                            target_half;
  logic [WAYS-1:0][63:0]           read_data;
  logic [WAYS-1:0]                 write_enable;
  logic [WAYS-1:0][ADDRESS_W-1:0]  write_address;
  logic [WAYS-1:0][63:0]           write_word;
  logic [WAYS-1:0][63:0]           write_mask;
  logic [WAYS-1:0]                 last_enable;
  logic [WAYS-1:0][ADDRESS_W-1:0]  last_address;
  logic [WAYS-1:0][63:0]           last_word;
  logic [63:0]                     source_word;
  logic [63:0]                     target_word;
  logic [31:0]                     record;
  logic [15:0]                     next_seq;
  logic [7:0]                      next_epoch;
  logic [2:0]                      primary_fields;
  logic [31:0]                     primary_mask;
  logic [31:0]                     primary_record;
  logic [63:0]                     primary_word;
  logic [63:0]                     moved_word;

  // Headers read at phase-0 edges and tokens at phase-1 edges, so the two
  // never meet on a read port. A move also reads the word it writes to.
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      read_enable[w] = (header_read & (header_way == 2'(w)))
                     | (token_read & (token_source_way == 2'(w)))
                     | (token_read & token_move & (token_target_way == 2'(w)));

      if (header_read) begin
        read_port_address[w] = header_index[WAY_INDEX_W-1:1];
      end else if (token_move & (token_target_way == 2'(w))) begin
        read_port_address[w] = token_target_index[WAY_INDEX_W-1:1];
      end else begin
        read_port_address[w] = token_source_index[WAY_INDEX_W-1:1];
      end
    end
  end

  // register the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_header <= 1'b0;
      read_token <= 1'b0;
    end else begin
      read_header <= header_read;
      read_token <= token_read;
    end
  end

  always_ff @(posedge clk) begin
    if (header_read | token_read) begin
      read_way <= header_read ? header_way : token_source_way;
      read_address <= header_read ? header_index[WAY_INDEX_W-1:1] : token_source_index[WAY_INDEX_W-1:1];
      read_half <= header_read ? header_index[0] : token_source_index[0];
    end
  end

  always_ff @(posedge clk) begin
    if (token_read) begin
      read_move <= token_move;
      read_epoch <= token_epoch;
      target_way <= token_target_way;
      target_address <= token_target_index[WAY_INDEX_W-1:1];
      target_half <= token_target_index[0];
    end
  end

  // register files, one per way
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    tre_rf_128x64 u_rf (
      .clk           (clk),
      .read_enable   (read_enable[w]),
      .read_address  (read_port_address[w]),
      .read_data     (read_data[w]),
      .write_enable  (write_enable[w]),
      .write_address (write_address[w]),
      .write_data    (write_word[w]),
      .write_mask    (write_mask[w])
    );
  end

  // The regfile returns garbage for a word written at the read edge. Every
  // writer read its whole word one edge earlier, so take the whole new word
  // from the copy of that write instead.
  always_comb begin
    source_word = read_data[read_way];
    if (last_enable[read_way] & (last_address[read_way] == read_address)) begin
      source_word = last_word[read_way];
    end

    target_word = read_data[target_way];
    if (last_enable[target_way] & (last_address[target_way] == target_address)) begin
      target_word = last_word[target_way];
    end
  end

  // count on
  assign record = read_half ? source_word[63:32] : source_word[31:0];
  assign next_seq = record[RECORD_SEQ_MSB -: 16] + 16'd1;
  assign next_epoch = record[RECORD_EPOCH_MSB -: 8] + 8'd1;

  // A header writes the sequence number, a relocation the epoch, and an
  // install or a move clears the whole record at the read place.
  always_comb begin
    if (read_header) begin
      primary_fields = FIELD_SEQ;
    end else if (read_epoch) begin
      primary_fields = FIELD_EPOCH;
    end else begin
      primary_fields = FIELD_ALL;
    end
    primary_mask = field_mask(primary_fields);
    primary_record = (read_header | read_epoch) ? {next_seq, next_epoch, 8'd0} : 32'd0;
    primary_word = place_record(source_word, read_half, (record & ~primary_mask) | (primary_record & primary_mask));
    moved_word = place_record(target_word, target_half, record);
  end

  // drive the write ports for the next edge
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      if (read_token & read_move & (target_way == 2'(w))) begin
        write_enable[w] = 1'b1;
        write_address[w] = target_address;
        write_word[w] = moved_word;
        write_mask[w] = place_record(64'd0, target_half, field_mask(FIELD_ALL));
      end else begin
        write_enable[w] = (read_header | read_token) & (read_way == 2'(w));
        write_address[w] = read_address;
        write_word[w] = primary_word;
        write_mask[w] = place_record(64'd0, read_half, primary_mask);
      end
    end
  end

  // keep a copy of each write for the read at the same edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_enable <= '0;
    end else begin
      last_enable <= write_enable;
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < WAYS; w++) begin
      if (write_enable[w]) begin
        last_address[w] <= write_address[w];
        last_word[w] <= write_word[w];
      end
    end
  end

  // register the result
  always_ff @(posedge clk) begin
    if (read_header) begin
      res_seq <= record[RECORD_SEQ_MSB -: 16];
      res_epoch <= record[RECORD_EPOCH_MSB -: 8];
    end
  end

endmodule
