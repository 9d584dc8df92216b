// Reset synchronizer

module tre_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic scan_mode,
  output logic rst_n_sync
);

  logic stage1;
  logic stage2;

  // assert at once, release on the second edge
  always_ff @(posedge clk or negedge rst_n_pin) begin
    if (!rst_n_pin) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // take the pin directly in test mode, so scan controls the reset
  assign rst_n_sync = scan_mode ? rst_n_pin : stage2;

endmodule
