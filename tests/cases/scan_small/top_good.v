module scan_top (clk, scan_en, scan_in, scan_out, d, q);
  input clk;
  input scan_en;
  input [3:0] scan_in;
  output [3:0] scan_out;
  input [3:0] d;
  output [3:0] q;
  wire [1:0] block_in;
  wire [1:0] block_out;
  wire [7:0] top_state;
  wire chain_1_buffered;

  SDFHx1_ASAP7_75t_R \top_reg[0] (.D(d[0]), .SI(scan_in[0]), .SE(scan_en), .CLK(clk), .QN(top_state[0]));
  DLLx1_ASAP7_75t_R \entry_lockup[0] (.D(top_state[0]), .CLK(clk), .Q(block_in[0]));
  DLLx1_ASAP7_75t_R \exit_lockup[0] (.D(block_out[0]), .CLK(clk), .Q(scan_out[0]));

  SDFHx1_ASAP7_75t_R \top_reg[1] (.D(d[1]), .SI(scan_in[1]), .SE(scan_en), .CLK(clk), .QN(top_state[1]));
  BUFx2_ASAP7_75t_R chain_1_buffer (.A(top_state[1]), .Y(chain_1_buffered));
  DLLx1_ASAP7_75t_R \entry_lockup[1] (.D(chain_1_buffered), .CLK(clk), .Q(block_in[1]));
  DLLx1_ASAP7_75t_R \exit_lockup[1] (.D(block_out[1]), .CLK(clk), .Q(scan_out[1]));

  scan_block u_block (
    .clk(clk),
    .scan_en(scan_en),
    .scan_in(block_in),
    .scan_out(block_out),
    .d(d[1:0]),
    .q(q[1:0])
  );

  SDFHx1_ASAP7_75t_R \top_reg[2] (.D(d[2]), .SI(scan_in[2]), .SE(scan_en), .CLK(clk), .QN(top_state[2]));
  SDFHx1_ASAP7_75t_R \top_reg[3] (.D(top_state[2]), .SI(top_state[2]), .SE(scan_en), .CLK(clk), .QN(top_state[3]));
  SDFHx1_ASAP7_75t_R \top_reg[4] (.D(top_state[3]), .SI(top_state[3]), .SE(scan_en), .CLK(clk), .QN(top_state[4]));
  SDFHx1_ASAP7_75t_R \top_reg[5] (.D(top_state[4]), .SI(top_state[4]), .SE(scan_en), .CLK(clk), .QN(q[2]));

  SDFHx1_ASAP7_75t_R \top_reg[6] (.D(d[3]), .SI(scan_in[3]), .SE(scan_en), .CLK(clk), .QN(top_state[5]));
  SDFHx1_ASAP7_75t_R \top_reg[7] (.D(top_state[5]), .SI(top_state[5]), .SE(scan_en), .CLK(clk), .QN(top_state[6]));
  SDFHx1_ASAP7_75t_R \top_reg[8] (.D(top_state[6]), .SI(top_state[6]), .SE(scan_en), .CLK(clk), .QN(top_state[7]));
  SDFHx1_ASAP7_75t_R \top_reg[9] (.D(top_state[7]), .SI(top_state[7]), .SE(scan_en), .CLK(clk), .QN(q[3]));

  assign scan_out[2] = q[2];
  assign scan_out[3] = q[3];
endmodule
