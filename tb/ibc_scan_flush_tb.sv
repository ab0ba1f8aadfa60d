module ibc_scan_flush_tb;

  import ibc_scan_plan_pkg::*;

  localparam int SPREAD_LIMIT_PERCENT = 10;

  // zeros, one marker bit, a random pattern, then zeros again
  localparam int MARKER_CYCLE = FLUSH_CYCLES;
  localparam int RUN_CYCLES = MARKER_CYCLE + 1 + PATTERN_CYCLES + FLUSH_CYCLES;

  // shift clock, 10 ns
  logic clk = 1'b0;

  initial begin
    forever begin
      #5ns;
      clk = !clk;
    end
  end

  // design under test in shift
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  ibc_scan_dut dut (
    .clk       (clk),
    .scan_en   (1'b1),
    .scan_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // stimulus and response of every cycle
  logic [CHAINS-1:0] sent [RUN_CYCLES];
  logic [CHAINS-1:0] seen [RUN_CYCLES];

  function automatic logic [CHAINS-1:0] stimulus(int cycle);
    logic [CHAINS-1:0] bits;
    if (cycle == MARKER_CYCLE) return '1;
    if (cycle < MARKER_CYCLE || cycle > MARKER_CYCLE + PATTERN_CYCLES) return '0;
    for (int k = 0; k < CHAINS; k++) bits[k] = 1'($urandom());
    return bits;
  endfunction

  // Inputs change 2 ns after the rising edge and outputs are sampled 1 ns
  // before the next one, after an exit lockup latch has opened.
  initial begin
    void'($urandom(7));
    for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      @(posedge clk);
      #2ns;
      sent[cycle] = stimulus(cycle);
      scan_in = sent[cycle];
      #7ns;
      seen[cycle] = scan_out;
    end
    judge();
    $finish;
  end

  // verdict
  int failures = 0;
  int shortest = -1;
  int longest = 0;

  function automatic void fail(int k, string finding);
    failures++;
    $display("flush: FAIL chain %0d: %s", k, finding);
  endfunction

  // one chain: its idle value, the marker's delay and the pattern behind it
  function automatic void judge_chain(int k);
    logic idle;
    logic bit_seen;
    int length = -1;
    int first_unknown = -1;
    string polarity;

    idle = seen[MARKER_CYCLE][k];
    if ($isunknown(idle)) begin
      fail(k, $sformatf("unknown after %0d cycles of fill", FLUSH_CYCLES));
      return;
    end

    for (int cycle = MARKER_CYCLE; cycle < RUN_CYCLES; cycle++) begin
      bit_seen = seen[cycle][k];
      if ($isunknown(bit_seen)) begin
        first_unknown = cycle;
        break;
      end
      if (bit_seen !== idle) begin
        length = cycle - MARKER_CYCLE;
        break;
      end
    end
    if (first_unknown >= 0) begin
      fail(k, $sformatf("unknown %0d cycles after the marker", first_unknown - MARKER_CYCLE));
      return;
    end
    if (length < 0) begin
      fail(k, $sformatf("marker lost, no change within %0d cycles", RUN_CYCLES - MARKER_CYCLE));
      return;
    end

    // the fill of zeros leaves the chain's polarity at its output
    for (int offset = 0; offset <= PATTERN_CYCLES; offset++) begin
      logic expected;
      expected = sent[MARKER_CYCLE + offset][k] ^ idle;
      if (MARKER_CYCLE + offset + length >= RUN_CYCLES) begin
        fail(k, $sformatf("%0d flops, too long for the run", length));
        return;
      end
      if (seen[MARKER_CYCLE + offset + length][k] !== expected) begin
        fail(k, $sformatf("pattern lost at bit %0d behind the marker, %0d flops", offset, length));
        return;
      end
    end
    if (seen[RUN_CYCLES - 1][k] !== idle) begin
      fail(k, $sformatf("shows %b after the flush, not %b", seen[RUN_CYCLES - 1][k], idle));
      return;
    end

    polarity = idle ? "inverting" : "straight";
    if (STATIC_LENGTH[k] < 0) begin
      fail(k, $sformatf("%0d flops, %s, no static trace", length, polarity));
    end else if (length != STATIC_LENGTH[k]) begin
      fail(k, $sformatf("%0d flops, %s, static trace %0d", length, polarity, STATIC_LENGTH[k]));
    end else begin
      $display("flush: chain %0d: %0d flops, %s, static trace %0d", k, length, polarity, STATIC_LENGTH[k]);
    end
    if (shortest < 0 || length < shortest) shortest = length;
    if (length > longest) longest = length;
  endfunction

  function automatic void judge();
    real spread;
    for (int k = 0; k < CHAINS; k++) judge_chain(k);

    if (shortest >= 0) begin
      spread = 100.0 * (longest - shortest) / longest;
      $display("flush: lengths %0d to %0d flops, spread %.1f%%, limit %0d%%",
               shortest, longest, spread, SPREAD_LIMIT_PERCENT);
      if (spread > SPREAD_LIMIT_PERCENT) begin
        failures++;
        $display("flush: FAIL spread %.1f%% over %0d%%", spread, SPREAD_LIMIT_PERCENT);
      end
    end

    if (failures > 0) begin
      $error("flush: %0d failures in %0d chains", failures, CHAINS);
    end else begin
      $display("flush: all %0d chains pass in %0d shift cycles", CHAINS, RUN_CYCLES);
    end
  endfunction

endmodule
