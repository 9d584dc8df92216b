// Faulty reset synchronizer

module tre_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic scan_mode,
  output logic rst_n_sync
);

  logic stage1;
  logic stage2;

  // The pin never reaches the flops, so the domain is never reset and its
  // registers keep their power-up state. The bench must reject this copy.
  always_ff @(posedge clk) begin
    stage1 <= 1'b1;
    stage2 <= stage1;
  end

  assign rst_n_sync = scan_mode ? rst_n_pin : stage2;

endmodule
