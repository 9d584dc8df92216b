// Command update engine

module tre_update_engine #(
  parameter int NUM_SLICES = 8,
  parameter int QUEUE_DEPTH = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // commands from the crossing
  input  logic                  command_valid,
  input  logic [95:0]           command_data,
  output logic                  command_pop,

  // slice update ports
  output logic [NUM_SLICES-1:0] upd_valid,
  output logic [95:0]           upd_cmd [NUM_SLICES],
  output logic                  upd_broadcast,
  input  logic [NUM_SLICES-1:0] upd_ready,
  input  logic [NUM_SLICES-1:0] upd_done,
  input  logic [2:0]            upd_status [NUM_SLICES],

  // results per slice
  output logic [NUM_SLICES-1:0] result_ok,
  output logic [NUM_SLICES-1:0] result_fail,

  // failure log
  output logic [31:0]           fail_count,
  output logic [31:0]           fail_command,
  output logic [31:0]           fail_key
);

  localparam int SLICE_W = $clog2(NUM_SLICES);
  localparam int COUNT_W = $clog2(QUEUE_DEPTH + 1);
  localparam int FAIL_W = $clog2(NUM_SLICES + 1);

  // decode the target slices
  logic                  decoded_valid;
  logic [95:0]           decoded_command;
  logic [NUM_SLICES-1:0] decoded_targets;
  logic                  decoded_broadcast;
  logic [3:0]            opcode;
  logic                  broadcast;
  logic                  enqueue;

  assign opcode = command_data[tre_pkg::CMD_OP_MSB -: 4];
  assign broadcast = opcode == tre_pkg::OP_STAGE
                  || opcode == tre_pkg::OP_COMMIT_TEMPLATE
                  || opcode == tre_pkg::OP_COMMIT_SOURCE;
  assign command_pop = command_valid && !decoded_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decoded_valid <= 1'b0;
    end else begin
      decoded_valid <= command_pop || decoded_valid && !enqueue;
    end
  end

  always_ff @(posedge clk) begin
    if (command_pop) begin
      decoded_command <= command_data;
      decoded_broadcast <= broadcast;
      if (broadcast) begin
        decoded_targets <= '1;
      end else begin
        decoded_targets <= NUM_SLICES'(1) << tre_pkg::slice_of(tre_pkg::teid_mix(command_data[tre_pkg::CMD_KEY_MSB -: 32]), NUM_SLICES);
      end
    end
  end

  // register the slice ports
  logic [NUM_SLICES-1:0] ready_q;
  logic [NUM_SLICES-1:0] done_q;
  logic [2:0]            status_q [NUM_SLICES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= '0;
      done_q <= '0;
    end else begin
      ready_q <= upd_ready;
      done_q <= upd_done;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      status_q[s] <= upd_status[s];
    end
  end

  // queue commands per slice
  logic [NUM_SLICES-1:0] queue_full;
  logic [NUM_SLICES-1:0] slice_idle;

  // A broadcast command waits until no slice has a command queued or in
  // hand, so that every slice takes it at the same edge and applies it
  // within the few cycles for which the top holds off the slices' reset.
  assign enqueue = decoded_valid && (decoded_targets & queue_full) == '0
                && (!decoded_broadcast || slice_idle == '1);

  typedef struct packed {
    logic [15:0] command_upper;
    logic [31:0] key;
  } record_t;

  record_t record_head [NUM_SLICES];

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_slice
    logic [95:0]        queue [QUEUE_DEPTH];
    logic [COUNT_W-1:0] count;
    logic [COUNT_W-1:0] kept;
    logic               push;
    logic               pop;
    logic [1:0]         credit;
    logic               send;

    assign push = enqueue && decoded_targets[s];
    assign pop = upd_valid[s];
    assign kept = count - COUNT_W'(pop);
    assign queue_full[s] = count == COUNT_W'(QUEUE_DEPTH);

    always_ff @(posedge clk) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (push && kept == COUNT_W'(i)) begin
          queue[i] <= decoded_command;
        end else if (pop && i < QUEUE_DEPTH - 1) begin
          queue[i] <= queue[(i + 1) % QUEUE_DEPTH];
        end
      end
    end

    // send within the credit
    assign send = kept != 0 && credit != 0 && ready_q[s];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= '0;
        credit <= 2'd2;
        upd_valid[s] <= 1'b0;
      end else begin
        count <= kept + COUNT_W'(push);
        credit <= credit - 2'(send) + 2'(done_q[s]);
        upd_valid[s] <= send;
      end
    end

    assign upd_cmd[s] = queue[0];
    assign slice_idle[s] = count == 0 && credit == 2'd2 && ready_q[s];

    // record the sent commands
    record_t    record [2];
    logic [1:0] record_count;
    logic [1:0] record_kept;

    assign record_kept = record_count - 2'(done_q[s]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        record_count <= '0;
      end else begin
        record_count <= record_kept + 2'(pop);
      end
    end

    always_ff @(posedge clk) begin
      for (int i = 0; i < 2; i++) begin
        if (pop && record_kept == 2'(i)) begin
          record[i] <= {queue[0][tre_pkg::CMD_OP_MSB -: 16], queue[0][tre_pkg::CMD_KEY_MSB -: 32]};
        end else if (done_q[s] && i == 0) begin
          record[i] <= record[1];
        end
      end
    end

    assign record_head[s] = record[0];

    // sort the results
    assign result_ok[s] = done_q[s] && status_q[s] <= tre_pkg::ST_OK_MOVED;
    assign result_fail[s] = done_q[s] && status_q[s] > tre_pkg::ST_OK_MOVED;
  end

  // flag a broadcast on the slice ports
  logic [3:0] sent_opcode;

  assign sent_opcode = upd_cmd[0][tre_pkg::CMD_OP_MSB -: 4];
  assign upd_broadcast = upd_valid[0] && (sent_opcode == tre_pkg::OP_STAGE
                                       || sent_opcode == tre_pkg::OP_COMMIT_TEMPLATE
                                       || sent_opcode == tre_pkg::OP_COMMIT_SOURCE);

  // Log the highest slice when several fail in the same cycle.
  logic [SLICE_W-1:0] fail_slice;
  logic [FAIL_W-1:0]  fail_number;

  always_comb begin
    fail_slice = '0;
    fail_number = '0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (result_fail[s]) begin
        fail_slice = SLICE_W'(s);
      end
      fail_number = fail_number + FAIL_W'(result_fail[s]);
    end
  end

  // log the failure
  record_t fail_record;

  assign fail_record = record_head[fail_slice];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail_command <= '0;
      fail_key <= '0;
    end else if (result_fail != '0) begin
      fail_command <= {fail_record.command_upper, 9'd0, 3'(fail_slice), 1'b0, status_q[fail_slice]};
      fail_key <= fail_record.key;
    end
  end

  // Count the failures a cycle late, to keep the adder off the sum.
  logic [FAIL_W-1:0] fail_added;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail_added <= '0;
      fail_count <= '0;
    end else begin
      fail_added <= fail_number;
      fail_count <= fail_count + 32'(fail_added);
    end
  end

endmodule
