module collar_case (clk, scan_mode, d, q);
  input clk;
  input scan_mode;
  input [3:0] d;
  output [7:0] q;
  wire [1:0] addr;
  wire [3:0] wdata;
  wire [3:0] ram_data;
  wire [3:0] regfile_data;
  wire [1:0] addr_q;
  wire [1:0] test_addr_q;
  wire [3:0] data_q;
  wire [3:0] test_data_q;
  wire test_q;
  wire func_q;
  wire we_q;
  wire ce_q;
  wire we;
  wire ce;
  wire scan_mode_n;
  wire tie_high;
  wire ram_addr_1;
  wire ram_data_2;
  wire spare;

  DFFHQNx1_ASAP7_75t_R test_reg (.D(d[0]), .CLK(clk), .QN(test_q));
  DFFHQNx1_ASAP7_75t_R func_reg (.D(d[1]), .CLK(clk), .QN(func_q));
  DFFHQNx1_ASAP7_75t_R we_reg (.D(d[2]), .CLK(clk), .QN(we_q));
  DFFHQNx1_ASAP7_75t_R ce_reg (.D(d[3]), .CLK(clk), .QN(ce_q));
  DFFHQNx1_ASAP7_75t_R \addr_reg[0] (.D(d[0]), .CLK(clk), .QN(addr_q[0]));
  DFFHQNx1_ASAP7_75t_R \addr_reg[1] (.D(d[1]), .CLK(clk), .QN(addr_q[1]));
  SDFHx1_ASAP7_75t_R \test_addr_reg[0] (.D(d[2]), .SI(d[0]), .SE(scan_mode), .CLK(clk), .QN(test_addr_q[0]));
  SDFHx1_ASAP7_75t_R \test_addr_reg[1] (.D(d[3]), .SI(test_addr_q[0]), .SE(scan_mode), .CLK(clk), .QN(test_addr_q[1]));
  DFFHQNx1_ASAP7_75t_R \data_reg[0] (.D(d[0]), .CLK(clk), .QN(data_q[0]));
  DFFHQNx1_ASAP7_75t_R \data_reg[1] (.D(d[1]), .CLK(clk), .QN(data_q[1]));
  DFFHQNx1_ASAP7_75t_R \data_reg[2] (.D(d[2]), .CLK(clk), .QN(data_q[2]));
  DFFHQNx1_ASAP7_75t_R \data_reg[3] (.D(d[3]), .CLK(clk), .QN(data_q[3]));
  DFFHQNx1_ASAP7_75t_R \test_data_reg[0] (.D(d[3]), .CLK(clk), .QN(test_data_q[0]));
  DFFHQNx1_ASAP7_75t_R \test_data_reg[1] (.D(d[2]), .CLK(clk), .QN(test_data_q[1]));
  DFFHQNx1_ASAP7_75t_R \test_data_reg[2] (.D(d[1]), .CLK(clk), .QN(test_data_q[2]));
  DFFHQNx1_ASAP7_75t_R \test_data_reg[3] (.D(d[0]), .CLK(clk), .QN(test_data_q[3]));

  AO22x1_ASAP7_75t_R \addr_mux[0] (.A1(addr_q[0]), .A2(func_q), .B1(test_addr_q[0]), .B2(test_q), .Y(addr[0]));
  AO22x1_ASAP7_75t_R \addr_mux[1] (.A1(addr_q[1]), .A2(func_q), .B1(test_addr_q[1]), .B2(test_q), .Y(addr[1]));
  AO22x1_ASAP7_75t_R \data_mux[0] (.A1(data_q[0]), .A2(func_q), .B1(test_data_q[0]), .B2(test_q), .Y(wdata[0]));
  AO22x1_ASAP7_75t_R \data_mux[1] (.A1(data_q[1]), .A2(func_q), .B1(test_data_q[1]), .B2(test_q), .Y(wdata[1]));
  AO22x1_ASAP7_75t_R \data_mux[2] (.A1(data_q[2]), .A2(func_q), .B1(test_data_q[2]), .B2(test_q), .Y(wdata[2]));
  AO22x1_ASAP7_75t_R \data_mux[3] (.A1(data_q[3]), .A2(func_q), .B1(test_data_q[3]), .B2(test_q), .Y(wdata[3]));
  OR2x2_ASAP7_75t_R we_mux (.A(we_q), .B(test_q), .Y(we));
  INVx1_ASAP7_75t_R scan_mode_inverter (.A(scan_mode), .Y(scan_mode_n));
  AND2x2_ASAP7_75t_R ce_gate (.A(ce_q), .B(scan_mode_n), .Y(ce));
  TIEHIx1_ASAP7_75t_R mask_tie (.H(tie_high));
  BUFx2_ASAP7_75t_R addr_buffer (.A(addr[1]), .Y(ram_addr_1));
  BUFx2_ASAP7_75t_R data_buffer (.A(ram_data[2]), .Y(ram_data_2));
  INVx1_ASAP7_75t_R compare_load (.A(ram_data[1]), .Y(spare));

  fakeram_4x4 u_ram (
    .clk(clk),
    .ce_in(ce),
    .we_in(we),
    .addr_in({ ram_addr_1, addr[0] }),
    .wd_in(wdata),
    .rd_out(ram_data)
  );

  fakeregfile_4x4 u_regfile (
    .rclk(clk),
    .wclk(clk),
    .ren_in(ce),
    .wen_in(d[2]),
    .raddr_in(addr),
    .waddr_in({ addr[0], addr[1] }),
    .wdata_in(wdata),
    .wmask_in({ { 3{ tie_high } }, ce_q }),
    .rdata_out(regfile_data)
  );

  DFFHQNx1_ASAP7_75t_R \ram_capture_reg[0] (.D(ram_data[0]), .CLK(clk), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_R \ram_capture_reg[1] (.D(ram_data[1]), .CLK(clk), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_R \ram_capture_reg[2] (.D(ram_data_2), .CLK(clk), .QN(q[2]));
  DFFHQNx1_ASAP7_75t_R \ram_capture_reg[3] (.D(ram_data[3]), .CLK(clk), .QN(q[3]));
  DFFHQNx1_ASAP7_75t_R \regfile_capture_reg[0] (.D(regfile_data[0]), .CLK(clk), .QN(q[4]));
  DFFHQNx1_ASAP7_75t_R \regfile_capture_reg[1] (.D(regfile_data[1]), .CLK(clk), .QN(q[5]));
  DFFHQNx1_ASAP7_75t_R \regfile_capture_reg[2] (.D(regfile_data[2]), .CLK(clk), .QN(q[6]));
  DFFHQNx1_ASAP7_75t_R \regfile_capture_reg[3] (.D(regfile_data[3]), .CLK(clk), .QN(q[7]));
endmodule
