// Haldena-TRE shared definitions

package tre_pkg;

  // engine size
  localparam int NUM_SLICES_MAX = 8;
  localparam int WAYS = 4;
  localparam int WAY_INDEX_W = 8;
  localparam int TEMPLATE_INDEX_W = 6;

  // command opcodes (command word 0, bits 31:28)
  localparam logic [3:0] OP_INSTALL = 4'h1;
  localparam logic [3:0] OP_DELETE = 4'h2;
  localparam logic [3:0] OP_RELOCATE = 4'h3;
  localparam logic [3:0] OP_STAGE = 4'h4;
  localparam logic [3:0] OP_COMMIT_TEMPLATE = 4'h5;
  localparam logic [3:0] OP_COMMIT_SOURCE = 4'h6;

  // command result codes (upd_status)
  localparam logic [2:0] ST_OK = 3'd0;
  localparam logic [2:0] ST_OK_MOVED = 3'd1;
  localparam logic [2:0] ST_EXISTS = 3'd2;
  localparam logic [2:0] ST_NOT_FOUND = 3'd3;
  localparam logic [2:0] ST_FULL = 3'd4;
  localparam logic [2:0] ST_BAD_OPCODE = 3'd5;

  // command fields in the 96-bit command {word0, word1, word2}
  localparam int CMD_W = 96;
  localparam int CMD_OP_MSB = 95;
  localparam int CMD_QFI_MSB = 91;
  localparam int CMD_TEMPLATE_MSB = 85;
  localparam int CMD_KEY_MSB = 63;
  localparam int CMD_OUT_MSB = 31;

  // session entry (128 bits)
  localparam int ENTRY_VALID = 127;
  localparam int ENTRY_KEY_MSB = 126;
  localparam int ENTRY_OUT_MSB = 94;
  localparam int ENTRY_TEMPLATE_MSB = 62;
  localparam int ENTRY_QFI_MSB = 56;

  // sequence record (32 bits, two to a regfile word)
  localparam int RECORD_SEQ_MSB = 31;
  localparam int RECORD_EPOCH_MSB = 15;

  // peer template (256 bits)
  localparam int TPL_DST_MSB = 255;
  localparam int TPL_SPORT_MSB = 127;
  localparam int TPL_DPORT_MSB = 111;
  localparam int TPL_TCLASS_MSB = 95;
  localparam int TPL_HOPS_MSB = 87;
  localparam int TPL_FLOW_MSB = 79;
  localparam int TPL_IPV6 = 59;

  // egress status word (second beat of egr_meta)
  localparam int META_VALID_BYTES_MSB = 6;
  localparam int META_REPLACED_MSB = 14;
  localparam int META_MISS = 15;
  localparam int META_EPOCH_MSB = 23;
  localparam int META_FORMAT_ERROR = 24;

  // ingress status word (second beat of hin_meta)
  localparam int HIN_FORMAT_OK = 0;
  localparam int HIN_OUTER_IPV6 = 1;

  // H3 row of way w for key bit b
  function automatic logic [7:0] way_hash_row(input int way, input int bit_index);
    logic [31:0] product;
    product = 32'h9E37_79B1 * (32 * way + bit_index + 1);
    return product[31:24];
  endfunction

  // PRESENT S-box, entry i in bits 4i+3:4i
  localparam logic [63:0] SBOX = 64'h2174_8FE3_DA09_B65C;

  // round keys of the TEID scrambler
  localparam logic [31:0] MIX_KEY0 = 32'h243F_6A88;
  localparam logic [31:0] MIX_KEY1 = 32'h85A3_08D3;
  localparam logic [31:0] MIX_KEY2 = 32'h1319_8A2E;

  // substitute every nibble
  function automatic logic [31:0] mix_substitute(input logic [31:0] word);
    logic [31:0] result;
    for (int n = 0; n < 8; n++) begin
      result[4 * n +: 4] = SBOX[4 * word[4 * n +: 4] +: 4];
    end
    return result;
  endfunction

  // XOR the word with its rotations by 7 and 17
  function automatic logic [31:0] mix_diffuse(input logic [31:0] word);
    return word ^ {word[24:0], word[31:25]} ^ {word[14:0], word[31:15]};
  endfunction

  // scrambled key m = mix(t) of a TEID
  function automatic logic [31:0] teid_mix(input logic [31:0] teid);
    logic [31:0] mixed;
    mixed = mix_substitute(teid ^ MIX_KEY0);
    mixed = mix_substitute(mix_diffuse(mixed) ^ MIX_KEY1);
    mixed = mix_substitute(mix_diffuse(mixed) ^ MIX_KEY2);
    return mixed;
  endfunction

  // way index of a scrambled key
  function automatic logic [7:0] way_index(input int way, input logic [31:0] mixed);
    logic [7:0] index;
    index = '0;
    for (int b = 0; b < 32; b++) begin
      if (mixed[b]) begin
        index = index ^ way_hash_row(way, b);
      end
    end
    return index;
  endfunction

  // slice of a scrambled key: fold to 16 bits, then scale to the slice count
  function automatic int unsigned slice_of(input logic [31:0] mixed, input int unsigned slices);
    logic [15:0] folded;
    logic [31:0] scaled;
    folded = mixed[31:16] ^ mixed[15:0];
    scaled = {16'd0, folded} * slices;
    return scaled[31:16];
  endfunction

endpackage
