// Session table update

module tre_table_update
  import tre_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic                             phase,
  input  logic                             upd_valid,
  input  logic [CMD_W-1:0]                 upd_cmd,
  output logic                             upd_ready,
  output logic                             upd_done,
  output logic [2:0]                       upd_status,
  output logic                             way_read,
  output logic [WAYS-1:0]                  way_write,
  output logic [WAYS-1:0][WAY_INDEX_W-1:0] way_address,
  output logic [31:0]                      way_key,
  output logic [WAYS-1:0][127:0]           way_write_entry,
  input  logic [WAYS-1:0]                  way_hit,
  input  logic [WAYS-1:0][127:0]           way_entry,
  input  logic [WAYS-1:0][WAY_INDEX_W-1:0] way_place,
  output logic                             record_request,
  output logic                             record_move,
  output logic                             record_epoch,
  output logic [1:0]                       record_source_way,
  output logic [WAY_INDEX_W-1:0]           record_source_index,
  output logic [1:0]                       record_target_way,
  output logic [WAY_INDEX_W-1:0]           record_target_index,
  output logic                             stage_write,
  output logic [1:0]                       stage_slot,
  output logic [63:0]                      stage_data,
  output logic                             commit_template,
  output logic [TEMPLATE_INDEX_W-1:0]      commit_index,
  output logic                             commit_source
);

  localparam int STAGE_SLOT_LSB = CMD_TEMPLATE_MSB - TEMPLATE_INDEX_W + 1;

  typedef enum logic [3:0] {
    CLEAR,
    IDLE,
    KEY_HASH,
    PROBE,
    PROBE_WAIT,
    DECIDE,
    HASH,
    OCCUPANT_HASH,
    OCCUPANT,
    OCCUPANT_WAIT,
    OCCUPANT_DECIDE,
    WRITE_WAIT,
    RECORD,
    TEMPLATE
  } state_t;

  logic                             command_valid;
  logic [CMD_W-1:0]                 command;
  logic                             command_clk;
  logic [1:0][CMD_W-1:0]            queue;
  logic [1:0]                       queue_clk;
  logic                             write_pointer;
  logic                             read_pointer;
  logic [1:0]                       queue_count;
  logic                             waiting;
  logic [CMD_W-1:0]                 head;
  logic [3:0]                       opcode;
  logic [31:0]                      head_key;
  logic [127:0]                     new_entry;
  state_t                           state;
  logic                             token_edge;
  logic [7:0]                       clear_index;
  logic [WAYS-1:0]                  taken;
  logic [WAYS-1:0][31:0]            entry_key;
  logic                             matched;
  logic [1:0]                       match_way;
  logic                             any_free;
  logic [1:0]                       free_way;
  logic                             install_commit;
  logic                             delete_commit;
  logic                             relocate_commit;
  logic                             move_commit;
  logic                             commit;
  logic [1:0]                       commit_way;
  logic                             displace;
  logic [1:0]                       occupant;
  logic [WAYS-1:0][31:0]            occupant_key;
  logic                             key_probe;
  logic                             occupant_probe;
  logic [1:0]                       probe_occupant;
  logic [1:0]                       hash_occupant;
  logic                             hash_load;
  logic [31:0]                      hash_key;
  logic [31:0]                      hash_input;
  logic [31:0]                      hash_mixed;
  logic [WAYS-1:0][WAY_INDEX_W-1:0] hash_index;
  logic [WAYS-1:0][WAY_INDEX_W-1:0] key_index;
  logic [WAYS-1:0][WAY_INDEX_W-1:0] occupant_index;
  logic [2:0]                       result;
  logic                             finish;
  logic [2:0]                       finish_status;

  // register the command input
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= upd_valid;
    end
  end

  tre_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (upd_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command <= upd_cmd;
  end

  // queue two commands
  for (genvar k = 0; k < 2; k++) begin : g_queue
    tre_clock_gate u_queue_gate (
      .clk         (clk),
      .enable      ((command_valid & (write_pointer == 1'(k))) | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (queue_clk[k])
    );

    logic [CMD_W-1:0] held;

    always_ff @(posedge queue_clk[k]) begin
      held <= command;
    end

    assign queue[k] = held;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      queue_count <= 2'd0;
    end else begin
      write_pointer <= write_pointer ^ command_valid;
      read_pointer <= read_pointer ^ finish;
      queue_count <= queue_count + 2'(command_valid) - 2'(finish);
    end
  end

  // decode the head command
  assign waiting = queue_count != 2'd0;
  assign head = queue[read_pointer];
  assign opcode = head[CMD_OP_MSB -: 4];
  assign head_key = head[CMD_KEY_MSB -: 32];
  assign new_entry = {1'b1, head_key, head[CMD_OUT_MSB -: 32], head[CMD_TEMPLATE_MSB -: TEMPLATE_INDEX_W], head[CMD_QFI_MSB -: 6], 51'd0};

  // Table accesses use only the phase-1 edges, which headers leave free.
  assign token_edge = !phase;

  // find the key and the lowest free place among the probed ways
  for (genvar w = 0; w < WAYS; w++) begin : g_entry
    assign taken[w] = way_entry[w][ENTRY_VALID];
    assign entry_key[w] = way_entry[w][ENTRY_KEY_MSB -: 32];
  end

  always_comb begin
    matched = 1'b0;
    match_way = '0;
    any_free = 1'b0;
    free_way = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (way_hit[w]) begin
        matched = 1'b1;
        match_way = 2'(w);
      end
      if (!taken[w]) begin
        any_free = 1'b1;
        free_way = 2'(w);
      end
    end
  end

  // Write where the last probe read. An occupant probe rereads the
  // occupant's own place, which is taken, so a free way is always another.
  assign install_commit = (state == DECIDE) & (opcode == OP_INSTALL) & !matched & any_free;
  assign delete_commit = (state == DECIDE) & (opcode == OP_DELETE) & matched;
  assign relocate_commit = (state == DECIDE) & (opcode == OP_RELOCATE) & matched;
  assign move_commit = (state == OCCUPANT_DECIDE) & any_free;
  assign commit = install_commit | delete_commit | relocate_commit | move_commit;
  assign displace = (state == DECIDE) & (opcode == OP_INSTALL) & !matched & !any_free;

  always_comb begin
    if (move_commit) begin
      commit_way = occupant;
    end else if (install_commit) begin
      commit_way = free_way;
    end else begin
      commit_way = match_way;
    end
  end

  // probe the key, then each occupant's other places
  assign key_probe = (state == PROBE) & token_edge;
  assign occupant_probe = ((state == OCCUPANT) & token_edge) | ((state == OCCUPANT_DECIDE) & !any_free & (occupant != 2'd3));
  assign probe_occupant = (state == OCCUPANT) ? occupant : occupant + 2'd1;
  assign way_read = key_probe | occupant_probe;
  assign way_key = head_key;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_write[w] = (state == CLEAR) | (commit & (commit_way == 2'(w))) | (move_commit & (free_way == 2'(w)));

      if (state == CLEAR) begin
        way_address[w] = clear_index;
      end else if (commit) begin
        way_address[w] = way_place[w];
      end else if (occupant_probe & (probe_occupant != 2'(w))) begin
        way_address[w] = occupant_index[w];
      end else begin
        way_address[w] = key_index[w];
      end

      if (move_commit & (free_way == 2'(w))) begin
        way_write_entry[w] = way_entry[occupant];
      end else if ((state == CLEAR) | delete_commit) begin
        way_write_entry[w] = '0;
      end else begin
        way_write_entry[w] = new_entry;
      end
    end
  end

  // Register the key to hash first, so that the scrambler and the H3 sum
  // have a cycle of their own. The key is taken while idle, the first
  // occupant's in HASH, and the next occupant's while one is probed.
  assign hash_load = (state == IDLE) | (state == HASH) | (state == OCCUPANT) | (state == OCCUPANT_DECIDE);
  assign hash_occupant = (state == HASH) ? occupant : probe_occupant + 2'd1;
  assign hash_key = (state == IDLE) ? head_key : occupant_key[hash_occupant];

  always_ff @(posedge clk) begin
    if (hash_load) begin
      hash_input <= hash_key;
    end
  end

  // hash the registered key
  assign hash_mixed = teid_mix(hash_input);

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      hash_index[w] = way_index(w, hash_mixed);
    end
  end

  always_ff @(posedge clk) begin
    if (state == KEY_HASH) begin
      key_index <= hash_index;
    end
    if ((state == OCCUPANT_HASH) | (state == OCCUPANT_WAIT)) begin
      occupant_index <= hash_index;
    end
  end

  // keep the occupants of a full candidate set
  always_ff @(posedge clk) begin
    if (displace) begin
      occupant_key <= entry_key;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupant <= 2'd0;
    end else if (displace) begin
      occupant <= 2'd0;
    end else if (occupant_probe & (state == OCCUPANT_DECIDE)) begin
      occupant <= occupant + 2'd1;
    end
  end

  // hold the record work of a commit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result <= ST_OK;
      record_move <= 1'b0;
      record_epoch <= 1'b0;
      record_source_way <= 2'd0;
      record_source_index <= '0;
      record_target_way <= 2'd0;
      record_target_index <= '0;
    end else if (commit) begin
      result <= move_commit ? ST_OK_MOVED : ST_OK;
      record_move <= move_commit;
      record_epoch <= relocate_commit;
      record_source_way <= commit_way;
      record_source_index <= way_place[commit_way];
      record_target_way <= free_way;
      record_target_index <= way_place[free_way];
    end
  end

  assign record_request = (state == RECORD) & token_edge;

  // templates and source addresses
  assign stage_write = (state == IDLE) & waiting & (opcode == OP_STAGE);
  assign stage_slot = head[STAGE_SLOT_LSB +: 2];
  assign stage_data = head[63:0];
  assign commit_template = (state == TEMPLATE) & token_edge;
  assign commit_index = head[CMD_TEMPLATE_MSB -: TEMPLATE_INDEX_W];
  assign commit_source = (state == IDLE) & waiting & (opcode == OP_COMMIT_SOURCE);

  // end the command
  always_comb begin
    finish = 1'b0;
    finish_status = ST_OK;
    case (state)
      IDLE: begin
        if (waiting) begin
          case (opcode)
            OP_INSTALL, OP_DELETE, OP_RELOCATE, OP_COMMIT_TEMPLATE: begin
              finish = 1'b0;
            end
            OP_STAGE, OP_COMMIT_SOURCE: begin
              finish = 1'b1;
            end
            default: begin
              finish = 1'b1;
              finish_status = ST_BAD_OPCODE;
            end
          endcase
        end
      end
      DECIDE: begin
        if (opcode == OP_INSTALL) begin
          finish = matched;
          finish_status = ST_EXISTS;
        end else begin
          finish = (opcode == OP_DELETE) | !matched;
          finish_status = matched ? ST_OK : ST_NOT_FOUND;
        end
      end
      OCCUPANT_DECIDE: begin
        finish = !any_free & (occupant == 2'd3);
        finish_status = ST_FULL;
      end
      RECORD: begin
        finish = token_edge;
        finish_status = result;
      end
      TEMPLATE: begin
        finish = token_edge;
      end
      default: begin
        finish = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_done <= 1'b0;
      upd_status <= ST_OK;
    end else begin
      upd_done <= finish;
      upd_status <= finish_status;
    end
  end

  // step the command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CLEAR;
    end else if (finish) begin
      state <= IDLE;
    end else begin
      case (state)
        CLEAR: begin
          if (clear_index == 8'hFF) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (waiting & (opcode == OP_COMMIT_TEMPLATE)) begin
            state <= TEMPLATE;
          end else if (waiting) begin
            state <= KEY_HASH;
          end
        end
        KEY_HASH: begin
          state <= PROBE;
        end
        PROBE: begin
          if (token_edge) begin
            state <= PROBE_WAIT;
          end
        end
        PROBE_WAIT: begin
          state <= DECIDE;
        end
        DECIDE: begin
          if (commit) begin
            state <= WRITE_WAIT;
          end else begin
            state <= HASH;
          end
        end
        HASH: begin
          state <= OCCUPANT_HASH;
        end
        OCCUPANT_HASH: begin
          state <= OCCUPANT;
        end
        OCCUPANT: begin
          if (token_edge) begin
            state <= OCCUPANT_WAIT;
          end
        end
        OCCUPANT_WAIT: begin
          state <= OCCUPANT_DECIDE;
        end
        OCCUPANT_DECIDE: begin
          if (move_commit) begin
            state <= WRITE_WAIT;
          end else begin
            state <= OCCUPANT_WAIT;
          end
        end
        // The ways write a commit at the next token edge, so the record
        // token follows that write by the same two edges as a header.
        WRITE_WAIT: begin
          if (token_edge) begin
            state <= RECORD;
          end
        end
        default: begin
          state <= state;
        end
      endcase
    end
  end

  // clear the table after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_index <= 8'd0;
      upd_ready <= 1'b0;
    end else if (state == CLEAR) begin
      clear_index <= clear_index + 8'd1;
      upd_ready <= clear_index == 8'hFF;
    end
  end

endmodule
