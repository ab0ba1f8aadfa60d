module ibc_xprop_tb;

  localparam int STREAMS = 8;
  localparam int RUN_CYCLES = 50;

  // The core reset needs 2 synchronizer cycles, 7 engine stages and the
  // engine's own sampling register to reach u_eng7, so outputs are judged
  // only from this cycle after the resets fall.
  localparam int SETTLE_CYCLES = 12;

  // clocks
  logic clk = 1'b0;
  logic s_axi_aclk = 1'b0;

  initial begin
    forever begin
      #471ps;
      clk = 1'b1;
      s_axi_aclk = !s_axi_aclk;
      #470ps;
      clk = 1'b0;
    end
  end

  // design under test
  logic         rst_n;
  logic         s_axi_aresetn;
  logic         w_ready [STREAMS];
  logic         e_valid [STREAMS];
  logic [63:0]  e_result [STREAMS];
  logic         s_axi_awready;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic [31:0]  scan_out;
  logic         mbist_done;
  logic         mbist_fail;

  ibc_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .w0_valid      (1'b0),
    .w0_ready      (w_ready[0]),
    .w0_data       (128'd0),
    .w0_type       (3'd0),
    .w1_valid      (1'b0),
    .w1_ready      (w_ready[1]),
    .w1_data       (128'd0),
    .w1_type       (3'd0),
    .w2_valid      (1'b0),
    .w2_ready      (w_ready[2]),
    .w2_data       (128'd0),
    .w2_type       (3'd0),
    .w3_valid      (1'b0),
    .w3_ready      (w_ready[3]),
    .w3_data       (128'd0),
    .w3_type       (3'd0),
    .w4_valid      (1'b0),
    .w4_ready      (w_ready[4]),
    .w4_data       (128'd0),
    .w4_type       (3'd0),
    .w5_valid      (1'b0),
    .w5_ready      (w_ready[5]),
    .w5_data       (128'd0),
    .w5_type       (3'd0),
    .w6_valid      (1'b0),
    .w6_ready      (w_ready[6]),
    .w6_data       (128'd0),
    .w6_type       (3'd0),
    .w7_valid      (1'b0),
    .w7_ready      (w_ready[7]),
    .w7_data       (128'd0),
    .w7_type       (3'd0),
    .e0_valid      (e_valid[0]),
    .e0_result     (e_result[0]),
    .e1_valid      (e_valid[1]),
    .e1_result     (e_result[1]),
    .e2_valid      (e_valid[2]),
    .e2_result     (e_result[2]),
    .e3_valid      (e_valid[3]),
    .e3_result     (e_result[3]),
    .e4_valid      (e_valid[4]),
    .e4_result     (e_result[4]),
    .e5_valid      (e_valid[5]),
    .e5_result     (e_result[5]),
    .e6_valid      (e_valid[6]),
    .e6_result     (e_result[6]),
    .e7_valid      (e_valid[7]),
    .e7_result     (e_result[7]),
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awaddr  (12'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_araddr  (12'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (32'd0),
    .scan_out      (scan_out),
    .mbist_start   (1'b0),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  // findings, each output reported at its first unknown cycle
  int cycle = 0;
  int findings = 0;
  int checked = 0;
  bit reported [string];

  function automatic void judge(string name, logic unknown);
    if (!unknown) return;
    if (reported.exists(name)) return;
    reported[name] = 1'b1;
    findings++;
    $display("xprop: %s is unknown at cycle %0d", name, cycle);
  endfunction

  function automatic void judge_outputs();
    for (int k = 0; k < STREAMS; k++) begin
      judge($sformatf("w%0d_ready", k), $isunknown(w_ready[k]));
      judge($sformatf("e%0d_valid", k), $isunknown(e_valid[k]));
      judge($sformatf("e%0d_result", k), e_valid[k] === 1'b1 && $isunknown(e_result[k]));
    end
    judge("s_axi_awready", $isunknown(s_axi_awready));
    judge("s_axi_wready", $isunknown(s_axi_wready));
    judge("s_axi_bvalid", $isunknown(s_axi_bvalid));
    judge("s_axi_bresp", s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp));
    judge("s_axi_arready", $isunknown(s_axi_arready));
    judge("s_axi_rvalid", $isunknown(s_axi_rvalid));
    judge("s_axi_rdata", s_axi_rvalid === 1'b1 && $isunknown(s_axi_rdata));
    judge("s_axi_rresp", s_axi_rvalid === 1'b1 && $isunknown(s_axi_rresp));
    judge("mbist_done", $isunknown(mbist_done));
    judge("mbist_fail", $isunknown(mbist_fail));
    checked++;
  endfunction

  // Data outputs without their valid have no defined value, so an unknown
  // one is only listed.
  function automatic void list_idle_data();
    for (int k = 0; k < STREAMS; k++) begin
      if ($isunknown(e_result[k])) $display("xprop: note: e%0d_result is unknown while e%0d_valid is low", k, k);
    end
    if ($isunknown(s_axi_bresp)) $display("xprop: note: s_axi_bresp is unknown while s_axi_bvalid is low");
    if ($isunknown(s_axi_rdata)) $display("xprop: note: s_axi_rdata is unknown while s_axi_rvalid is low");
    if ($isunknown(s_axi_rresp)) $display("xprop: note: s_axi_rresp is unknown while s_axi_rvalid is low");
    if ($isunknown(scan_out)) $display("xprop: note: scan_out is unknown outside shift");
  endfunction

  // reset, release and run
  int reset_cycles = 16;

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    if (reset_cycles > 0) begin
      rst_n = 1'b0;
      s_axi_aresetn = 1'b0;
      repeat (reset_cycles) @(posedge clk);
      @(negedge clk);
    end
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    $display("xprop: resets held for %0d cycles of clk", reset_cycles);
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    if (cycle >= SETTLE_CYCLES) judge_outputs();
    if (cycle == reset_cycles + RUN_CYCLES) begin
      list_idle_data();
      if (findings > 0) begin
        $error("xprop: %0d outputs unknown after reset", findings);
      end else begin
        $display("xprop: every control output known in %0d cycles from cycle %0d", checked, SETTLE_CYCLES);
      end
      $finish;
    end
  end

endmodule
