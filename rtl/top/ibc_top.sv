module ibc_top (
  input  logic         w0_valid,
  output logic         w0_ready,
  input  logic [127:0] w0_data,
  input  logic [2:0]   w0_type,
  input  logic         w1_valid,
  output logic         w1_ready,
  input  logic [127:0] w1_data,
  input  logic [2:0]   w1_type,
  input  logic         w2_valid,
  output logic         w2_ready,
  input  logic [127:0] w2_data,
  input  logic [2:0]   w2_type,
  input  logic         w3_valid,
  output logic         w3_ready,
  input  logic [127:0] w3_data,
  input  logic [2:0]   w3_type,
  input  logic         w4_valid,
  output logic         w4_ready,
  input  logic [127:0] w4_data,
  input  logic [2:0]   w4_type,
  input  logic         w5_valid,
  output logic         w5_ready,
  input  logic [127:0] w5_data,
  input  logic [2:0]   w5_type,
  input  logic         w6_valid,
  output logic         w6_ready,
  input  logic [127:0] w6_data,
  input  logic [2:0]   w6_type,
  input  logic         w7_valid,
  output logic         w7_ready,
  input  logic [127:0] w7_data,
  input  logic [2:0]   w7_type,
  output logic         e0_valid,
  output logic [63:0]  e0_result,
  output logic         e1_valid,
  output logic [63:0]  e1_result,
  output logic         e2_valid,
  output logic [63:0]  e2_result,
  output logic         e3_valid,
  output logic [63:0]  e3_result,
  output logic         e4_valid,
  output logic [63:0]  e4_result,
  output logic         e5_valid,
  output logic [63:0]  e5_result,
  output logic         e6_valid,
  output logic [63:0]  e6_result,
  output logic         e7_valid,
  output logic [63:0]  e7_result,
  input  logic         s_axi_aclk,
  input  logic         s_axi_aresetn,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out,
  input  logic         mbist_start,
  output logic         mbist_done,
  output logic         mbist_fail,
  input  logic         clk,
  input  logic         rst_n
);

  import ibc_pkg::*;

  localparam int MBIST_STATUS_W = 3 + 19 + 16 + ENGINES * MACROS;

  logic [ENGINES-1:0]              engine_rst_n;
  logic                            column_rst_n;
  logic                            north_rst_n;
  logic                            axi_rst_n;

  logic [ENGINES-1:0]              in_valid;
  logic [ENGINES-1:0]              in_ready;
  logic [ENGINES-1:0][127:0]       in_data;
  logic [ENGINES-1:0][2:0]         in_type;
  logic [ENGINES-1:0]              res_valid;
  logic [ENGINES-1:0][63:0]        res_data;
  logic [ENGINES-1:0]              result_valid;
  logic [ENGINES-1:0]              stat_error;

  logic [ENGINES-1:0]              enable;
  logic [ENGINES-1:0]              cfg_enable;
  logic [ENGINES-1:0]              error;
  logic [ENGINES-1:0]              error_clear;
  logic [ENGINES-1:0][31:0]        block_count;

  logic [ENGINES-1:0]              bist_active;
  logic [ENGINES-1:0]              bist_op_valid;
  logic [ENGINES-1:0]              bist_op_write;
  logic [ENGINES-1:0][7:0]         bist_addr;
  logic [ENGINES-1:0]              bist_bg;
  logic [ENGINES-1:0][MACROS-1:0]  bist_fail;

  logic                            mbist_request;
  logic                            mbist_busy;
  logic                            mbist_first_valid;
  logic [2:0]                      mbist_first_element;
  logic [2:0]                      mbist_first_engine;
  logic [3:0]                      mbist_first_macro;
  logic [7:0]                      mbist_first_address;
  logic [15:0]                     mbist_fail_count;
  logic [ENGINES*MACROS-1:0]       mbist_fail_map;
  logic                            read_busy;
  logic                            read_done;
  logic                            read_fail;
  logic                            read_first_valid;
  logic [2:0]                      read_first_element;
  logic [2:0]                      read_first_engine;
  logic [3:0]                      read_first_macro;
  logic [7:0]                      read_first_address;
  logic [15:0]                     read_fail_count;
  logic [ENGINES*MACROS-1:0]       read_fail_map;

  // resets
  ibc_top_reset u_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_aresetn (s_axi_aresetn),
    .engine_rst_n  (engine_rst_n),
    .column_rst_n  (column_rst_n),
    .north_rst_n   (north_rst_n),
    .axi_rst_n     (axi_rst_n)
  );

  // streams, south to north
  ibc_top_west u_west0 (
    .clk          (clk),
    .rst_n        (engine_rst_n[0]),
    .bist_active  (bist_active[0]),
    .west_valid   (w0_valid),
    .west_ready   (w0_ready),
    .west_data    (w0_data),
    .west_type    (w0_type),
    .engine_valid (in_valid[0]),
    .engine_ready (in_ready[0]),
    .engine_data  (in_data[0]),
    .engine_type  (in_type[0])
  );

  ibc_engine u_eng0 (
    .clk           (clk),
    .rst_n         (engine_rst_n[0]),
    .in_valid      (in_valid[0]),
    .in_ready      (in_ready[0]),
    .in_data       (in_data[0]),
    .in_type       (in_type[0]),
    .res_valid     (res_valid[0]),
    .res_data      (res_data[0]),
    .cfg_enable    (cfg_enable[0]),
    .stat_error    (stat_error[0]),
    .bist_active   (bist_active[0]),
    .bist_op_valid (bist_op_valid[0]),
    .bist_op_write (bist_op_write[0]),
    .bist_addr     (bist_addr[0]),
    .bist_bg       (bist_bg[0]),
    .bist_fail     (bist_fail[0]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0])
  );

  ibc_top_east u_east0 (
    .clk           (clk),
    .rst_n         (engine_rst_n[0]),
    .bist_active   (bist_active[0]),
    .engine_valid  (res_valid[0]),
    .engine_result (res_data[0]),
    .east_valid    (e0_valid),
    .east_result   (e0_result)
  );

  ibc_top_west u_west1 (
    .clk          (clk),
    .rst_n        (engine_rst_n[1]),
    .bist_active  (bist_active[1]),
    .west_valid   (w1_valid),
    .west_ready   (w1_ready),
    .west_data    (w1_data),
    .west_type    (w1_type),
    .engine_valid (in_valid[1]),
    .engine_ready (in_ready[1]),
    .engine_data  (in_data[1]),
    .engine_type  (in_type[1])
  );

  ibc_engine u_eng1 (
    .clk           (clk),
    .rst_n         (engine_rst_n[1]),
    .in_valid      (in_valid[1]),
    .in_ready      (in_ready[1]),
    .in_data       (in_data[1]),
    .in_type       (in_type[1]),
    .res_valid     (res_valid[1]),
    .res_data      (res_data[1]),
    .cfg_enable    (cfg_enable[1]),
    .stat_error    (stat_error[1]),
    .bist_active   (bist_active[1]),
    .bist_op_valid (bist_op_valid[1]),
    .bist_op_write (bist_op_write[1]),
    .bist_addr     (bist_addr[1]),
    .bist_bg       (bist_bg[1]),
    .bist_fail     (bist_fail[1]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  ibc_top_east u_east1 (
    .clk           (clk),
    .rst_n         (engine_rst_n[1]),
    .bist_active   (bist_active[1]),
    .engine_valid  (res_valid[1]),
    .engine_result (res_data[1]),
    .east_valid    (e1_valid),
    .east_result   (e1_result)
  );

  ibc_top_west u_west2 (
    .clk          (clk),
    .rst_n        (engine_rst_n[2]),
    .bist_active  (bist_active[2]),
    .west_valid   (w2_valid),
    .west_ready   (w2_ready),
    .west_data    (w2_data),
    .west_type    (w2_type),
    .engine_valid (in_valid[2]),
    .engine_ready (in_ready[2]),
    .engine_data  (in_data[2]),
    .engine_type  (in_type[2])
  );

  ibc_engine u_eng2 (
    .clk           (clk),
    .rst_n         (engine_rst_n[2]),
    .in_valid      (in_valid[2]),
    .in_ready      (in_ready[2]),
    .in_data       (in_data[2]),
    .in_type       (in_type[2]),
    .res_valid     (res_valid[2]),
    .res_data      (res_data[2]),
    .cfg_enable    (cfg_enable[2]),
    .stat_error    (stat_error[2]),
    .bist_active   (bist_active[2]),
    .bist_op_valid (bist_op_valid[2]),
    .bist_op_write (bist_op_write[2]),
    .bist_addr     (bist_addr[2]),
    .bist_bg       (bist_bg[2]),
    .bist_fail     (bist_fail[2]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  ibc_top_east u_east2 (
    .clk           (clk),
    .rst_n         (engine_rst_n[2]),
    .bist_active   (bist_active[2]),
    .engine_valid  (res_valid[2]),
    .engine_result (res_data[2]),
    .east_valid    (e2_valid),
    .east_result   (e2_result)
  );

  ibc_top_west u_west3 (
    .clk          (clk),
    .rst_n        (engine_rst_n[3]),
    .bist_active  (bist_active[3]),
    .west_valid   (w3_valid),
    .west_ready   (w3_ready),
    .west_data    (w3_data),
    .west_type    (w3_type),
    .engine_valid (in_valid[3]),
    .engine_ready (in_ready[3]),
    .engine_data  (in_data[3]),
    .engine_type  (in_type[3])
  );

  ibc_engine u_eng3 (
    .clk           (clk),
    .rst_n         (engine_rst_n[3]),
    .in_valid      (in_valid[3]),
    .in_ready      (in_ready[3]),
    .in_data       (in_data[3]),
    .in_type       (in_type[3]),
    .res_valid     (res_valid[3]),
    .res_data      (res_data[3]),
    .cfg_enable    (cfg_enable[3]),
    .stat_error    (stat_error[3]),
    .bist_active   (bist_active[3]),
    .bist_op_valid (bist_op_valid[3]),
    .bist_op_write (bist_op_write[3]),
    .bist_addr     (bist_addr[3]),
    .bist_bg       (bist_bg[3]),
    .bist_fail     (bist_fail[3]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  ibc_top_east u_east3 (
    .clk           (clk),
    .rst_n         (engine_rst_n[3]),
    .bist_active   (bist_active[3]),
    .engine_valid  (res_valid[3]),
    .engine_result (res_data[3]),
    .east_valid    (e3_valid),
    .east_result   (e3_result)
  );

  ibc_top_west u_west4 (
    .clk          (clk),
    .rst_n        (engine_rst_n[4]),
    .bist_active  (bist_active[4]),
    .west_valid   (w4_valid),
    .west_ready   (w4_ready),
    .west_data    (w4_data),
    .west_type    (w4_type),
    .engine_valid (in_valid[4]),
    .engine_ready (in_ready[4]),
    .engine_data  (in_data[4]),
    .engine_type  (in_type[4])
  );

  ibc_engine u_eng4 (
    .clk           (clk),
    .rst_n         (engine_rst_n[4]),
    .in_valid      (in_valid[4]),
    .in_ready      (in_ready[4]),
    .in_data       (in_data[4]),
    .in_type       (in_type[4]),
    .res_valid     (res_valid[4]),
    .res_data      (res_data[4]),
    .cfg_enable    (cfg_enable[4]),
    .stat_error    (stat_error[4]),
    .bist_active   (bist_active[4]),
    .bist_op_valid (bist_op_valid[4]),
    .bist_op_write (bist_op_write[4]),
    .bist_addr     (bist_addr[4]),
    .bist_bg       (bist_bg[4]),
    .bist_fail     (bist_fail[4]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16])
  );

  ibc_top_east u_east4 (
    .clk           (clk),
    .rst_n         (engine_rst_n[4]),
    .bist_active   (bist_active[4]),
    .engine_valid  (res_valid[4]),
    .engine_result (res_data[4]),
    .east_valid    (e4_valid),
    .east_result   (e4_result)
  );

  ibc_top_west u_west5 (
    .clk          (clk),
    .rst_n        (engine_rst_n[5]),
    .bist_active  (bist_active[5]),
    .west_valid   (w5_valid),
    .west_ready   (w5_ready),
    .west_data    (w5_data),
    .west_type    (w5_type),
    .engine_valid (in_valid[5]),
    .engine_ready (in_ready[5]),
    .engine_data  (in_data[5]),
    .engine_type  (in_type[5])
  );

  ibc_engine u_eng5 (
    .clk           (clk),
    .rst_n         (engine_rst_n[5]),
    .in_valid      (in_valid[5]),
    .in_ready      (in_ready[5]),
    .in_data       (in_data[5]),
    .in_type       (in_type[5]),
    .res_valid     (res_valid[5]),
    .res_data      (res_data[5]),
    .cfg_enable    (cfg_enable[5]),
    .stat_error    (stat_error[5]),
    .bist_active   (bist_active[5]),
    .bist_op_valid (bist_op_valid[5]),
    .bist_op_write (bist_op_write[5]),
    .bist_addr     (bist_addr[5]),
    .bist_bg       (bist_bg[5]),
    .bist_fail     (bist_fail[5]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[23:20]),
    .scan_out      (scan_out[23:20])
  );

  ibc_top_east u_east5 (
    .clk           (clk),
    .rst_n         (engine_rst_n[5]),
    .bist_active   (bist_active[5]),
    .engine_valid  (res_valid[5]),
    .engine_result (res_data[5]),
    .east_valid    (e5_valid),
    .east_result   (e5_result)
  );

  ibc_top_west u_west6 (
    .clk          (clk),
    .rst_n        (engine_rst_n[6]),
    .bist_active  (bist_active[6]),
    .west_valid   (w6_valid),
    .west_ready   (w6_ready),
    .west_data    (w6_data),
    .west_type    (w6_type),
    .engine_valid (in_valid[6]),
    .engine_ready (in_ready[6]),
    .engine_data  (in_data[6]),
    .engine_type  (in_type[6])
  );

  ibc_engine u_eng6 (
    .clk           (clk),
    .rst_n         (engine_rst_n[6]),
    .in_valid      (in_valid[6]),
    .in_ready      (in_ready[6]),
    .in_data       (in_data[6]),
    .in_type       (in_type[6]),
    .res_valid     (res_valid[6]),
    .res_data      (res_data[6]),
    .cfg_enable    (cfg_enable[6]),
    .stat_error    (stat_error[6]),
    .bist_active   (bist_active[6]),
    .bist_op_valid (bist_op_valid[6]),
    .bist_op_write (bist_op_write[6]),
    .bist_addr     (bist_addr[6]),
    .bist_bg       (bist_bg[6]),
    .bist_fail     (bist_fail[6]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[27:24]),
    .scan_out      (scan_out[27:24])
  );

  ibc_top_east u_east6 (
    .clk           (clk),
    .rst_n         (engine_rst_n[6]),
    .bist_active   (bist_active[6]),
    .engine_valid  (res_valid[6]),
    .engine_result (res_data[6]),
    .east_valid    (e6_valid),
    .east_result   (e6_result)
  );

  ibc_top_west u_west7 (
    .clk          (clk),
    .rst_n        (engine_rst_n[7]),
    .bist_active  (bist_active[7]),
    .west_valid   (w7_valid),
    .west_ready   (w7_ready),
    .west_data    (w7_data),
    .west_type    (w7_type),
    .engine_valid (in_valid[7]),
    .engine_ready (in_ready[7]),
    .engine_data  (in_data[7]),
    .engine_type  (in_type[7])
  );

  ibc_engine u_eng7 (
    .clk           (clk),
    .rst_n         (engine_rst_n[7]),
    .in_valid      (in_valid[7]),
    .in_ready      (in_ready[7]),
    .in_data       (in_data[7]),
    .in_type       (in_type[7]),
    .res_valid     (res_valid[7]),
    .res_data      (res_data[7]),
    .cfg_enable    (cfg_enable[7]),
    .stat_error    (stat_error[7]),
    .bist_active   (bist_active[7]),
    .bist_op_valid (bist_op_valid[7]),
    .bist_op_write (bist_op_write[7]),
    .bist_addr     (bist_addr[7]),
    .bist_bg       (bist_bg[7]),
    .bist_fail     (bist_fail[7]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[31:28]),
    .scan_out      (scan_out[31:28])
  );

  ibc_top_east u_east7 (
    .clk           (clk),
    .rst_n         (engine_rst_n[7]),
    .bist_active   (bist_active[7]),
    .engine_valid  (res_valid[7]),
    .engine_result (res_data[7]),
    .east_valid    (e7_valid),
    .east_result   (e7_result)
  );
  assign result_valid = {e7_valid, e6_valid, e5_valid, e4_valid, e3_valid, e2_valid, e1_valid, e0_valid};

  // registers and their pipelines along the column
  ibc_top_regs u_regs (
    .s_axi_aclk          (s_axi_aclk),
    .axi_rst_n           (axi_rst_n),
    .s_axi_awaddr        (s_axi_awaddr),
    .s_axi_awvalid       (s_axi_awvalid),
    .s_axi_awready       (s_axi_awready),
    .s_axi_wdata         (s_axi_wdata),
    .s_axi_wstrb         (s_axi_wstrb),
    .s_axi_wvalid        (s_axi_wvalid),
    .s_axi_wready        (s_axi_wready),
    .s_axi_bresp         (s_axi_bresp),
    .s_axi_bvalid        (s_axi_bvalid),
    .s_axi_bready        (s_axi_bready),
    .s_axi_araddr        (s_axi_araddr),
    .s_axi_arvalid       (s_axi_arvalid),
    .s_axi_arready       (s_axi_arready),
    .s_axi_rdata         (s_axi_rdata),
    .s_axi_rresp         (s_axi_rresp),
    .s_axi_rvalid        (s_axi_rvalid),
    .s_axi_rready        (s_axi_rready),
    .core_rst_n          (north_rst_n),
    .mbist_busy          (read_busy),
    .mbist_done          (read_done),
    .mbist_fail          (read_fail),
    .mbist_first_valid   (read_first_valid),
    .mbist_first_element (read_first_element),
    .mbist_first_engine  (read_first_engine),
    .mbist_first_macro   (read_first_macro),
    .mbist_first_address (read_first_address),
    .mbist_fail_count    (read_fail_count),
    .mbist_fail_map      (read_fail_map),
    .error               (error),
    .block_count         (block_count),
    .enable              (enable),
    .mbist_start         (mbist_request),
    .error_clear         (error_clear)
  );

  // enable stays on axi_clk up to the register beside each engine
  ibc_top_pipe #(
    .WIDTH       (ENGINES),
    .STAGES      (1),
    .RESET_VALUE ('1)
  ) u_enable_pipe (
    .clk   (s_axi_aclk),
    .rst_n (axi_rst_n),
    .d     (enable),
    .q     (cfg_enable)
  );

  ibc_top_status u_status (
    .clk          (clk),
    .engine_rst_n (engine_rst_n),
    .engine_error (stat_error),
    .result_valid (result_valid),
    .error_clear  (error_clear),
    .error        (error),
    .block_count  (block_count)
  );

  // mbist
  ibc_top_mbist u_mbist (
    .clk           (clk),
    .rst_n         (column_rst_n),
    .engine_rst_n  (engine_rst_n),
    .start_pin     (mbist_start),
    .start_request (mbist_request),
    .busy          (mbist_busy),
    .done          (mbist_done),
    .fail          (mbist_fail),
    .first_valid   (mbist_first_valid),
    .first_element (mbist_first_element),
    .first_engine  (mbist_first_engine),
    .first_macro   (mbist_first_macro),
    .first_address (mbist_first_address),
    .fail_count    (mbist_fail_count),
    .fail_map      (mbist_fail_map),
    .bist_active   (bist_active),
    .bist_op_valid (bist_op_valid),
    .bist_op_write (bist_op_write),
    .bist_addr     (bist_addr),
    .bist_bg       (bist_bg),
    .bist_fail     (bist_fail)
  );

  // The log crosses the column once more on its way to the AXI block. The first stage stands
  // halfway up the column and the second beside the AXI block, so the read multiplexer starts
  // from a local register.
  ibc_top_pipe #(
    .WIDTH  (MBIST_STATUS_W),
    .STAGES (2)
  ) u_mbist_status_pipe (
    .clk   (clk),
    .rst_n (column_rst_n),
    .d     ({mbist_busy, mbist_done, mbist_fail, mbist_first_valid, mbist_first_element, mbist_first_engine, mbist_first_macro, mbist_first_address, mbist_fail_count, mbist_fail_map}),
    .q     ({read_busy, read_done, read_fail, read_first_valid, read_first_element, read_first_engine, read_first_macro, read_first_address, read_fail_count, read_fail_map})
  );

endmodule
