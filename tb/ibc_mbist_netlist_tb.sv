module ibc_mbist_netlist_tb;

  localparam int ENGINES = 8;
  localparam int MACROS = 10;
  localparam int RUN_LIMIT = 3000;
  localparam int WAIT_LIMIT = 5000;
  localparam int HANDSHAKE_LIMIT = 64;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] STATUS = 12'h00C;
  localparam logic [11:0] MBIST_CTRL = 12'h010;
  localparam logic [11:0] MBIST_STATUS = 12'h014;
  localparam logic [11:0] MBIST_FIRST_FAIL = 12'h018;
  localparam logic [11:0] MBIST_FAIL_COUNT = 12'h01C;
  localparam logic [11:0] MBIST_FAIL_MAP0 = 12'h020;
  localparam logic [11:0] MBIST_FAIL_MAP1 = 12'h024;
  localparam logic [11:0] MBIST_FAIL_MAP2 = 12'h028;

  localparam logic [31:0] ID_VALUE = 32'h4942_4331;
  localparam logic [1:0] OKAY = 2'b00;

  // clocks
  localparam time CLK_LOW = 471ps;
  localparam time CLK_HIGH = 470ps;
  localparam time AXI_PERIOD = 2 * (CLK_LOW + CLK_HIGH);

  logic clk = 1'b0;
  logic s_axi_aclk = 1'b0;
  int   axi_phase = 0;

  initial begin
    bit axi_next;
    void'($value$plusargs("axi_phase=%d", axi_phase));
    axi_next = (axi_phase == 0);
    forever begin
      #CLK_LOW;
      clk = 1'b1;
      s_axi_aclk = axi_next;
      axi_next = !axi_next;
      #CLK_HIGH;
      clk = 1'b0;
    end
  end

  // design under test
  logic         rst_n = 1'b0;
  logic         s_axi_aresetn = 1'b0;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         mbist_start = 1'b0;
  logic         mbist_done;
  logic         mbist_fail;

  ibc_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .w0_valid      (1'b0),
    .w0_ready      (),
    .w0_data       (128'd0),
    .w0_type       (3'd0),
    .w1_valid      (1'b0),
    .w1_ready      (),
    .w1_data       (128'd0),
    .w1_type       (3'd0),
    .w2_valid      (1'b0),
    .w2_ready      (),
    .w2_data       (128'd0),
    .w2_type       (3'd0),
    .w3_valid      (1'b0),
    .w3_ready      (),
    .w3_data       (128'd0),
    .w3_type       (3'd0),
    .w4_valid      (1'b0),
    .w4_ready      (),
    .w4_data       (128'd0),
    .w4_type       (3'd0),
    .w5_valid      (1'b0),
    .w5_ready      (),
    .w5_data       (128'd0),
    .w5_type       (3'd0),
    .w6_valid      (1'b0),
    .w6_ready      (),
    .w6_data       (128'd0),
    .w6_type       (3'd0),
    .w7_valid      (1'b0),
    .w7_ready      (),
    .w7_data       (128'd0),
    .w7_type       (3'd0),
    .e0_valid      (),
    .e0_result     (),
    .e1_valid      (),
    .e1_result     (),
    .e2_valid      (),
    .e2_result     (),
    .e3_valid      (),
    .e3_result     (),
    .e4_valid      (),
    .e4_result     (),
    .e5_valid      (),
    .e5_result     (),
    .e6_valid      (),
    .e6_result     (),
    .e7_valid      (),
    .e7_result     (),
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (32'd0),
    .scan_out      (),
    .mbist_start   (mbist_start),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  // findings
  longint cycle = 0;
  int     failures = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(string message);
    failures++;
    $display("mbist: FAIL at cycle %0d: %s", cycle, message);
  endfunction

  // mbist_done and mbist_fail are registers, so they are sampled at the falling clock edge
  longint done_fall = -1;
  longint done_rise = -1;
  logic   done_before = 1'b0;

  always @(negedge clk) begin
    if (done_before === 1'b1 && mbist_done === 1'b0) done_fall = cycle;
    if (done_before !== 1'b1 && mbist_done === 1'b1) done_rise = cycle;
    done_before = mbist_done;
  end

  // AXI inputs change 100 ps after a rising edge of s_axi_aclk and outputs are sampled 100 ps
  // before the next one, so that no access meets a clock edge of either domain.
  task automatic next_axi_edge();
    @(posedge s_axi_aclk);
    #100ps;
  endtask

  task automatic before_axi_edge();
    #(AXI_PERIOD - 200ps);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, output longint accepted);
    int waited;
    next_axi_edge();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    waited = 0;
    before_axi_edge();
    while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1) && waited < HANDSHAKE_LIMIT) begin
      next_axi_edge();
      before_axi_edge();
      waited++;
    end
    accepted = cycle;
    next_axi_edge();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    if (waited >= HANDSHAKE_LIMIT) begin
      fail($sformatf("write to %h not accepted in %0d AXI cycles", address, HANDSHAKE_LIMIT));
      return;
    end

    waited = 0;
    before_axi_edge();
    while (s_axi_bvalid !== 1'b1 && waited < HANDSHAKE_LIMIT) begin
      next_axi_edge();
      before_axi_edge();
      waited++;
    end
    if (s_axi_bvalid !== 1'b1) fail($sformatf("write to %h got no response", address));
    else if (s_axi_bresp !== OKAY) fail($sformatf("write to %h answered %b", address, s_axi_bresp));
    next_axi_edge();
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    int waited;
    next_axi_edge();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    waited = 0;
    before_axi_edge();
    while (s_axi_arready !== 1'b1 && waited < HANDSHAKE_LIMIT) begin
      next_axi_edge();
      before_axi_edge();
      waited++;
    end
    next_axi_edge();
    s_axi_arvalid = 1'b0;
    data = 'x;
    if (waited >= HANDSHAKE_LIMIT) begin
      fail($sformatf("read of %h not accepted in %0d AXI cycles", address, HANDSHAKE_LIMIT));
      return;
    end

    waited = 0;
    before_axi_edge();
    while (s_axi_rvalid !== 1'b1 && waited < HANDSHAKE_LIMIT) begin
      next_axi_edge();
      before_axi_edge();
      waited++;
    end
    if (s_axi_rvalid !== 1'b1) begin
      fail($sformatf("read of %h got no data", address));
    end else begin
      data = s_axi_rdata;
      if (s_axi_rresp !== OKAY) fail($sformatf("read of %h answered %b", address, s_axi_rresp));
    end
    next_axi_edge();
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, output logic [31:0] data);
    read_register(address, data);
    if (data !== expected) fail($sformatf("register %h reads %h, expected %h", address, data, expected));
  endtask

  // the core-domain registers answer only once the core reset has ended at the last engine
  task automatic start_up();
    logic [31:0] data;
    longint      released;
    repeat (16) @(posedge clk);
    #100ps;
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    released = cycle;
    expect_register(ID, ID_VALUE, data);
    do begin
      read_register(STATUS, data);
    end while (data !== 32'd0 && cycle - released < WAIT_LIMIT);
    if (data !== 32'd0) fail($sformatf("STATUS reads %h %0d cycles after the resets", data, cycle - released));
    expect_register(MBIST_STATUS, 32'd0, data);
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) fail($sformatf("mbist_done/mbist_fail read %b/%b after reset", mbist_done, mbist_fail));
  endtask

  // fault under test and the fields it must give
  int fault_engine = 5;
  int fault_macro = 2;
  int fault_address = 8'hC3;
  int fault_bit = 77;
  int fault_stuck = 1;
  int expect_engine = -1;

  function automatic int macro_depth(int macro);
    if (macro < 4) return 256;
    if (macro < 8) return 128;
    return 64;
  endfunction

  function automatic int macro_width(int macro);
    return (macro < 4) ? 128 : 64;
  endfunction

  function automatic string macro_path(int macro);
    if (macro < 4) return $sformatf("u_mem.g_full[%0d].", macro);
    if (macro < 8) return $sformatf("u_mem.g_avg[%0d].", macro - 4);
    return $sformatf("u_cur.g_macro[%0d].", macro - 8);
  endfunction

  // A stuck 1 fails the r0 reads of elements 1, 3 and 5, a stuck 0 the r1 reads of elements 2 and 4.
  typedef struct {
    logic        fail;
    logic [31:0] first;
    logic [31:0] count;
    logic [79:0] map;
  } outcome_t;

  function automatic outcome_t expected_outcome(bit faulty);
    outcome_t outcome;
    outcome.fail = 1'b0;
    outcome.first = '0;
    outcome.count = '0;
    outcome.map = '0;
    if (faulty) begin
      outcome.fail = 1'b1;
      outcome.first = {1'b1, 12'd0, 3'(fault_stuck ? 1 : 2), 1'b0, 3'(expect_engine), 4'(fault_macro), 8'(fault_address)};
      outcome.count = fault_stuck ? 32'd3 : 32'd2;
      outcome.map[MACROS * expect_engine + fault_macro] = 1'b1;
    end
    return outcome;
  endfunction

  // one March, started by the pin or by MBIST_CTRL, then polled over AXI
  int worst_cycles = 0;

  task automatic mbist_run(input string name, input bit by_pin, input bit faulty);
    outcome_t    expected;
    longint      started;
    longint      seen_done;
    longint      cycles;
    logic        done_was_high;
    logic [31:0] status;
    logic [31:0] first;
    logic [31:0] count;
    logic [31:0] map [3];
    bit          busy_seen;

    expected = expected_outcome(faulty);
    done_was_high = mbist_done;
    if (by_pin) begin
      next_axi_edge();
      started = cycle;
      mbist_start = 1'b1;
      repeat (4) @(posedge clk);
      #100ps;
      mbist_start = 1'b0;
    end else begin
      write_register(MBIST_CTRL, 32'd1, started);
    end

    // a done left from the last run falls at the start, which the status reaches a few cycles later
    busy_seen = 1'b0;
    do begin
      read_register(MBIST_STATUS, status);
      if (status[0] === 1'b1) busy_seen = 1'b1;
    end while (!busy_seen && cycle - started < WAIT_LIMIT);
    while (status[0] === 1'b1 && cycle - started < WAIT_LIMIT) read_register(MBIST_STATUS, status);
    seen_done = cycle;

    if (!busy_seen) fail($sformatf("%s: MBIST_STATUS never read busy", name));
    if (status !== {29'd0, expected.fail, 2'b10}) begin
      fail($sformatf("%s: MBIST_STATUS reads %h, expected %h", name, status, {29'd0, expected.fail, 2'b10}));
    end
    if (done_was_high && !(done_fall > started && done_fall < done_rise)) fail($sformatf("%s: mbist_done did not fall at the start", name));
    if (done_rise <= started) begin
      fail($sformatf("%s: mbist_done did not rise", name));
      cycles = -1;
    end else begin
      cycles = done_rise - started;
      if (cycles > RUN_LIMIT) fail($sformatf("%s: the run took %0d cycles, limit %0d", name, cycles, RUN_LIMIT));
      if (cycles > worst_cycles) worst_cycles = int'(cycles);
    end
    if (mbist_done !== 1'b1 || mbist_fail !== expected.fail) begin
      fail($sformatf("%s: mbist_done/mbist_fail read %b/%b, expected 1/%b", name, mbist_done, mbist_fail, expected.fail));
    end

    expect_register(MBIST_FIRST_FAIL, expected.first, first);
    expect_register(MBIST_FAIL_COUNT, expected.count, count);
    expect_register(MBIST_FAIL_MAP0, expected.map[31:0], map[0]);
    expect_register(MBIST_FAIL_MAP1, expected.map[63:32], map[1]);
    expect_register(MBIST_FAIL_MAP2, {16'd0, expected.map[79:64]}, map[2]);

    $display("mbist: %s: done after %0d cycles at the pin, seen over AXI after %0d, pins done %b fail %b",
             name, cycles, seen_done - started, mbist_done, mbist_fail);
    $display("mbist: %s: MBIST_STATUS %h, MBIST_FIRST_FAIL %h (valid %b, engine %0d, macro %0d, address 0x%h, element %0d)",
             name, status, first, first[31], first[14:12], first[11:8], first[7:0], first[18:16]);
    $display("mbist: %s: MBIST_FAIL_COUNT %0d, fail map %h_%h_%h", name, count, map[2][15:0], map[1], map[0]);
  endtask

  // runs
  initial begin
    void'($value$plusargs("fault_engine=%d", fault_engine));
    void'($value$plusargs("fault_macro=%d", fault_macro));
    void'($value$plusargs("fault_address=%d", fault_address));
    void'($value$plusargs("fault_bit=%d", fault_bit));
    void'($value$plusargs("fault_stuck=%d", fault_stuck));
    if (!$value$plusargs("expect_engine=%d", expect_engine)) expect_engine = fault_engine;

    if (fault_engine < 0 || fault_engine >= ENGINES || expect_engine < 0 || expect_engine >= ENGINES
        || fault_macro < 0 || fault_macro >= MACROS || fault_address < 0 || fault_address >= macro_depth(fault_macro)
        || fault_bit < 0 || fault_bit >= macro_width(fault_macro)) begin
      $fatal(1, "mbist: the fault lies outside every macro: engine %0d, macro %0d, address %0d, bit %0d",
             fault_engine, fault_macro, fault_address, fault_bit);
    end

    start_up();
    mbist_run("clean run", 1'b1, 1'b0);

    ibc_fault_pkg::enable = 1'b1;
    ibc_fault_pkg::path = $sformatf("u_eng%0d.%s", fault_engine, macro_path(fault_macro));
    ibc_fault_pkg::address = fault_address;
    ibc_fault_pkg::bit_index = fault_bit;
    ibc_fault_pkg::stuck_value = fault_stuck[0];
    $display("mbist: fault run: bit %0d of address 0x%h stuck at %0d in %s, macro %0d of engine %0d",
             fault_bit, fault_address[7:0], fault_stuck, ibc_fault_pkg::path, fault_macro, fault_engine);
    mbist_run("fault run", 1'b0, 1'b1);
    ibc_fault_pkg::enable = 1'b0;

    if (failures > 0) begin
      $error("mbist: FAIL, %0d findings in the clean run and the fault run", failures);
    end else begin
      $display("mbist: pass, both runs end within %0d cycles (longest %0d) and report as expected", RUN_LIMIT, worst_cycles);
    end
    $finish;
  end

  initial begin
    #(20 * WAIT_LIMIT * AXI_PERIOD);
    $error("mbist: FAIL, the bench did not finish");
    $finish;
  end

endmodule
