// Command and register crossing

module tre_cmd_cdc #(
  parameter int DEPTH = 4
) (
  // fabric side
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        push_valid,
  input  logic [95:0] push_data,
  output logic        push_ready,
  output logic        fifo_full,
  output logic        core_running,
  output logic        table_clear_done,
  input  logic        read_request,
  input  logic [9:0]  read_address,
  output logic        read_done,
  output logic [31:0] read_data,

  // core side
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        slices_ready,
  output logic        command_valid,
  output logic [95:0] command_data,
  input  logic        command_pop,
  output logic        core_read_request,
  output logic [9:0]  core_read_address,
  input  logic        core_read_valid,
  input  logic [31:0] core_read_data
);

  localparam int INDEX_W = $clog2(DEPTH);
  localparam int POINTER_W = INDEX_W + 1;

  // These synchronizers carry reset levels, so they have no reset of their own.
  logic fab_running;

  tre_sync u_core_running (
    .clk      (fab_clk),
    .rst_n    (1'b1),
    .async_in (core_rst_n),
    .sync_out (core_running)
  );

  tre_sync u_fab_running (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .async_in (fab_rst_n),
    .sync_out (fab_running)
  );

  // combine the resets
  logic       fab_side_rst_n;
  logic       core_side_rst_n;
  logic [1:0] fifo_reset_delay;
  logic       fifo_rst_n;

  assign fab_side_rst_n = fab_rst_n && core_running;
  assign core_side_rst_n = core_rst_n && fab_running;

  // The write pointer enters reset two fabric cycles late, so the core side is
  // already in reset when the pointer jumps back to zero.
  always_ff @(posedge fab_clk) begin
    fifo_reset_delay <= {fifo_reset_delay[0], fab_side_rst_n};
  end

  assign fifo_rst_n = fifo_reset_delay[1];

  // write the command words
  logic [95:0]          entry [DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] write_pointer_next;
  logic [POINTER_W-1:0] write_gray;
  logic [POINTER_W-1:0] read_gray;
  logic [POINTER_W-1:0] read_gray_fab;

  tre_sync #(.WIDTH(POINTER_W)) u_read_gray (
    .clk      (fab_clk),
    .rst_n    (fifo_rst_n),
    .async_in (read_gray),
    .sync_out (read_gray_fab)
  );

  assign fifo_full = write_gray == {~read_gray_fab[POINTER_W-1:POINTER_W-2], read_gray_fab[POINTER_W-3:0]};
  assign push_ready = fifo_rst_n && !fifo_full;
  assign write_pointer_next = write_pointer + 1'b1;

  always_ff @(posedge fab_clk) begin
    if (!fifo_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (push_valid) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  always_ff @(posedge fab_clk) begin
    if (push_valid) begin
      entry[write_pointer[INDEX_W-1:0]] <= push_data;
    end
  end

  // load the head command
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] read_pointer_next;
  logic [POINTER_W-1:0] write_gray_core;
  logic                 load;

  tre_sync #(.WIDTH(POINTER_W)) u_write_gray (
    .clk      (core_clk),
    .rst_n    (core_side_rst_n),
    .async_in (write_gray),
    .sync_out (write_gray_core)
  );

  assign load = core_side_rst_n && !command_valid && read_gray != write_gray_core;
  assign read_pointer_next = read_pointer + 1'b1;

  always_ff @(posedge core_clk) begin
    if (!core_side_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (load) begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // A command already in this register finishes after a fabric reset.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= load || command_valid && !command_pop;
    end
  end

  always_ff @(posedge core_clk) begin
    if (load) begin
      command_data <= entry[read_pointer[INDEX_W-1:0]];
    end
  end

  // request a core read
  logic request_toggle;
  logic acknowledge_toggle;
  logic acknowledge_fab;
  logic read_busy;
  logic read_complete;

  tre_sync u_acknowledge (
    .clk      (fab_clk),
    .rst_n    (fab_side_rst_n),
    .async_in (acknowledge_toggle),
    .sync_out (acknowledge_fab)
  );

  assign read_complete = read_busy && acknowledge_fab == request_toggle;

  always_ff @(posedge fab_clk) begin
    if (!fab_side_rst_n) begin
      request_toggle <= 1'b0;
      read_busy <= 1'b0;
      read_done <= 1'b0;
    end else begin
      if (read_request) begin
        request_toggle <= !request_toggle;
      end
      read_busy <= read_request || read_busy && !read_complete;
      read_done <= read_complete;
    end
  end

  // capture the returned value
  logic [31:0] holding;

  always_ff @(posedge fab_clk) begin
    if (read_complete) begin
      read_data <= holding;
    end
  end

  // fetch the value
  logic request_core;
  logic request_seen;
  logic core_busy;

  tre_sync u_request (
    .clk      (core_clk),
    .rst_n    (core_side_rst_n),
    .async_in (request_toggle),
    .sync_out (request_core)
  );

  always_ff @(posedge core_clk) begin
    if (!core_side_rst_n) begin
      request_seen <= 1'b0;
      core_read_request <= 1'b0;
      core_busy <= 1'b0;
      acknowledge_toggle <= 1'b0;
    end else begin
      request_seen <= request_core;
      core_read_request <= request_core != request_seen;
      core_busy <= request_core != request_seen || core_busy && !core_read_valid;
      if (core_busy && core_read_valid) begin
        acknowledge_toggle <= request_seen;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (request_core != request_seen) begin
      core_read_address <= read_address;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_busy && core_read_valid) begin
      holding <= core_read_data;
    end
  end

  // Leave this synchronizer out of the fabric reset, because STATUS must show
  // the slices' state at the first access after a fabric reset.
  tre_sync u_table_clear (
    .clk      (fab_clk),
    .rst_n    (1'b1),
    .async_in (slices_ready),
    .sync_out (table_clear_done)
  );

endmodule
