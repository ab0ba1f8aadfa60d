module mini_block (clk, din, dout);
  input clk;
  input din;
  output dout;
  wire first_q;
  wire middle;
  wire last_q;

  DFFHQNx1_ASAP7_75t_R first_reg (.CLK(clk), .D(din), .QN(first_q));
  INVx1_ASAP7_75t_R inverter (.A(first_q), .Y(middle));
  DFFHQNx1_ASAP7_75t_R last_reg (.CLK(clk), .D(middle), .QN(last_q));
  BUFx2_ASAP7_75t_R out_buffer (.A(last_q), .Y(dout));
endmodule
