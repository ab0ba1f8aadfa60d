module ibc_engine_cur (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_mode,

  input  logic             wen,
  input  logic [5:0]       waddr,
  input  logic [127:0]     wdata,
  input  logic             ren,
  input  logic [5:0]       raddr,

  input  logic             test_mode,
  input  logic [5:0]       test_addr,
  input  logic             test_bg,
  input  logic             test_wen,
  input  logic             test_ren,

  output logic [1:0][63:0] capture
);

  // collar selects; scan_mode closes both sides, which holds every pin low
  logic func_select_n;
  logic test_select_n;

  assign func_select_n = test_mode || scan_mode;
  assign test_select_n = !test_mode || scan_mode;

  // macro A holds samples 0-7 of a row, macro B samples 8-15
  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic        write_next;
    logic [5:0]  write_addr_next;
    logic [63:0] write_data_next;
    logic        read_next;
    logic [5:0]  read_addr_next;
    logic        write;
    logic [5:0]  write_addr;
    logic [63:0] write_data;
    logic        read;
    logic [5:0]  read_addr;
    logic [63:0] rd;

    assign write_next = rst_n && wen;
    assign write_addr_next = rst_n ? waddr : 6'd0;
    assign write_data_next = rst_n ? wdata[64*m +: 64] : 64'd0;
    assign read_next = rst_n && ren;
    assign read_addr_next = rst_n ? raddr : 6'd0;

    ibc_collar #(.WIDTH(1)) u_collar_wen (
      .clk          (clk),
      .func_next    (write_next),
      .test_value_n (!test_wen),
      .func_select_n(func_select_n),
      .test_select_n(test_select_n),
      .pin          (write)
    );

    ibc_collar #(.WIDTH(6)) u_collar_waddr (
      .clk          (clk),
      .func_next    (write_addr_next),
      .test_value_n (~test_addr),
      .func_select_n(func_select_n),
      .test_select_n(test_select_n),
      .pin          (write_addr)
    );

    ibc_collar #(.WIDTH(64)) u_collar_wdata (
      .clk          (clk),
      .func_next    (write_data_next),
      .test_value_n ({64{!test_bg}}),
      .func_select_n(func_select_n),
      .test_select_n(test_select_n),
      .pin          (write_data)
    );

    ibc_collar #(.WIDTH(1)) u_collar_ren (
      .clk          (clk),
      .func_next    (read_next),
      .test_value_n (!test_ren),
      .func_select_n(func_select_n),
      .test_select_n(test_select_n),
      .pin          (read)
    );

    ibc_collar #(.WIDTH(6)) u_collar_raddr (
      .clk          (clk),
      .func_next    (read_addr_next),
      .test_value_n (~test_addr),
      .func_select_n(func_select_n),
      .test_select_n(test_select_n),
      .pin          (read_addr)
    );

    ibc_regfile_cur u_regfile (
      .clk      (clk),
      .wen_in   (write),
      .waddr_in (write_addr),
      .wdata_in (write_data),
      .ren_in   (read),
      .raddr_in (read_addr),
      .rdata_out(rd)
    );

    // read data goes straight into the capture register, so it has no reset
    always_ff @(posedge clk) begin
      capture[m] <= rd;
    end
  end

endmodule
