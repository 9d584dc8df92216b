// Haldena-TRE reference model

package tre_model_pkg;

  // engine size
  localparam int SLICES = 8;
  localparam int WAYS = 4;
  localparam int WAY_ENTRIES = 256;
  localparam int TEMPLATES = 64;

  // opcodes
  localparam logic [3:0] OPCODE_INSTALL = 4'd1;
  localparam logic [3:0] OPCODE_DELETE = 4'd2;
  localparam logic [3:0] OPCODE_RELOCATE = 4'd3;
  localparam logic [3:0] OPCODE_STAGE = 4'd4;
  localparam logic [3:0] OPCODE_COMMIT_TEMPLATE = 4'd5;
  localparam logic [3:0] OPCODE_COMMIT_SOURCE = 4'd6;

  // result codes
  localparam logic [2:0] RESULT_OK = 3'd0;
  localparam logic [2:0] RESULT_OK_MOVED = 3'd1;
  localparam logic [2:0] RESULT_EXISTS = 3'd2;
  localparam logic [2:0] RESULT_NOT_FOUND = 3'd3;
  localparam logic [2:0] RESULT_FULL = 3'd4;
  localparam logic [2:0] RESULT_BAD_OPCODE = 3'd5;

  // format checks, one flag each
  localparam int CHECK_VERSION = 0;
  localparam int CHECK_FRAGMENT = 1;
  localparam int CHECK_PROTOCOL = 2;
  localparam int CHECK_LENGTH = 3;
  localparam int CHECK_PORT = 4;
  localparam int CHECK_FLAGS = 5;
  localparam int CHECK_TYPE = 6;
  localparam int CHECK_NEXT_TYPE = 7;
  localparam int CHECK_CONTAINER_LENGTH = 8;
  localparam int CHECK_CONTAINER_NEXT = 9;
  localparam int CHECK_PAIRING = 10;
  localparam int CHECKS = 11;

  // register addresses
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONFIG = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_CMD0 = 12'h010;
  localparam logic [11:0] ADDRESS_CMD1 = 12'h014;
  localparam logic [11:0] ADDRESS_CMD2 = 12'h018;
  localparam logic [11:0] ADDRESS_FAIL_COUNT = 12'h030;
  localparam logic [11:0] ADDRESS_FAIL_CMD = 12'h034;
  localparam logic [11:0] ADDRESS_FAIL_KEY = 12'h038;
  localparam logic [11:0] ADDRESS_COUNTERS = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'h5452_4530;
  localparam logic [31:0] CONFIG_VALUE = {16'd0, 8'd4, 8'd8};

  // register kinds
  localparam int REGISTER_UNMAPPED = 0;
  localparam int REGISTER_FABRIC = 1;
  localparam int REGISTER_COMMAND = 2;
  localparam int REGISTER_CORE = 3;

  // header window
  typedef logic [511:0] window_t;
  typedef logic [7:0] bytes_t [64];
  typedef logic [255:0] template_t;

  // format check result
  typedef struct packed {
    logic [CHECKS-1:0] failed;
    logic ipv6;
    logic [31:0] teid;
    logic [15:0] inner_length;
  } parse_t;

  // Each install starts a new life, whose sequence record is kept apart from the table, so that a header
  // which still sees the session from before a delete or install counts on the right record.
  typedef struct packed {
    logic valid;
    logic [31:0] key;
    logic [31:0] out_teid;
    logic [5:0] template_index;
    logic [5:0] qfi;
    logic [7:0] epoch;
    logic [31:0] life;
  } session_t;

  // rewritten window and status word
  typedef struct packed {
    window_t window;
    logic [31:0] status;
  } relay_t;

  // result of one command
  typedef struct packed {
    logic broadcast;
    logic [2:0] slice;
    logic [2:0] result;
    logic moved;
    logic [31:0] moved_key;
    logic [1:0] moved_from;
    logic [1:0] moved_to;
  } outcome_t;

  // session tables and sequence records
  session_t entries [SLICES][WAYS][WAY_ENTRIES];
  logic [15:0] life_sequence [logic [31:0]];
  logic [31:0] next_life = 32'd1;

  // templates, staging and source addresses
  template_t templates [SLICES][TEMPLATES];
  bit template_known [SLICES][TEMPLATES];
  logic [255:0] staging [SLICES];
  bit [3:0] staging_known [SLICES];
  logic [127:0] source6 [SLICES];
  logic [31:0] source4 [SLICES];
  bit source_known [SLICES];

  // counters and failure log
  logic [31:0] header_count [SLICES];
  logic [31:0] miss_count [SLICES];
  logic [31:0] update_ok_count [SLICES];
  logic [31:0] update_fail_count [SLICES];
  logic [31:0] fail_count = 32'd0;

  // window and byte array
  function automatic bytes_t window_bytes(window_t window);
    bytes_t bytes;
    for (int i = 0; i < 64; i++) begin
      bytes[i] = window[511 - 8 * i -: 8];
    end
    return bytes;
  endfunction

  function automatic window_t bytes_window(bytes_t bytes);
    window_t window;
    for (int i = 0; i < 64; i++) begin
      window[511 - 8 * i -: 8] = bytes[i];
    end
    return window;
  endfunction

  // big-endian fields
  function automatic logic [15:0] get_half(bytes_t bytes, int position);
    return {bytes[position], bytes[position + 1]};
  endfunction

  function automatic logic [31:0] get_word(bytes_t bytes, int position);
    return {bytes[position], bytes[position + 1], bytes[position + 2], bytes[position + 3]};
  endfunction

  function automatic bytes_t put_half(bytes_t bytes, int position, logic [15:0] value);
    bytes_t result;
    result = bytes;
    result[position] = value[15:8];
    result[position + 1] = value[7:0];
    return result;
  endfunction

  function automatic bytes_t put_word(bytes_t bytes, int position, logic [31:0] value);
    bytes_t result;
    result = bytes;
    for (int i = 0; i < 4; i++) begin
      result[position + i] = value[31 - 8 * i -: 8];
    end
    return result;
  endfunction

  // PRESENT S-box, its inverse, and the scrambler's round keys
  localparam logic [3:0] MIX_SBOX [16] = '{4'hC, 4'h5, 4'h6, 4'hB, 4'h9, 4'h0, 4'hA, 4'hD,
                                          4'h3, 4'hE, 4'hF, 4'h8, 4'h4, 4'h7, 4'h1, 4'h2};
  localparam logic [3:0] MIX_SBOX_INVERSE [16] = '{4'h5, 4'hE, 4'hF, 4'h8, 4'hC, 4'h1, 4'h2, 4'hD,
                                                  4'hB, 4'h4, 4'h6, 4'h3, 4'h0, 4'h7, 4'h9, 4'hA};
  localparam logic [31:0] MIX_K0 = 32'h243F_6A88;
  localparam logic [31:0] MIX_K1 = 32'h85A3_08D3;
  localparam logic [31:0] MIX_K2 = 32'h1319_8A2E;

  // S(x)
  function automatic logic [31:0] mix_sbox(logic [31:0] x);
    logic [31:0] result;
    for (int i = 0; i < 8; i++) begin
      result[4 * i +: 4] = MIX_SBOX[x[4 * i +: 4]];
    end
    return result;
  endfunction

  // inverse of S(x)
  function automatic logic [31:0] mix_sbox_inverse(logic [31:0] x);
    logic [31:0] result;
    for (int i = 0; i < 8; i++) begin
      result[4 * i +: 4] = MIX_SBOX_INVERSE[x[4 * i +: 4]];
    end
    return result;
  endfunction

  // R(x) = x ^ rotl(x, 7) ^ rotl(x, 17)
  function automatic logic [31:0] mix_rotations(logic [31:0] x);
    return x ^ ((x << 7) | (x >> 25)) ^ ((x << 17) | (x >> 15));
  endfunction

  // R is linear with R^32 the identity, so R^31 undoes it
  function automatic logic [31:0] mix_rotations_inverse(logic [31:0] x);
    logic [31:0] result;
    result = x;
    for (int i = 0; i < 31; i++) begin
      result = mix_rotations(result);
    end
    return result;
  endfunction

  // scrambled key m = mix(t)
  function automatic logic [31:0] mix(logic [31:0] teid);
    logic [31:0] x;
    x = mix_sbox(teid ^ MIX_K0);
    x = mix_sbox(mix_rotations(x) ^ MIX_K1);
    x = mix_sbox(mix_rotations(x) ^ MIX_K2);
    return x;
  endfunction

  // TEID of a scrambled key, t = mix^-1(m)
  function automatic logic [31:0] unmix(logic [31:0] mixed);
    logic [31:0] x;
    x = mix_rotations_inverse(mix_sbox_inverse(mixed) ^ MIX_K2);
    x = mix_rotations_inverse(mix_sbox_inverse(x) ^ MIX_K1);
    return mix_sbox_inverse(x) ^ MIX_K0;
  endfunction

  // slice of a TEID, from its scrambled key
  function automatic int slice_of(logic [31:0] teid);
    logic [31:0] mixed;
    logic [15:0] folded;
    logic [31:0] scaled;
    mixed = mix(teid);
    folded = mixed[31:16] ^ mixed[15:0];
    scaled = 32'(folded) * SLICES;
    return int'(scaled[31:16]);
  endfunction

  // way hash row Q[w][b]
  function automatic logic [7:0] hash_row(int way, int bit_index);
    logic [31:0] product;
    product = 32'h9E37_79B1 * 32'(32 * way + bit_index + 1);
    return product[31:24];
  endfunction

  // way index h_w(m) of a TEID t, m = mix(t)
  function automatic logic [7:0] way_index(int way, logic [31:0] teid);
    logic [31:0] rest;
    logic [7:0] index;
    int b;
    rest = mix(teid);
    index = 8'd0;
    b = 0;
    while (rest != 32'd0) begin
      if (rest[0]) begin
        index = index ^ hash_row(way, b);
      end
      rest = rest >> 1;
      b++;
    end
    return index;
  endfunction

  // one's complement sum
  function automatic logic [15:0] ones_sum(logic [15:0] words [$]);
    logic [31:0] sum;
    sum = 32'd0;
    foreach (words[i]) begin
      sum = sum + 32'(words[i]);
    end
    while (sum[31:16] != 16'd0) begin
      sum = 32'(sum[15:0]) + 32'(sum[31:16]);
    end
    return sum[15:0];
  endfunction

  // IPv4 header checksum
  function automatic logic [15:0] ipv4_checksum(bytes_t bytes);
    logic [15:0] words [$];
    for (int i = 0; i < 10; i++) begin
      words.push_back((i == 5) ? 16'd0 : get_half(bytes, 2 * i));
    end
    return ~ones_sum(words);
  endfunction

  // format check and TEID
  function automatic parse_t parse_window(window_t window, logic pairing_ok);
    parse_t parse;
    bytes_t bytes;
    logic [15:0] length;
    bytes = window_bytes(window);
    parse = '0;
    parse.ipv6 = bytes[0][7:4] == 4'd6;

    // check the IPv6 form
    if (parse.ipv6) begin
      length = get_half(bytes, 4);
      parse.teid = get_word(bytes, 52);
      parse.failed[CHECK_PROTOCOL] = bytes[6] != 8'd17;
      parse.failed[CHECK_LENGTH] = length < 16'd24;
      parse.failed[CHECK_PORT] = get_half(bytes, 42) != 16'd2152;
      parse.failed[CHECK_FLAGS] = bytes[48] != 8'h36;
      parse.failed[CHECK_TYPE] = bytes[49] != 8'hFF;
      parse.failed[CHECK_NEXT_TYPE] = bytes[59] != 8'h85;
      parse.failed[CHECK_CONTAINER_LENGTH] = bytes[60] != 8'h01;
      parse.failed[CHECK_CONTAINER_NEXT] = bytes[63] != 8'h00;
      parse.inner_length = length - 16'd24;
    end

    // check the IPv4 form
    else begin
      length = get_half(bytes, 2);
      parse.teid = get_word(bytes, 32);
      parse.failed[CHECK_VERSION] = bytes[0] != 8'h45;
      parse.failed[CHECK_FRAGMENT] = (get_half(bytes, 6) & 16'h3FFF) != 16'd0;
      parse.failed[CHECK_PROTOCOL] = bytes[9] != 8'd17;
      parse.failed[CHECK_LENGTH] = length < 16'd44;
      parse.failed[CHECK_PORT] = get_half(bytes, 22) != 16'd2152;
      parse.failed[CHECK_FLAGS] = bytes[28] != 8'h36;
      parse.failed[CHECK_TYPE] = bytes[29] != 8'hFF;
      parse.failed[CHECK_NEXT_TYPE] = bytes[39] != 8'h85;
      parse.failed[CHECK_CONTAINER_LENGTH] = bytes[40] != 8'h01;
      parse.failed[CHECK_CONTAINER_NEXT] = bytes[43] != 8'h00;
      parse.inner_length = length - 16'd44;
    end

    parse.failed[CHECK_PAIRING] = !pairing_ok;
    return parse;
  endfunction

  // header status word
  function automatic logic [31:0] status_word(int valid_bytes, int replaced_bytes, logic miss, logic [7:0] epoch,
                                              logic format_error);
    logic [31:0] status;
    status = 32'd0;
    status[6:0] = 7'(valid_bytes);
    status[14:8] = 7'(replaced_bytes);
    status[15] = miss;
    status[23:16] = epoch;
    status[24] = format_error;
    return status;
  endfunction

  // miss: the window leaves unchanged
  function automatic relay_t relay_miss(window_t window, parse_t parse);
    relay_t relay;
    relay.window = window;
    relay.status = status_word(64, 64, 1'b1, 8'd0, parse.failed != '0);
    return relay;
  endfunction

  // hit
  function automatic relay_t relay_hit(window_t window, parse_t parse, session_t session, logic [15:0] sequence_number,
                                       template_t template_value, logic [127:0] address6, logic [31:0] address4);
    relay_t relay;
    bytes_t incoming;
    bytes_t result;
    int header_in;
    int header_out;
    int available;
    int carried;
    int udp;
    logic out_ipv6;
    logic [15:0] inner_length;

    // sizes
    incoming = window_bytes(window);
    out_ipv6 = template_value[59];
    inner_length = parse.inner_length;
    header_in = parse.ipv6 ? 64 : 44;
    header_out = out_ipv6 ? 64 : 44;
    available = (int'(inner_length) < 64 - header_in) ? int'(inner_length) : 64 - header_in;
    carried = (available < 64 - header_out) ? available : 64 - header_out;
    result = '{default: 8'h00};

    // outer IPv6
    if (out_ipv6) begin
      result = put_word(result, 0, {4'h6, template_value[95:88], template_value[79:60]});
      result = put_half(result, 4, 16'd24 + inner_length);
      result[6] = 8'd17;
      result[7] = template_value[87:80];
      for (int i = 0; i < 16; i++) begin
        result[8 + i] = address6[127 - 8 * i -: 8];
        result[24 + i] = template_value[255 - 8 * i -: 8];
      end
      udp = 40;
    end

    // outer IPv4
    else begin
      result[0] = 8'h45;
      result[1] = template_value[95:88];
      result = put_half(result, 2, 16'd44 + inner_length);
      result = put_half(result, 6, 16'h4000);
      result[8] = template_value[87:80];
      result[9] = 8'd17;
      result = put_word(result, 12, address4);
      result = put_word(result, 16, template_value[159:128]);
      result = put_half(result, 10, ipv4_checksum(result));
      udp = 20;
    end

    // UDP and GTP-U
    result = put_half(result, udp, template_value[127:112]);
    result = put_half(result, udp + 2, template_value[111:96]);
    result = put_half(result, udp + 4, 16'd24 + inner_length);
    result[udp + 8] = 8'h36;
    result[udp + 9] = 8'hFF;
    result = put_half(result, udp + 10, 16'd8 + inner_length);
    result = put_word(result, udp + 12, session.out_teid);
    result = put_half(result, udp + 16, sequence_number);
    result[udp + 19] = 8'h85;
    result[udp + 20] = 8'h01;
    result[udp + 21] = incoming[header_in - 3];
    result[udp + 22] = {incoming[header_in - 2][7:6], session.qfi};

    // inner bytes
    for (int i = 0; i < carried; i++) begin
      result[header_out + i] = incoming[header_in + i];
    end

    relay.window = bytes_window(result);
    relay.status = status_word(header_out + carried, header_in + carried, 1'b0, session.epoch, 1'b0);
    return relay;
  endfunction

  // reset of the core domain
  function automatic void core_reset();
    for (int s = 0; s < SLICES; s++) begin
      for (int w = 0; w < WAYS; w++) begin
        for (int i = 0; i < WAY_ENTRIES; i++) begin
          entries[s][w][i] = '0;
        end
      end
      header_count[s] = 32'd0;
      miss_count[s] = 32'd0;
      update_ok_count[s] = 32'd0;
      update_fail_count[s] = 32'd0;

      // The interface leaves the staging register across a core reset open, so it counts as unknown until staged again.
      staging_known[s] = 4'd0;
    end
    fail_count = 32'd0;
  endfunction

  // power-up state
  function automatic void power_up();
    for (int s = 0; s < SLICES; s++) begin
      for (int t = 0; t < TEMPLATES; t++) begin
        template_known[s][t] = 1'b0;
      end
      source_known[s] = 1'b0;
    end
    core_reset();
  endfunction

  // way of a key
  function automatic int find_way(int slice, logic [31:0] key);
    for (int w = 0; w < WAYS; w++) begin
      session_t entry;
      entry = entries[slice][w][way_index(w, key)];
      if (entry.valid && entry.key == key) begin
        return w;
      end
    end
    return -1;
  endfunction

  // current session of key
  function automatic session_t session_of(logic [31:0] key);
    int slice;
    int way;
    slice = slice_of(key);
    way = find_way(slice, key);
    if (way < 0) begin
      return '0;
    end
    return entries[slice][way][way_index(way, key)];
  endfunction

  // occupant of one place
  function automatic session_t place(int slice, int way, int index);
    return entries[slice][way][index];
  endfunction

  // install, or its preview
  function automatic outcome_t install(int slice, logic [31:0] key, logic [31:0] out_teid, logic [5:0] template_index,
                                       logic [5:0] qfi, bit commit = 1'b1);
    outcome_t outcome;
    session_t fresh;
    outcome = '0;
    outcome.slice = 3'(slice);

    // refuse a key already present
    if (find_way(slice, key) >= 0) begin
      outcome.result = RESULT_EXISTS;
      return outcome;
    end

    // build the new session
    fresh = '0;
    fresh.valid = 1'b1;
    fresh.key = key;
    fresh.out_teid = out_teid;
    fresh.template_index = template_index;
    fresh.qfi = qfi;

    // lowest free way
    for (int w = 0; w < WAYS; w++) begin
      if (!entries[slice][w][way_index(w, key)].valid) begin
        outcome.result = RESULT_OK;
        if (!commit) begin
          return outcome;
        end
        fresh.life = next_life;
        life_sequence[next_life] = 16'd0;
        next_life++;
        entries[slice][w][way_index(w, key)] = fresh;
        return outcome;
      end
    end

    // move one occupant
    for (int w = 0; w < WAYS; w++) begin
      session_t occupant;
      occupant = entries[slice][w][way_index(w, key)];
      for (int v = 0; v < WAYS; v++) begin
        if (v != w && !entries[slice][v][way_index(v, occupant.key)].valid) begin
          outcome.result = RESULT_OK_MOVED;
          outcome.moved = 1'b1;
          outcome.moved_key = occupant.key;
          outcome.moved_from = 2'(w);
          outcome.moved_to = 2'(v);
          if (!commit) begin
            return outcome;
          end
          entries[slice][v][way_index(v, occupant.key)] = occupant;
          fresh.life = next_life;
          life_sequence[next_life] = 16'd0;
          next_life++;
          entries[slice][w][way_index(w, key)] = fresh;
          return outcome;
        end
      end
    end

    outcome.result = RESULT_FULL;
    return outcome;
  endfunction

  // one command, in push order
  function automatic outcome_t execute(logic [95:0] command);
    outcome_t outcome;
    logic [3:0] opcode;
    logic [5:0] qfi;
    logic [5:0] template_index;
    logic [1:0] slot;
    logic [31:0] key;
    logic [31:0] data;
    int slice;
    int way;
    opcode = command[95:92];
    qfi = command[91:86];
    template_index = command[85:80];
    slot = command[81:80];
    key = command[63:32];
    data = command[31:0];
    slice = slice_of(key);
    outcome = '0;
    outcome.slice = 3'(slice);

    // commands of every slice
    if (opcode == OPCODE_STAGE || opcode == OPCODE_COMMIT_TEMPLATE || opcode == OPCODE_COMMIT_SOURCE) begin
      outcome.broadcast = 1'b1;
      outcome.result = RESULT_OK;
      for (int s = 0; s < SLICES; s++) begin
        if (opcode == OPCODE_STAGE) begin
          staging[s][255 - 64 * slot -: 64] = {key, data};
          staging_known[s][slot] = 1'b1;
        end else if (opcode == OPCODE_COMMIT_TEMPLATE) begin
          templates[s][template_index] = staging[s];
          template_known[s][template_index] = staging_known[s] == 4'hF;
        end else begin
          source6[s] = staging[s][255:128];
          source4[s] = staging[s][127:96];
          source_known[s] = staging_known[s][2:0] == 3'h7;
        end
        update_ok_count[s]++;
      end
      return outcome;
    end

    // commands of one slice
    way = find_way(slice, key);
    case (opcode)
      OPCODE_INSTALL: begin
        outcome = install(slice, key, data, template_index, qfi);
      end
      OPCODE_DELETE: begin
        outcome.result = (way < 0) ? RESULT_NOT_FOUND : RESULT_OK;
        if (way >= 0) begin
          entries[slice][way][way_index(way, key)] = '0;
        end
      end
      OPCODE_RELOCATE: begin
        outcome.result = (way < 0) ? RESULT_NOT_FOUND : RESULT_OK;
        if (way >= 0) begin
          session_t entry;
          entry = entries[slice][way][way_index(way, key)];
          entry.out_teid = data;
          entry.template_index = template_index;
          entry.qfi = qfi;
          entry.epoch = entry.epoch + 8'd1;
          entries[slice][way][way_index(way, key)] = entry;
        end
      end
      default: begin
        outcome.result = RESULT_BAD_OPCODE;
      end
    endcase

    // count the result
    if (outcome.result == RESULT_OK || outcome.result == RESULT_OK_MOVED) begin
      update_ok_count[slice]++;
    end else begin
      update_fail_count[slice]++;
      fail_count++;
    end
    return outcome;
  endfunction

  // failure log word
  function automatic logic [31:0] fail_word(logic [95:0] command, outcome_t outcome);
    logic [31:0] word;
    word = 32'd0;
    word[31:16] = command[95:80];
    word[6:4] = outcome.slice;
    word[2:0] = outcome.result;
    return word;
  endfunction

  // register kind of an address
  function automatic int register_kind(logic [11:0] address);
    logic [11:0] word_address;
    word_address = {address[11:2], 2'b00};
    if (word_address == ADDRESS_ID || word_address == ADDRESS_CONFIG || word_address == ADDRESS_STATUS) begin
      return REGISTER_FABRIC;
    end
    if (word_address == ADDRESS_CMD0 || word_address == ADDRESS_CMD1 || word_address == ADDRESS_CMD2) begin
      return REGISTER_COMMAND;
    end
    if (word_address == ADDRESS_FAIL_COUNT || word_address == ADDRESS_FAIL_CMD ||
        word_address == ADDRESS_FAIL_KEY) begin
      return REGISTER_CORE;
    end
    if (word_address >= ADDRESS_COUNTERS && word_address < ADDRESS_COUNTERS + 12'(16 * SLICES)) begin
      return REGISTER_CORE;
    end
    return REGISTER_UNMAPPED;
  endfunction

  // counter by address
  function automatic logic [31:0] counter_value(logic [11:0] address);
    int slice;
    slice = int'(address - ADDRESS_COUNTERS) / 16;
    case (address[3:2])
      2'd0: return header_count[slice];
      2'd1: return miss_count[slice];
      2'd2: return update_ok_count[slice];
      default: return update_fail_count[slice];
    endcase
  endfunction

  // known values, typed in
  function automatic int self_test();
    int errors;
    logic [15:0] words [$];
    bytes_t example;
    parse_t parse;
    errors = 0;

    // RFC 1071 section 3 example: sum of 0001 f203 f4f5 f6f7 is ddf2
    words = {16'h0001, 16'hF203, 16'hF4F5, 16'hF6F7};
    if (ones_sum(words) != 16'hDDF2) begin
      errors++;
    end

    // IPv4 header 4500 0073 0000 4000 4011 b861 c0a8 0001 c0a8 00c7
    example = '{default: 8'h00};
    words = {16'h4500, 16'h0073, 16'h0000, 16'h4000, 16'h4011, 16'hB861, 16'hC0A8, 16'h0001, 16'hC0A8, 16'h00C7};
    foreach (words[i]) begin
      example = put_half(example, 2 * i, words[i]);
    end
    if (ipv4_checksum(example) != 16'hB861) begin
      errors++;
    end

    // hash rows
    if (hash_row(0, 0) != 8'h9E || hash_row(0, 1) != 8'h3C || hash_row(1, 0) != 8'h65) begin
      errors++;
    end

    // scrambled keys, computed apart from this model from the interface's definition
    if (mix(32'h0000_0000) != 32'hF650_5DED || mix(32'h0000_0001) != 32'h706B_353C
        || mix(32'hFFFF_FFFF) != 32'h9349_7FF3 || mix(32'h1234_5678) != 32'hE4D9_76C1) begin
      errors++;
    end
    if (unmix(32'hE4D9_76C1) != 32'h1234_5678 || unmix(mix(32'h9E37_79B9)) != 32'h9E37_79B9) begin
      errors++;
    end

    // way indices of TEID 0x12345678 and 3
    if (way_index(0, 32'h1234_5678) != 8'h3B || way_index(1, 32'h1234_5678) != 8'h81
        || way_index(2, 32'h1234_5678) != 8'h28 || way_index(3, 32'h1234_5678) != 8'hB6
        || way_index(0, 32'h0000_0003) != 8'h4F) begin
      errors++;
    end

    // slices of TEIDs 0 to 15, which the old fold sent all to slice 0
    begin
      int expected [16] = '{5, 2, 4, 4, 1, 0, 0, 1, 5, 5, 6, 4, 0, 6, 2, 1};
      foreach (expected[i]) begin
        if (slice_of(32'(i)) != expected[i]) begin
          errors++;
        end
      end
    end

    // slice hash for eight slices is m[31:29] ^ m[15:13]
    for (int i = 0; i < 64; i++) begin
      logic [31:0] teid;
      logic [31:0] mixed;
      teid = 32'h9E37_79B1 * 32'(i + 7);
      mixed = mix(teid);
      if (slice_of(teid) != int'(mixed[31:29] ^ mixed[15:13])) begin
        errors++;
      end
    end

    // known IPv4 parse
    example = '{default: 8'h00};
    example[0] = 8'h45;
    example = put_half(example, 2, 16'd100);
    example[9] = 8'd17;
    example = put_half(example, 22, 16'd2152);
    example[28] = 8'h36;
    example[29] = 8'hFF;
    example = put_word(example, 32, 32'h1234_5678);
    example[39] = 8'h85;
    example[40] = 8'h01;
    parse = parse_window(bytes_window(example), 1'b1);
    if (parse.failed != '0 || parse.teid != 32'h1234_5678 || parse.inner_length != 16'd56 || parse.ipv6) begin
      errors++;
    end
    return errors;
  endfunction

endpackage
