module ibc_engine_mem (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_mode,

  input  logic [3:0]        full_wen,
  input  logic [7:0]        full_waddr,
  input  logic [127:0]      full_wdata,
  input  logic              full_ren,
  input  logic [3:0][7:0]   full_raddr,
  input  logic [3:0]        avg_wen,
  input  logic [6:0]        avg_waddr,
  input  logic [63:0]       avg_wdata,
  input  logic              avg_ren,
  input  logic [3:0][6:0]   avg_raddr,

  input  logic              test_mode,
  input  logic [7:0]        test_addr,
  input  logic              test_bg,
  input  logic              test_write,
  input  logic              test_full_ce,
  input  logic              test_avg_ce,

  output logic [3:0][127:0] full_capture,
  output logic [3:0][63:0]  avg_capture
);

  // collar selects; scan_mode closes both sides, which holds every pin low
  logic func_select_n;
  logic test_select_n;

  assign func_select_n = test_mode || scan_mode;
  assign test_select_n = !test_mode || scan_mode;

  // each macro has its own collar registers, placed at its pins
  for (genvar b = 0; b < 4; b++) begin : g_full
    logic         ce_next;
    logic         we_next;
    logic [7:0]   addr_next;
    logic [127:0] wd_next;
    logic         ce;
    logic         we;
    logic [7:0]   addr;
    logic [127:0] wd;
    logic [127:0] rd;

    assign ce_next = rst_n && (full_wen[b] || full_ren);
    assign we_next = rst_n && full_wen[b];
    assign addr_next = !rst_n ? 8'd0 : full_wen[b] ? full_waddr : full_raddr[b];
    assign wd_next = rst_n ? full_wdata : 128'd0;

    ibc_collar #(.WIDTH(1)) u_collar_ce (
      .clk          (clk),
      .func_next    (ce_next),
      .test_value_n (!test_full_ce),
      .func_select_n(func_select_n),
      .test_select_n(test_select_n),
      .pin          (ce)
    );

    ibc_collar #(.WIDTH(1)) u_collar_we (
      .clk          (clk),
      .func_next    (we_next),
      .test_value_n (!test_write),
      .func_select_n(func_select_n),
      .test_select_n(test_select_n),
      .pin          (we)
    );

    ibc_collar #(.WIDTH(8)) u_collar_addr (
      .clk          (clk),
      .func_next    (addr_next),
      .test_value_n (~test_addr),
      .func_select_n(func_select_n),
      .test_select_n(test_select_n),
      .pin          (addr)
    );

    ibc_collar #(.WIDTH(128)) u_collar_wd (
      .clk          (clk),
      .func_next    (wd_next),
      .test_value_n ({128{!test_bg}}),
      .func_select_n(func_select_n),
      .test_select_n(test_select_n),
      .pin          (wd)
    );

    ibc_sram_full u_sram (
      .clk    (clk),
      .ce_in  (ce),
      .we_in  (we),
      .addr_in(addr),
      .wd_in  (wd),
      .rd_out (rd)
    );

    // read data goes straight into the capture register, so it has no reset
    always_ff @(posedge clk) begin
      full_capture[b] <= rd;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_avg
    logic        ce_next;
    logic        we_next;
    logic [6:0]  addr_next;
    logic [63:0] wd_next;
    logic        ce;
    logic        we;
    logic [6:0]  addr;
    logic [63:0] wd;
    logic [63:0] rd;

    assign ce_next = rst_n && (avg_wen[b] || avg_ren);
    assign we_next = rst_n && avg_wen[b];
    assign addr_next = !rst_n ? 7'd0 : avg_wen[b] ? avg_waddr : avg_raddr[b];
    assign wd_next = rst_n ? avg_wdata : 64'd0;

    ibc_collar #(.WIDTH(1)) u_collar_ce (
      .clk          (clk),
      .func_next    (ce_next),
      .test_value_n (!test_avg_ce),
      .func_select_n(func_select_n),
      .test_select_n(test_select_n),
      .pin          (ce)
    );

    ibc_collar #(.WIDTH(1)) u_collar_we (
      .clk          (clk),
      .func_next    (we_next),
      .test_value_n (!test_write),
      .func_select_n(func_select_n),
      .test_select_n(test_select_n),
      .pin          (we)
    );

    ibc_collar #(.WIDTH(7)) u_collar_addr (
      .clk          (clk),
      .func_next    (addr_next),
      .test_value_n (~test_addr[6:0]),
      .func_select_n(func_select_n),
      .test_select_n(test_select_n),
      .pin          (addr)
    );

    ibc_collar #(.WIDTH(64)) u_collar_wd (
      .clk          (clk),
      .func_next    (wd_next),
      .test_value_n ({64{!test_bg}}),
      .func_select_n(func_select_n),
      .test_select_n(test_select_n),
      .pin          (wd)
    );

    ibc_sram_avg u_sram (
      .clk    (clk),
      .ce_in  (ce),
      .we_in  (we),
      .addr_in(addr),
      .wd_in  (wd),
      .rd_out (rd)
    );

    always_ff @(posedge clk) begin
      avg_capture[b] <= rd;
    end
  end

endmodule
