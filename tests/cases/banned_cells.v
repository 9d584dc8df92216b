// Bad input for the barred-cell check: one SLVT scan flop, one xp33 gate

module banned_cells (clk, scan_en, scan_in, d, a, b, q, y);
  input clk;
  input scan_en;
  input scan_in;
  input d;
  input a;
  input b;
  output q;
  output y;

  wire nand_out;

  SDFHx1_ASAP7_75t_SL \u_flop.state$_DFF_P_ (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in), .QN(q));
  NAND2xp33_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(nand_out));
  INVx1_ASAP7_75t_L u_inv (.A(nand_out), .Y(y));
endmodule
