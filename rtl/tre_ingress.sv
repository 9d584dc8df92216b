// Ingress header unit

module tre_ingress #(
  parameter int NUM_SLICES = 8,
  parameter int CREDITS = 13
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  phase_rst_n,

  // ingress port
  input  logic                  ing_valid,
  output logic                  ing_ready,
  input  logic [255:0]          ing_data,
  input  logic [31:0]           ing_meta,
  input  logic                  ing_last,

  // slice and egress state
  input  logic                  slices_ready,
  input  logic                  credit_return,

  // header beats toward the dispatch
  output logic                  out_valid,
  output logic                  out_last,
  output logic                  out_phase,
  output logic [255:0]          out_data,
  output logic [31:0]           out_meta,
  output logic [31:0]           out_teid,
  output logic [NUM_SLICES-1:0] out_select
);

  localparam int DEPTH = 4;
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int CREDIT_W = $clog2(CREDITS + 1);
  localparam logic [15:0] GTP_PORT = 16'd2152;

  typedef struct packed {
    logic         last;
    logic [31:0]  meta;
    logic [255:0] data;
  } beat_t;

  // byte i of a beat
  function automatic logic [7:0] byte_of(input logic [255:0] data, input int index);
    return data[255 - 8 * index -: 8];
  endfunction

  // register the port
  logic  accepted;
  logic  port_valid;
  beat_t port_beat;
  logic  port_ready;

  // The reset falls at once, while port_ready keeps its value until the next
  // edge, so the port is closed by the reset itself.
  assign ing_ready = port_ready && rst_n;
  assign accepted = ing_valid && ing_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= accepted;
    end
  end

  always_ff @(posedge clk) begin
    port_beat <= {ing_last, ing_meta, ing_data};
  end

  // queue the beats
  beat_t              queue [DEPTH];
  beat_t              head;
  beat_t              next;
  logic [COUNT_W-1:0] count;
  logic               second_pending;
  logic               issue_first;
  logic               pop;
  logic [COUNT_W-1:0] kept;

  assign pop = issue_first | second_pending;
  assign kept = count - COUNT_W'(pop);
  assign head = queue[0];
  assign next = queue[1];

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (port_valid && kept == COUNT_W'(i)) begin
        queue[i] <= port_beat;
      end else if (pop && i < DEPTH - 1) begin
        queue[i] <= queue[(i + 1) % DEPTH];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= kept + COUNT_W'(port_valid);
    end
  end

  // Take the egress credit as a first beat is accepted, so that no more
  // headers enter than the egress buffer can hold.
  logic                expect_second;
  logic                expect_second_next;
  logic [CREDIT_W-1:0] credit;
  logic [CREDIT_W-1:0] credit_next;

  assign expect_second_next = expect_second ^ accepted;
  assign credit_next = credit - CREDIT_W'(accepted && !expect_second) + CREDIT_W'(credit_return);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_second <= 1'b0;
      credit <= CREDIT_W'(CREDITS);
    end else begin
      expect_second <= expect_second_next;
      credit <= credit_next;
    end
  end

  // issue pairs in phase 0
  logic         pair_ready;
  logic [255:0] first_data;
  logic [255:0] second_data;

  assign pair_ready = count >= 2 || (count == 1 && port_valid);
  assign issue_first = !second_pending && pair_ready && out_phase;
  assign first_data = head.data;
  assign second_data = count >= 2 ? next.data : port_beat.data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_pending <= 1'b0;
    end else begin
      second_pending <= issue_first;
    end
  end

  // check the first beat
  logic        outer_ipv6;
  logic [15:0] ipv4_length;
  logic [15:0] ipv6_length;
  logic        first_ipv4_ok;
  logic        first_ipv6_ok;

  assign outer_ipv6 = first_data[255:252] == 4'h6;
  assign ipv4_length = {byte_of(first_data, 2), byte_of(first_data, 3)};
  assign ipv6_length = {byte_of(first_data, 4), byte_of(first_data, 5)};

  assign first_ipv4_ok = byte_of(first_data, 0) == 8'h45
                      && {byte_of(first_data, 6) & 8'h3F, byte_of(first_data, 7)} == 16'h0000
                      && byte_of(first_data, 9) == 8'd17
                      && ipv4_length >= 16'd44
                      && {byte_of(first_data, 22), byte_of(first_data, 23)} == GTP_PORT
                      && byte_of(first_data, 28) == 8'h36
                      && byte_of(first_data, 29) == 8'hFF;

  assign first_ipv6_ok = byte_of(first_data, 6) == 8'd17
                      && ipv6_length >= 16'd24;

  // hold the first results
  logic held_ipv6;
  logic held_ipv4_ok;
  logic held_ipv6_ok;
  logic held_first_last;

  always_ff @(posedge clk) begin
    if (issue_first) begin
      held_ipv6 <= outer_ipv6;
      held_ipv4_ok <= first_ipv4_ok;
      held_ipv6_ok <= first_ipv6_ok;
      held_first_last <= head.last;
    end
  end

  // check the second beat
  logic second_ipv4_ok;
  logic second_ipv6_ok;
  logic well_formed;

  assign second_ipv4_ok = byte_of(head.data, 7) == 8'h85
                       && byte_of(head.data, 8) == 8'h01
                       && byte_of(head.data, 11) == 8'h00;

  assign second_ipv6_ok = {byte_of(head.data, 10), byte_of(head.data, 11)} == GTP_PORT
                       && byte_of(head.data, 16) == 8'h36
                       && byte_of(head.data, 17) == 8'hFF
                       && byte_of(head.data, 27) == 8'h85
                       && byte_of(head.data, 28) == 8'h01
                       && byte_of(head.data, 31) == 8'h00;

  assign well_formed = !held_first_last
                    && head.last
                    && (held_ipv6 ? held_ipv6_ok && second_ipv6_ok : held_ipv4_ok && second_ipv4_ok);

  // pick the TEID
  logic [31:0] teid;

  assign teid = outer_ipv6 ? second_data[95:64] : second_data[255:224];

  // register the output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end else begin
      out_valid <= pop;
      out_last <= second_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (!phase_rst_n) begin
      out_phase <= 1'b0;
    end else begin
      out_phase <= !out_phase;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= head.data;
    out_meta <= second_pending ? {30'd0, held_ipv6, well_formed} : head.meta;
  end

  always_ff @(posedge clk) begin
    if (issue_first) begin
      out_teid <= teid;
      out_select <= NUM_SLICES'(1) << tre_pkg::slice_of(tre_pkg::teid_mix(teid), NUM_SLICES);
    end
  end

  // throttle the port
  logic queue_room;

  assign queue_room = kept + COUNT_W'(port_valid) + COUNT_W'(port_ready) < COUNT_W'(DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_ready <= 1'b0;
    end else begin
      port_ready <= slices_ready && queue_room && (expect_second_next || credit_next != 0);
    end
  end

endmodule
