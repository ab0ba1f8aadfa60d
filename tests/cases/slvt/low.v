module slvt_case (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire [8:0] n;

  NAND2xp5_ASAP7_75t_R g0 (.A(a), .B(b), .Y(n[0]));
  INVx1_ASAP7_75t_R g1 (.A(n[0]), .Y(n[1]));
  NOR2xp33_ASAP7_75t_L g2 (.A(n[1]), .B(a), .Y(n[2]));
  AND2x2_ASAP7_75t_R g3 (.A(n[2]), .B(b), .Y(n[3]));
  INVx2_ASAP7_75t_SL g4 (.A(n[3]), .Y(n[4]));
  XOR2xp5_ASAP7_75t_SL g5 (.A(n[4]), .B(n[1]), .Y(n[5]));
  BUFx2_ASAP7_75t_L g6 (.A(n[5]), .Y(n[6]));
  OR2x2_ASAP7_75t_R g7 (.A(n[6]), .B(n[0]), .Y(n[7]));
  INVx1_ASAP7_75t_SL g8 (.A(n[7]), .Y(n[8]));
  DFFHQNx1_ASAP7_75t_R out_reg (.CLK(clk), .D(n[8]), .QN(y));
  TAPCELL_ASAP7_75t_R tap_0 ();
endmodule
