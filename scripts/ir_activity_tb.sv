// Switching activity of the bench

module ir_activity_tb;

  tre_tb tre_tb ();

  // dump the design under the bench
  string path;
  initial begin
    if (!$value$plusargs("saif=%s", path)) begin
      path = "activity.saif";
    end
    $dumpfile(path);
    $dumpvars(0, tre_tb.dut);
  end

endmodule
