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

  // functional side of the collars
  logic [3:0]       full_ce;
  logic [3:0]       full_we;
  logic [3:0][7:0]  full_addr;
  logic [127:0]     full_data;
  logic [3:0]       avg_ce;
  logic [3:0]       avg_we;
  logic [3:0][6:0]  avg_addr;
  logic [63:0]      avg_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full_ce <= '0;
      full_we <= '0;
      full_addr <= '0;
      full_data <= '0;
      avg_ce <= '0;
      avg_we <= '0;
      avg_addr <= '0;
      avg_data <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        full_ce[b] <= full_wen[b] || full_ren;
        full_we[b] <= full_wen[b];
        full_addr[b] <= full_wen[b] ? full_waddr : full_raddr[b];
        avg_ce[b] <= avg_wen[b] || avg_ren;
        avg_we[b] <= avg_wen[b];
        avg_addr[b] <= avg_wen[b] ? avg_waddr : avg_raddr[b];
      end
      full_data <= full_wdata;
      avg_data <= avg_wdata;
    end
  end

  // macros, collars and capture registers
  for (genvar b = 0; b < 4; b++) begin : g_full
    logic         ce;
    logic         we;
    logic [7:0]   addr;
    logic [127:0] wd;
    logic [127:0] rd;

    assign ce = (test_mode ? test_full_ce : full_ce[b]) && !scan_mode;
    assign we = test_mode ? test_write : full_we[b];
    assign addr = test_mode ? test_addr : full_addr[b];
    assign wd = test_mode ? {128{test_bg}} : full_data;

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
    logic        ce;
    logic        we;
    logic [6:0]  addr;
    logic [63:0] wd;
    logic [63:0] rd;

    assign ce = (test_mode ? test_avg_ce : avg_ce[b]) && !scan_mode;
    assign we = test_mode ? test_write : avg_we[b];
    assign addr = test_mode ? test_addr[6:0] : avg_addr[b];
    assign wd = test_mode ? {64{test_bg}} : avg_data;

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
