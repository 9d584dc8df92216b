// Egress buffer

module tre_egress #(
  parameter int HEADERS = 13
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // beats from the merge
  input  logic         in_valid,
  input  logic         in_last,
  input  logic [255:0] in_data,
  input  logic [31:0]  in_meta,

  // egress port
  output logic         egr_valid,
  input  logic         egr_ready,
  output logic [255:0] egr_data,
  output logic [31:0]  egr_meta,
  output logic         egr_last,

  // one pulse per header taken
  output logic         credit_return
);

  // The head and output registers hold two of the buffer's beats.
  localparam int ENTRIES = 2 * HEADERS - 2;
  localparam int COUNT_W = $clog2(ENTRIES + 1);

  typedef struct packed {
    logic         last;
    logic [31:0]  meta;
    logic [255:0] data;
  } beat_t;

  beat_t in_beat;

  assign in_beat = {in_last, in_meta, in_data};

  typedef struct packed {
    logic head_to_output;
    logic storage_to_head;
    logic input_to_head;
    logic input_to_storage;
  } route_t;

  // find each beat's place
  function automatic route_t route_for(input logic ready, input logic output_held, input logic head_held,
                                       input logic storage_empty, input logic arriving);
    route_t result;
    logic   output_free;
    logic   head_free;
    logic   input_to_output;
    output_free = !output_held || ready;
    head_free = !head_held || output_free;
    input_to_output = output_free && !head_held && arriving;
    result.head_to_output = output_free && head_held;
    result.storage_to_head = head_free && !storage_empty;
    result.input_to_head = head_free && storage_empty && arriving && !input_to_output;
    result.input_to_storage = arriving && !input_to_output && !result.input_to_head;
    return result;
  endfunction

  // Work out both outcomes and let egr_ready, which arrives late in the cycle,
  // only select between them.
  logic               output_valid;
  logic               head_valid;
  logic [COUNT_W-1:0] count;
  route_t             route_ready;
  route_t             route_stalled;
  route_t             route;
  logic [COUNT_W-1:0] count_ready;
  logic [COUNT_W-1:0] count_stalled;

  assign route_ready = route_for(1'b1, output_valid, head_valid, count == 0, in_valid);
  assign route_stalled = route_for(1'b0, output_valid, head_valid, count == 0, in_valid);
  assign route = egr_ready ? route_ready : route_stalled;
  assign count_ready = count + COUNT_W'(route_ready.input_to_storage) - COUNT_W'(route_ready.storage_to_head);
  assign count_stalled = count + COUNT_W'(route_stalled.input_to_storage) - COUNT_W'(route_stalled.storage_to_head);

  // advance the pointers
  logic [ENTRIES-1:0] write_pointer;
  logic [ENTRIES-1:0] read_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= ENTRIES'(1);
      read_pointer <= ENTRIES'(1);
      count <= '0;
    end else begin
      if (route.input_to_storage) begin
        write_pointer <= {write_pointer[ENTRIES-2:0], write_pointer[ENTRIES-1]};
      end
      if (route.storage_to_head) begin
        read_pointer <= {read_pointer[ENTRIES-2:0], read_pointer[ENTRIES-1]};
      end
      count <= egr_ready ? count_ready : count_stalled;
    end
  end

  // Write every arriving beat into the free entry, whether it stays there
  // or not, so that egr_ready stays out of the clock-gate enables. Credits
  // keep the entry under the write pointer free whenever a beat arrives.
  beat_t storage_selected [ENTRIES];

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic  entry_clk;
    beat_t entry;

    tre_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (in_valid && write_pointer[i] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= in_beat;
    end

    assign storage_selected[i] = read_pointer[i] ? entry : '0;
  end

  // select the oldest entry
  beat_t storage_oldest;

  always_comb begin
    storage_oldest = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      storage_oldest = storage_oldest | storage_selected[i];
    end
  end

  // load the head
  beat_t head_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= route.storage_to_head || route.input_to_head || head_valid && !route.head_to_output;
    end
  end

  always_ff @(posedge clk) begin
    if (route.storage_to_head) begin
      head_beat <= storage_oldest;
    end else if (route.input_to_head) begin
      head_beat <= in_beat;
    end
  end

  // offer the next beat
  beat_t output_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      output_beat <= '0;
    end else if (!output_valid || egr_ready) begin
      output_valid <= head_valid || in_valid;
      if (head_valid) begin
        output_beat <= head_beat;
      end else if (in_valid) begin
        output_beat <= in_beat;
      end else begin
        output_beat <= '0;
      end
    end
  end

  // Close the port at once when the reset falls, since the output
  // registers keep their beat until the next edge. The port's own reset
  // register clears with the synchronized reset and opens one edge after
  // it, so that the port's gates hang on a short net of their own and not
  // on the reset's tree through the core. In that edge the output
  // registers are still clear from the reset, so the port shows what it
  // would show gated with the reset itself.
  logic port_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_open <= 1'b0;
    end else begin
      port_open <= 1'b1;
    end
  end

  // in the edge before the port opens, the output registers are clear
`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n && !port_open) begin
      assert (!output_valid && output_beat == '0);
    end
  end
`endif

  assign egr_valid = output_valid && port_open;
  assign egr_data = port_open ? output_beat.data : '0;
  assign egr_meta = port_open ? output_beat.meta : '0;
  assign egr_last = output_beat.last && port_open;

  // return the header's credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= output_valid && egr_ready && output_beat.last;
    end
  end

endmodule
