// Haldena-TRE top level

module tre_top #(
  parameter int NUM_SLICES = 8
) (
  input  logic                      core_clk,
  input  logic                      core_rst_n,
  input  logic                      fab_clk,
  input  logic                      fab_rst_n,

  // ingress stream
  input  logic                      ing_valid,
  output logic                      ing_ready,
  input  logic [255:0]              ing_data,
  input  logic [31:0]               ing_meta,
  input  logic                      ing_last,

  // egress stream
  output logic                      egr_valid,
  input  logic                      egr_ready,
  output logic [255:0]              egr_data,
  output logic [31:0]               egr_meta,
  output logic                      egr_last,

  // AHB-Lite port
  input  logic                      ahb_hsel,
  input  logic [11:0]               ahb_haddr,
  input  logic [1:0]                ahb_htrans,
  input  logic                      ahb_hwrite,
  input  logic [2:0]                ahb_hsize,
  input  logic [31:0]               ahb_hwdata,
  input  logic                      ahb_hready,
  output logic [31:0]               ahb_hrdata,
  output logic                      ahb_hreadyout,
  output logic                      ahb_hresp,

  // test ports
  input  logic                      scan_en,
  input  logic                      scan_mode,
  input  logic [3*NUM_SLICES+6:0]   scan_in,
  output logic [3*NUM_SLICES+6:0]   scan_out
);

  localparam int COLUMNS = 4;
  localparam int HEADERS = 13;

  // The slice instances below are written out one by one, because the flow
  // places and times the hardened partition by instance name.
  if (NUM_SLICES != 8) begin : g_slice_count_check
    $error("tre_top instantiates exactly eight slices");
  end

  // synchronize both resets
  logic core_rst_sync_n;
  logic fab_rst_sync_n;

  tre_reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n_pin  (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (core_rst_sync_n)
  );

  tre_reset_sync u_fab_reset (
    .clk        (fab_clk),
    .rst_n_pin  (fab_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (fab_rst_sync_n)
  );

  // the fabric reset pin seen in the core domain, asserted at once
  logic fab_rst_core_n;

  tre_reset_sync u_fab_reset_core (
    .clk        (core_clk),
    .rst_n_pin  (fab_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (fab_rst_core_n)
  );

  // Hold the slices and the slot phases that they follow out of a core
  // reset for the few cycles in which a broadcast command that reached the
  // slices is applied, so that a core reset never leaves the slices with
  // different templates or staging registers. The record of sends survives
  // the core reset that it bridges. The fabric reset clears it and stops the
  // hold at once, because a power-up asserts both resets: no power-up value
  // of the record or of the engine's send flag holds the slices out of the
  // power-up reset.
  logic       upd_broadcast;
  logic [2:0] broadcast_sent;
  logic       phase_rst_n;
  logic       slice_rst_n;

  always_ff @(posedge core_clk) begin
    if (!fab_rst_core_n) begin
      broadcast_sent <= '0;
    end else begin
      broadcast_sent <= {broadcast_sent[1:0], upd_broadcast};
    end
  end

  assign phase_rst_n = core_rst_sync_n
                    || !scan_mode && fab_rst_core_n && (upd_broadcast || broadcast_sent != '0);

  // register the slice reset
  always_ff @(posedge core_clk) begin
    slice_rst_n <= phase_rst_n;
  end

  // slice links
  logic [NUM_SLICES-1:0] hin_valid;
  logic [NUM_SLICES-1:0] hin_last;
  logic [NUM_SLICES-1:0] hin_phase;
  logic [255:0]          hin_data [NUM_SLICES];
  logic [31:0]           hin_meta [NUM_SLICES];
  logic [31:0]           hin_teid [NUM_SLICES];
  logic [NUM_SLICES-1:0] hout_valid;
  logic [NUM_SLICES-1:0] hout_last;
  logic [255:0]          hout_data [NUM_SLICES];
  logic [31:0]           hout_meta [NUM_SLICES];
  logic [NUM_SLICES-1:0] upd_valid;
  logic [95:0]           upd_cmd [NUM_SLICES];
  logic [NUM_SLICES-1:0] upd_ready;
  logic [NUM_SLICES-1:0] upd_done;
  logic [2:0]            upd_status [NUM_SLICES];

  // gather the table clear
  logic slices_ready;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      slices_ready <= 1'b0;
    end else begin
      slices_ready <= &upd_ready;
    end
  end

  // return credits along the spine
  logic       egress_credit;
  logic [1:0] credit_pipe;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      credit_pipe <= '0;
    end else begin
      credit_pipe <= {credit_pipe[0], egress_credit};
    end
  end

  // ingress unit
  logic                  ingress_valid;
  logic                  ingress_last;
  logic                  ingress_phase;
  logic [255:0]          ingress_data;
  logic [31:0]           ingress_meta;
  logic [31:0]           ingress_teid;
  logic [NUM_SLICES-1:0] ingress_select;

  tre_ingress #(
    .NUM_SLICES (NUM_SLICES),
    .CREDITS    (HEADERS)
  ) u_ingress (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .phase_rst_n   (phase_rst_n),
    .ing_valid     (ing_valid),
    .ing_ready     (ing_ready),
    .ing_data      (ing_data),
    .ing_meta      (ing_meta),
    .ing_last      (ing_last),
    .slices_ready  (slices_ready),
    .credit_return (credit_pipe[1]),
    .out_valid     (ingress_valid),
    .out_last      (ingress_last),
    .out_phase     (ingress_phase),
    .out_data      (ingress_data),
    .out_meta      (ingress_meta),
    .out_teid      (ingress_teid),
    .out_select    (ingress_select)
  );

  // dispatch spine
  tre_dispatch #(
    .NUM_SLICES (NUM_SLICES),
    .COLUMNS    (COLUMNS)
  ) u_dispatch (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .phase_rst_n (phase_rst_n),
    .in_valid    (ingress_valid),
    .in_last     (ingress_last),
    .in_phase    (ingress_phase),
    .in_data     (ingress_data),
    .in_meta     (ingress_meta),
    .in_teid     (ingress_teid),
    .in_select   (ingress_select),
    .hin_valid   (hin_valid),
    .hin_last    (hin_last),
    .hin_phase   (hin_phase),
    .hin_data    (hin_data),
    .hin_meta    (hin_meta),
    .hin_teid    (hin_teid)
  );

  // upper row, west to east
  tre_slice u_slice0 (
    .core_clk   (core_clk),
    .core_rst_n (slice_rst_n),
    .hin_valid  (hin_valid[0]),
    .hin_last   (hin_last[0]),
    .hin_phase  (hin_phase[0]),
    .hin_data   (hin_data[0]),
    .hin_meta   (hin_meta[0]),
    .hin_teid   (hin_teid[0]),
    .hout_valid (hout_valid[0]),
    .hout_last  (hout_last[0]),
    .hout_data  (hout_data[0]),
    .hout_meta  (hout_meta[0]),
    .upd_valid  (upd_valid[0]),
    .upd_cmd    (upd_cmd[0]),
    .upd_ready  (upd_ready[0]),
    .upd_done   (upd_done[0]),
    .upd_status (upd_status[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[2:0]),
    .scan_out   (scan_out[2:0])
  );

  tre_slice u_slice1 (
    .core_clk   (core_clk),
    .core_rst_n (slice_rst_n),
    .hin_valid  (hin_valid[1]),
    .hin_last   (hin_last[1]),
    .hin_phase  (hin_phase[1]),
    .hin_data   (hin_data[1]),
    .hin_meta   (hin_meta[1]),
    .hin_teid   (hin_teid[1]),
    .hout_valid (hout_valid[1]),
    .hout_last  (hout_last[1]),
    .hout_data  (hout_data[1]),
    .hout_meta  (hout_meta[1]),
    .upd_valid  (upd_valid[1]),
    .upd_cmd    (upd_cmd[1]),
    .upd_ready  (upd_ready[1]),
    .upd_done   (upd_done[1]),
    .upd_status (upd_status[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5:3]),
    .scan_out   (scan_out[5:3])
  );

  tre_slice u_slice2 (
    .core_clk   (core_clk),
    .core_rst_n (slice_rst_n),
    .hin_valid  (hin_valid[2]),
    .hin_last   (hin_last[2]),
    .hin_phase  (hin_phase[2]),
    .hin_data   (hin_data[2]),
    .hin_meta   (hin_meta[2]),
    .hin_teid   (hin_teid[2]),
    .hout_valid (hout_valid[2]),
    .hout_last  (hout_last[2]),
    .hout_data  (hout_data[2]),
    .hout_meta  (hout_meta[2]),
    .upd_valid  (upd_valid[2]),
    .upd_cmd    (upd_cmd[2]),
    .upd_ready  (upd_ready[2]),
    .upd_done   (upd_done[2]),
    .upd_status (upd_status[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[8:6]),
    .scan_out   (scan_out[8:6])
  );

  tre_slice u_slice3 (
    .core_clk   (core_clk),
    .core_rst_n (slice_rst_n),
    .hin_valid  (hin_valid[3]),
    .hin_last   (hin_last[3]),
    .hin_phase  (hin_phase[3]),
    .hin_data   (hin_data[3]),
    .hin_meta   (hin_meta[3]),
    .hin_teid   (hin_teid[3]),
    .hout_valid (hout_valid[3]),
    .hout_last  (hout_last[3]),
    .hout_data  (hout_data[3]),
    .hout_meta  (hout_meta[3]),
    .upd_valid  (upd_valid[3]),
    .upd_cmd    (upd_cmd[3]),
    .upd_ready  (upd_ready[3]),
    .upd_done   (upd_done[3]),
    .upd_status (upd_status[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:9]),
    .scan_out   (scan_out[11:9])
  );

  // lower row, west to east
  tre_slice u_slice4 (
    .core_clk   (core_clk),
    .core_rst_n (slice_rst_n),
    .hin_valid  (hin_valid[4]),
    .hin_last   (hin_last[4]),
    .hin_phase  (hin_phase[4]),
    .hin_data   (hin_data[4]),
    .hin_meta   (hin_meta[4]),
    .hin_teid   (hin_teid[4]),
    .hout_valid (hout_valid[4]),
    .hout_last  (hout_last[4]),
    .hout_data  (hout_data[4]),
    .hout_meta  (hout_meta[4]),
    .upd_valid  (upd_valid[4]),
    .upd_cmd    (upd_cmd[4]),
    .upd_ready  (upd_ready[4]),
    .upd_done   (upd_done[4]),
    .upd_status (upd_status[4]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[14:12]),
    .scan_out   (scan_out[14:12])
  );

  tre_slice u_slice5 (
    .core_clk   (core_clk),
    .core_rst_n (slice_rst_n),
    .hin_valid  (hin_valid[5]),
    .hin_last   (hin_last[5]),
    .hin_phase  (hin_phase[5]),
    .hin_data   (hin_data[5]),
    .hin_meta   (hin_meta[5]),
    .hin_teid   (hin_teid[5]),
    .hout_valid (hout_valid[5]),
    .hout_last  (hout_last[5]),
    .hout_data  (hout_data[5]),
    .hout_meta  (hout_meta[5]),
    .upd_valid  (upd_valid[5]),
    .upd_cmd    (upd_cmd[5]),
    .upd_ready  (upd_ready[5]),
    .upd_done   (upd_done[5]),
    .upd_status (upd_status[5]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[17:15]),
    .scan_out   (scan_out[17:15])
  );

  tre_slice u_slice6 (
    .core_clk   (core_clk),
    .core_rst_n (slice_rst_n),
    .hin_valid  (hin_valid[6]),
    .hin_last   (hin_last[6]),
    .hin_phase  (hin_phase[6]),
    .hin_data   (hin_data[6]),
    .hin_meta   (hin_meta[6]),
    .hin_teid   (hin_teid[6]),
    .hout_valid (hout_valid[6]),
    .hout_last  (hout_last[6]),
    .hout_data  (hout_data[6]),
    .hout_meta  (hout_meta[6]),
    .upd_valid  (upd_valid[6]),
    .upd_cmd    (upd_cmd[6]),
    .upd_ready  (upd_ready[6]),
    .upd_done   (upd_done[6]),
    .upd_status (upd_status[6]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[20:18]),
    .scan_out   (scan_out[20:18])
  );

  tre_slice u_slice7 (
    .core_clk   (core_clk),
    .core_rst_n (slice_rst_n),
    .hin_valid  (hin_valid[7]),
    .hin_last   (hin_last[7]),
    .hin_phase  (hin_phase[7]),
    .hin_data   (hin_data[7]),
    .hin_meta   (hin_meta[7]),
    .hin_teid   (hin_teid[7]),
    .hout_valid (hout_valid[7]),
    .hout_last  (hout_last[7]),
    .hout_data  (hout_data[7]),
    .hout_meta  (hout_meta[7]),
    .upd_valid  (upd_valid[7]),
    .upd_cmd    (upd_cmd[7]),
    .upd_ready  (upd_ready[7]),
    .upd_done   (upd_done[7]),
    .upd_status (upd_status[7]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[23:21]),
    .scan_out   (scan_out[23:21])
  );

  // Tie off the top's own chains, which the flow stitches.
  assign scan_out[3*NUM_SLICES+6:3*NUM_SLICES] = '0;

  // merge spine
  logic         merge_valid;
  logic         merge_last;
  logic [255:0] merge_data;
  logic [31:0]  merge_meta;

  tre_merge #(
    .NUM_SLICES (NUM_SLICES),
    .COLUMNS    (COLUMNS)
  ) u_merge (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .hout_valid (hout_valid),
    .hout_last  (hout_last),
    .hout_data  (hout_data),
    .hout_meta  (hout_meta),
    .out_valid  (merge_valid),
    .out_last   (merge_last),
    .out_data   (merge_data),
    .out_meta   (merge_meta)
  );

  // egress buffer
  tre_egress #(
    .HEADERS (HEADERS)
  ) u_egress (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .in_valid      (merge_valid),
    .in_last       (merge_last),
    .in_data       (merge_data),
    .in_meta       (merge_meta),
    .egr_valid     (egr_valid),
    .egr_ready     (egr_ready),
    .egr_data      (egr_data),
    .egr_meta      (egr_meta),
    .egr_last      (egr_last),
    .credit_return (egress_credit)
  );

  // AHB-Lite slave
  logic        core_running;
  logic        table_clear_done;
  logic        fifo_full;
  logic        push_ready;
  logic        push_valid;
  logic [95:0] push_data;
  logic        read_request;
  logic [9:0]  read_address;
  logic        read_done;
  logic [31:0] read_data;

  tre_ahb_slave #(
    .NUM_SLICES (NUM_SLICES)
  ) u_ahb_slave (
    .clk              (fab_clk),
    .rst_n            (fab_rst_sync_n),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .core_running     (core_running),
    .table_clear_done (table_clear_done),
    .fifo_full        (fifo_full),
    .push_ready       (push_ready),
    .push_valid       (push_valid),
    .push_data        (push_data),
    .read_request     (read_request),
    .read_address     (read_address),
    .read_done        (read_done),
    .read_data        (read_data)
  );

  // command and register crossing
  logic        command_valid;
  logic [95:0] command_data;
  logic        command_pop;
  logic        core_read_request;
  logic [9:0]  core_read_address;
  logic        core_read_valid;
  logic [31:0] core_read_data;

  tre_cmd_cdc u_cmd_cdc (
    .fab_clk           (fab_clk),
    .fab_rst_n         (fab_rst_sync_n),
    .push_valid        (push_valid),
    .push_data         (push_data),
    .push_ready        (push_ready),
    .fifo_full         (fifo_full),
    .core_running      (core_running),
    .table_clear_done  (table_clear_done),
    .read_request      (read_request),
    .read_address      (read_address),
    .read_done         (read_done),
    .read_data         (read_data),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_sync_n),
    .slices_ready      (slices_ready),
    .command_valid     (command_valid),
    .command_data      (command_data),
    .command_pop       (command_pop),
    .core_read_request (core_read_request),
    .core_read_address (core_read_address),
    .core_read_valid   (core_read_valid),
    .core_read_data    (core_read_data)
  );

  // update engine
  logic [NUM_SLICES-1:0] result_ok;
  logic [NUM_SLICES-1:0] result_fail;
  logic [31:0]           fail_count;
  logic [31:0]           fail_command;
  logic [31:0]           fail_key;

  tre_update_engine #(
    .NUM_SLICES (NUM_SLICES)
  ) u_update_engine (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .command_valid (command_valid),
    .command_data  (command_data),
    .command_pop   (command_pop),
    .upd_valid     (upd_valid),
    .upd_cmd       (upd_cmd),
    .upd_broadcast (upd_broadcast),
    .upd_ready     (upd_ready),
    .upd_done      (upd_done),
    .upd_status    (upd_status),
    .result_ok     (result_ok),
    .result_fail   (result_fail),
    .fail_count    (fail_count),
    .fail_command  (fail_command),
    .fail_key      (fail_key)
  );

  // slice counters
  logic [NUM_SLICES-1:0] header_event;
  logic [NUM_SLICES-1:0] miss_event;

  assign header_event = hin_valid & ~hin_last;

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_miss
    assign miss_event[s] = hout_valid[s] && hout_last[s] && hout_meta[s][tre_pkg::META_MISS];
  end

  tre_counters #(
    .NUM_SLICES (NUM_SLICES)
  ) u_counters (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .header_event (header_event),
    .miss_event   (miss_event),
    .ok_event     (result_ok),
    .fail_event   (result_fail),
    .fail_count   (fail_count),
    .fail_command (fail_command),
    .fail_key     (fail_key),
    .read_request (core_read_request),
    .read_address (core_read_address),
    .read_valid   (core_read_valid),
    .read_data    (core_read_data)
  );

endmodule
