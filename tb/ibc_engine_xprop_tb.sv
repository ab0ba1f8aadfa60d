module ibc_engine_xprop_tb;

  localparam int MACROS = 10;
  localparam int RUN_CYCLES = 50;

  // The reset reaches the logic through a register of rst_n, and the outputs
  // through their own registers, so outputs are judged from this cycle on.
  localparam int SETTLE_CYCLES = 4;

  // clock
  logic clk = 1'b0;

  initial begin
    forever begin
      #471ps;
      clk = 1'b1;
      #470ps;
      clk = 1'b0;
    end
  end

  // design under test
  logic              rst_n;
  logic              in_ready;
  logic              res_valid;
  logic [63:0]       res_data;
  logic              stat_error;
  logic [MACROS-1:0] bist_fail;
  logic [3:0]        scan_out;

  ibc_engine dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (1'b0),
    .in_ready      (in_ready),
    .in_data       (128'd0),
    .in_type       (3'd0),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .cfg_enable    (1'b1),
    .stat_error    (stat_error),
    .bist_active   (1'b0),
    .bist_op_valid (1'b0),
    .bist_op_write (1'b0),
    .bist_addr     (8'd0),
    .bist_bg       (1'b0),
    .bist_fail     (bist_fail),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (4'd0),
    .scan_out      (scan_out)
  );

  // findings, each output reported at its first unknown cycle
  int cycle = 0;
  int released = -1;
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
    judge("in_ready", $isunknown(in_ready));
    judge("res_valid", $isunknown(res_valid));
    judge("res_data", res_valid === 1'b1 && $isunknown(res_data));
    judge("stat_error", $isunknown(stat_error));
    judge("bist_fail", $isunknown(bist_fail));
    checked++;
  endfunction

  // reset, release and run
  int reset_cycles = 16;

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    if (reset_cycles > 0) begin
      rst_n = 1'b0;
      repeat (reset_cycles) @(posedge clk);
      @(negedge clk);
    end
    rst_n = 1'b1;
    $display("xprop: reset held for %0d cycles of clk", reset_cycles);
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    if (cycle >= SETTLE_CYCLES) judge_outputs();
    if (cycle == reset_cycles + RUN_CYCLES) begin
      if ($isunknown(res_data)) $display("xprop: note: res_data is unknown while res_valid is low");
      if ($isunknown(scan_out)) $display("xprop: note: scan_out is unknown outside shift");
      if (findings > 0) begin
        $error("xprop: %0d outputs unknown after reset", findings);
      end else begin
        $display("xprop: every control output known in %0d cycles from cycle %0d", checked, SETTLE_CYCLES);
      end
      $finish;
    end
  end

endmodule
