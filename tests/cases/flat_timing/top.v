module mini_top (clk, din, dout);
  input clk;
  input din;
  output dout;
  wire clk_tree;
  wire launch_q;
  wire between;
  wire capture_d;

  BUFx4_ASAP7_75t_R clock_buffer (.A(clk), .Y(clk_tree));
  DFFHQNx1_ASAP7_75t_R launch_reg (.CLK(clk_tree), .D(din), .QN(launch_q));
  mini_block u_eng0 (.clk(clk_tree), .din(launch_q), .dout(between));
  mini_block u_eng1 (.clk(clk_tree), .din(between), .dout(capture_d));
  DFFHQNx1_ASAP7_75t_R capture_reg (.CLK(clk_tree), .D(capture_d), .QN(dout));
endmodule
