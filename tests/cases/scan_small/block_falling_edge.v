module scan_block (clk, scan_en, scan_in, scan_out, d, q);
  input clk;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input [1:0] d;
  output [1:0] q;
  wire [5:0] state;
  wire se;
  wire clk_n;

  BUFx2_ASAP7_75t_R se_buffer (.A(scan_en), .Y(se));
  INVx1_ASAP7_75t_R clock_inverter (.A(clk), .Y(clk_n));

  SDFHx1_ASAP7_75t_R \state_reg[0] (.D(d[0]), .SI(scan_in[0]), .SE(se), .CLK(clk), .QN(state[0]));
  SDFHx1_ASAP7_75t_R \state_reg[1] (.D(state[0]), .SI(state[0]), .SE(se), .CLK(clk), .QN(state[1]));
  SDFHx1_ASAP7_75t_R \state_reg[2] (.D(state[1]), .SI(state[1]), .SE(se), .CLK(clk), .QN(state[2]));

  SDFHx1_ASAP7_75t_R \state_reg[3] (.D(d[1]), .SI(scan_in[1]), .SE(se), .CLK(clk), .QN(state[3]));
  SDFHx1_ASAP7_75t_R \state_reg[4] (.D(state[3]), .SI(state[3]), .SE(se), .CLK(clk_n), .QN(state[4]));
  SDFHx1_ASAP7_75t_R \state_reg[5] (.D(state[4]), .SI(state[4]), .SE(se), .CLK(clk), .QN(state[5]));

  assign scan_out[0] = state[2];
  assign scan_out[1] = state[5];
  assign q = { state[5], state[2] };
endmodule
