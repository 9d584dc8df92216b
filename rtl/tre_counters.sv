// Slice event counters

module tre_counters #(
  parameter int NUM_SLICES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // events per slice
  input  logic [NUM_SLICES-1:0] header_event,
  input  logic [NUM_SLICES-1:0] miss_event,
  input  logic [NUM_SLICES-1:0] ok_event,
  input  logic [NUM_SLICES-1:0] fail_event,

  // failure log
  input  logic [31:0]           fail_count,
  input  logic [31:0]           fail_command,
  input  logic [31:0]           fail_key,

  // register read
  input  logic                  read_request,
  input  logic [9:0]            read_address,
  output logic                  read_valid,
  output logic [31:0]           read_data
);

  localparam int KINDS = 4;
  localparam int SLICE_W = $clog2(NUM_SLICES);

  // register the events
  logic [NUM_SLICES-1:0] event_q [KINDS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < KINDS; k++) begin
        event_q[k] <= '0;
      end
    end else begin
      event_q[0] <= header_event;
      event_q[1] <= miss_event;
      event_q[2] <= ok_event;
      event_q[3] <= fail_event;
    end
  end

  // Kind k is the register at 0x100 + 16 s + 4 k.
  logic [31:0] count [NUM_SLICES][KINDS];

  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      for (int k = 0; k < KINDS; k++) begin
        if (!rst_n) begin
          count[s][k] <= '0;
        end else if (event_q[k][s]) begin
          count[s][k] <= count[s][k] + 1'b1;
        end
      end
    end
  end

  // select the register
  logic [3:0]  slice;
  logic [1:0]  kind;
  logic [31:0] value;

  assign slice = read_address[5:2];
  assign kind = read_address[1:0];

  always_comb begin
    value = '0;
    case (read_address)
      10'h00C: value = fail_count;
      10'h00D: value = fail_command;
      10'h00E: value = fail_key;
      default: begin
        if (read_address[9:6] == 4'b0001 && slice < 4'(NUM_SLICES)) begin
          value = count[slice[SLICE_W-1:0]][kind];
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_request;
    end
  end

  always_ff @(posedge clk) begin
    if (read_request) begin
      read_data <= value;
    end
  end

endmodule
