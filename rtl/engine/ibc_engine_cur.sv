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

  // functional side of the collars
  logic             cur_wen;
  logic [5:0]       cur_waddr;
  logic [1:0][63:0] cur_wdata;
  logic             cur_ren;
  logic [5:0]       cur_raddr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_wen <= 1'b0;
      cur_waddr <= '0;
      cur_wdata <= '0;
      cur_ren <= 1'b0;
      cur_raddr <= '0;
    end else begin
      cur_wen <= wen;
      cur_waddr <= waddr;
      cur_wdata <= wdata;
      cur_ren <= ren;
      cur_raddr <= raddr;
    end
  end

  // macro A holds samples 0-7 of a row, macro B samples 8-15
  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic        write;
    logic [5:0]  write_addr;
    logic [63:0] write_data;
    logic        read;
    logic [5:0]  read_addr;
    logic [63:0] rd;

    assign write = (test_mode ? test_wen : cur_wen) && !scan_mode;
    assign write_addr = test_mode ? test_addr : cur_waddr;
    assign write_data = test_mode ? {64{test_bg}} : cur_wdata[m];
    assign read = (test_mode ? test_ren : cur_ren) && !scan_mode;
    assign read_addr = test_mode ? test_addr : cur_raddr;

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
