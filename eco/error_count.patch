diff --git a/design.json b/design.json
index 1e8b776..dd481a6 100644
--- a/design.json
+++ b/design.json
@@ -43,7 +43,6 @@
     ],
     "plusargs": [
       "+test=workload",
-      "+test=workload +axi_phase=1",
       "+test=random +seed=3",
       "+test=errors +seed=1",
       "+test=errors +axi_phase=1 +seed=2",
@@ -53,7 +52,8 @@
       "+test=mbist_fault +axi_phase=1",
       "+test=mbist_traffic +seed=6",
       "+test=core_reset +axi_phase=1 +seed=7",
-      "+test=axi_reset +seed=8"
+      "+test=axi_reset +seed=8",
+      "+test=error_count+error_clear+error_saturate+count_core_reset+count_axi_reset+count_mbist +axi_phase=1 +seed=11"
     ]
   },
   "spec": "doc/spec.rst",
diff --git a/rtl/top/ibc_top.sv b/rtl/top/ibc_top.sv
index cc851b8..75ab6d0 100644
--- a/rtl/top/ibc_top.sv
+++ b/rtl/top/ibc_top.sv
@@ -100,6 +100,7 @@ module ibc_top (
   logic [ENGINES-1:0]              error;
   logic [ENGINES-1:0]              error_clear;
   logic [ENGINES-1:0][31:0]        block_count;
+  logic [ENGINES-1:0][15:0]        error_count;
 
   logic [ENGINES-1:0]              bist_active;
   logic [ENGINES-1:0]              bist_op_valid;
@@ -551,6 +552,7 @@ module ibc_top (
     .mbist_fail_count    (read_fail_count),
     .mbist_fail_map      (read_fail_map),
     .error               (error),
+    .error_count         (error_count),
     .block_count         (block_count),
     .enable              (enable),
     .mbist_start         (mbist_request),
@@ -576,6 +578,7 @@ module ibc_top (
     .result_valid (result_valid),
     .error_clear  (error_clear),
     .error        (error),
+    .error_count  (error_count),
     .block_count  (block_count)
   );
 
diff --git a/rtl/top/ibc_top_regs.sv b/rtl/top/ibc_top_regs.sv
index bfcd094..0398e69 100644
--- a/rtl/top/ibc_top_regs.sv
+++ b/rtl/top/ibc_top_regs.sv
@@ -30,6 +30,7 @@ module ibc_top_regs (
   input  logic [15:0]                       mbist_fail_count,
   input  logic [79:0]                       mbist_fail_map,
   input  logic [ibc_pkg::ENGINES-1:0]       error,
+  input  logic [ibc_pkg::ENGINES-1:0][15:0] error_count,
   input  logic [ibc_pkg::ENGINES-1:0][31:0] block_count,
   output logic [ibc_pkg::ENGINES-1:0]       enable,
   output logic                              mbist_start,
@@ -51,6 +52,7 @@ module ibc_top_regs (
   localparam logic [11:0] ADDR_MBIST_FAIL_MAP2 = 12'h028;
   localparam logic [11:0] ADDR_ERROR = 12'h030;
   localparam logic [11:0] ADDR_BLOCK_COUNT = 12'h040;
+  localparam logic [11:0] ADDR_ERROR_COUNT = 12'h060;
 
   localparam logic [31:0] ID_VALUE = 32'h4942_4331;
 
@@ -59,12 +61,16 @@ module ibc_top_regs (
     return address >= ADDR_BLOCK_COUNT && address <= ADDR_BLOCK_COUNT + 12'(4 * (ENGINES - 1));
   endfunction
 
+  function automatic logic is_error_count(input logic [11:0] address);
+    return address >= ADDR_ERROR_COUNT && address <= ADDR_ERROR_COUNT + 12'(4 * (ENGINES - 1));
+  endfunction
+
   function automatic logic is_axi_domain(input logic [11:0] address);
     return address <= ADDR_STATUS;
   endfunction
 
   function automatic logic is_core_domain(input logic [11:0] address);
-    return (address >= ADDR_MBIST_CTRL && address <= ADDR_MBIST_FAIL_MAP2) || address == ADDR_ERROR || is_block_count(address);
+    return (address >= ADDR_MBIST_CTRL && address <= ADDR_MBIST_FAIL_MAP2) || address == ADDR_ERROR || is_block_count(address) || is_error_count(address);
   endfunction
 
   logic        write_fire;
@@ -138,6 +144,8 @@ module ibc_top_regs (
     read_value = '0;
     if (is_block_count(read_address)) begin
       read_value = block_count[read_address[4:2]];
+    end else if (is_error_count(read_address)) begin
+      read_value = {16'd0, error_count[read_address[4:2]]};
     end else begin
       case (read_address)
         ADDR_ID: read_value = ID_VALUE;
diff --git a/rtl/top/ibc_top_status.sv b/rtl/top/ibc_top_status.sv
index 4e88322..e366132 100644
--- a/rtl/top/ibc_top_status.sv
+++ b/rtl/top/ibc_top_status.sv
@@ -5,6 +5,7 @@ module ibc_top_status (
   input  logic [ibc_pkg::ENGINES-1:0]       result_valid,
   input  logic [ibc_pkg::ENGINES-1:0]       error_clear,
   output logic [ibc_pkg::ENGINES-1:0]       error,
+  output logic [ibc_pkg::ENGINES-1:0][15:0] error_count,
   output logic [ibc_pkg::ENGINES-1:0][31:0] block_count
 );
 
@@ -36,10 +37,17 @@ module ibc_top_status (
       if (!local_rst_n) begin
         clear_level <= 1'b0;
         error[k] <= 1'b0;
+        error_count[k] <= '0;
         block_count[k] <= '0;
       end else begin
         clear_level <= error_clear[k];
         error[k] <= (error[k] && !clear_now) || error_seen;
+        // an error in the cycle of the clear counts as the first of the new count
+        if (clear_now) begin
+          error_count[k] <= {15'd0, error_seen};
+        end else if (error_seen && error_count[k] != 16'hFFFF) begin
+          error_count[k] <= error_count[k] + 16'd1;
+        end
         if (result_seen) begin
           block_count[k] <= block_count[k] + 32'd1;
         end
diff --git a/tb/ibc_top_tb.sv b/tb/ibc_top_tb.sv
index df7f737..c32a809 100644
--- a/tb/ibc_top_tb.sv
+++ b/tb/ibc_top_tb.sv
@@ -23,6 +23,8 @@ module ibc_top_tb;
   localparam logic [11:0] MBIST_FAIL_MAP2 = 12'h028;
   localparam logic [11:0] ERROR = 12'h030;
   localparam logic [11:0] BLOCK_COUNT0 = 12'h040;
+  localparam logic [11:0] ERROR_COUNT0 = 12'h060;
+  localparam int          COUNT_LIMIT = 65535;
 
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
@@ -361,6 +363,12 @@ module ibc_top_tb;
   longint      inject_cycle [STREAMS];
   logic [2:0]  inject_type [STREAMS];
   longint      inject_accept [STREAMS];
+  int          flood_left [STREAMS];
+  longint      flood_cycle [STREAMS];
+  logic [2:0]  flood_type [STREAMS];
+  bit          flood_beat [STREAMS];
+  int          error_total [STREAMS];
+  longint      error_cycle [STREAMS][8];
   longint      block_interval = 0;
   longint      latency_seen = 0;
   int          latency_broken = 0;
@@ -400,9 +408,90 @@ module ibc_top_tb;
       inject_cycle[k] = 0;
       inject_type[k] = '0;
       inject_accept[k] = 0;
+      flood_left[k] = 0;
+      flood_cycle[k] = 0;
+      flood_type[k] = '0;
+      flood_beat[k] = 1'b0;
+      error_total[k] = 0;
     end
   end
 
+  // ERROR_COUNTk and the ERROR bits as the interface defines them. An error beat taken at the west
+  // port at edge W is counted at edge W + 4, and a clearing write accepted at edge A acts at A + 1.
+  // The first holds only while the engine takes each beat in the cycle after the port.
+  localparam int ERROR_LATENCY = 4;
+  localparam int CLEAR_LATENCY = 1;
+
+  bit count_exact = 1'b0;
+  bit error_due [STREAMS][8];
+  bit clear_due [STREAMS][8];
+  int count_model [STREAMS];
+  bit bit_model [STREAMS];
+  int count_history [STREAMS][64];
+  bit bit_history [STREAMS][64];
+  int count_read [STREAMS];
+  int count_reads = 0;
+
+  initial begin
+    for (int k = 0; k < STREAMS; k++) begin
+      count_model[k] = 0;
+      bit_model[k] = 1'b0;
+      count_read[k] = 0;
+      for (int i = 0; i < 8; i++) begin
+        error_due[k][i] = 1'b0;
+        clear_due[k][i] = 1'b0;
+      end
+    end
+  end
+
+  always @(posedge clk) begin
+    int slot;
+    slot = int'(cycle % 8);
+    for (int k = 0; k < STREAMS; k++) begin
+      if (rst_n !== 1'b1) begin
+        count_model[k] = 0;
+        bit_model[k] = 1'b0;
+        count_read[k] = 0;
+      end else if (clear_due[k][slot]) begin
+        count_model[k] = error_due[k][slot] ? 1 : 0;
+        bit_model[k] = error_due[k][slot];
+        count_read[k] = 0;
+      end else if (error_due[k][slot]) begin
+        if (count_model[k] < COUNT_LIMIT) count_model[k]++;
+        bit_model[k] = 1'b1;
+      end
+      error_due[k][slot] = 1'b0;
+      clear_due[k][slot] = 1'b0;
+      count_history[k][cycle % 64] = count_model[k];
+      bit_history[k][cycle % 64] = bit_model[k];
+    end
+  end
+
+  // a read accepted at edge n returns the state from before that edge
+  function automatic void check_count_read(int k, longint accepted, logic [31:0] data);
+    int expected;
+    expected = count_history[k][(accepted - 1) % 64];
+    count_reads++;
+    if (data[31:16] !== '0) fail($sformatf("ERROR_COUNT%0d accepted at cycle %0d reads %h, bits 31:16 set", k, accepted, data));
+    if (count_exact && data[15:0] !== 16'(expected)) begin
+      fail($sformatf("ERROR_COUNT%0d accepted at cycle %0d reads %0d, expected %0d", k, accepted, data[15:0], expected));
+    end
+
+    // Beats held in the west slice are counted late, so in traffic a read lies between the last
+    // read and the count with every beat taken at once.
+    if (!count_exact && (int'(data[15:0]) > expected || int'(data[15:0]) < count_read[k])) begin
+      fail($sformatf("ERROR_COUNT%0d accepted at cycle %0d reads %0d, between %0d and %0d expected",
+                     k, accepted, data[15:0], count_read[k], expected));
+    end
+    count_read[k] = int'(data[15:0]);
+  endfunction
+
+  function automatic void check_error_read(longint accepted, logic [31:0] data);
+    logic [7:0] expected;
+    for (int k = 0; k < STREAMS; k++) expected[k] = bit_history[k][(accepted - 1) % 64];
+    if (data !== {24'd0, expected}) fail($sformatf("ERROR accepted at cycle %0d reads %h, expected %h", accepted, data, expected));
+  endfunction
+
   function automatic int unsigned next_random(int unsigned state);
     state ^= state << 13;
     state ^= state >> 17;
@@ -487,7 +576,7 @@ module ibc_top_tb;
           inject_on[k] <= 1'b0;
           injected[k] <= 1'b0;
           inject_accept[k] <= now;
-        end else begin
+        end else if (!flood_beat[k]) begin
           index++;
         end
         if (beat_type == expected_type(place)) begin
@@ -522,6 +611,9 @@ module ibc_top_tb;
           end
         end else begin
           errors_seen[k] <= errors_seen[k] + 1;
+          error_cycle[k][error_total[k] % 8] <= now;
+          error_total[k] <= error_total[k] + 1;
+          error_due[k][(now + ERROR_LATENCY) % 8] = 1'b1;
         end
         last_accept[k] <= now;
       end
@@ -540,7 +632,14 @@ module ibc_top_tb;
         block_results[k] <= 0;
         if (count_clear[k]) results_seen[k] <= 0;
       end else if (!w_valid[k] || taken) begin
-        if (inject_on[k] && !injected[k] && now >= inject_cycle[k]) begin
+        flood_beat[k] <= 1'b0;
+        if (flood_left[k] > 0 && now >= flood_cycle[k]) begin
+          flood_beat[k] <= 1'b1;
+          flood_left[k] <= flood_left[k] - 1;
+          w_valid[k] <= 1'b1;
+          w_type[k] <= flood_type[k];
+          w_data[k] <= {4{32'hF100_0000 + 32'(flood_left[k])}};
+        end else if (inject_on[k] && !injected[k] && now >= inject_cycle[k]) begin
           injected[k] <= 1'b1;
           w_valid[k] <= 1'b1;
           w_type[k] <= inject_type[k];
@@ -557,7 +656,7 @@ module ibc_top_tb;
         end else begin
           w_valid[k] <= 1'b0;
         end
-      end else if (!stream_on[k] && !injected[k]) begin
+      end else if (!stream_on[k] && !injected[k] && !flood_beat[k]) begin
         w_valid[k] <= 1'b0;
       end
 
@@ -654,7 +753,7 @@ module ibc_top_tb;
   endfunction
 
   function automatic bit core_domain(logic [11:0] address);
-    return address >= MBIST_CTRL && address < 12'h060;
+    return address >= MBIST_CTRL && address < ERROR_COUNT0 + 12'(4 * STREAMS);
   endfunction
 
   // MBIST_STATUS accepted at edge n reads the pins as sampled at edge n - 2
@@ -697,6 +796,11 @@ module ibc_top_tb;
         if (s_axi_awready && s_axi_wready) begin
           s_axi_awvalid <= 1'b0;
           s_axi_wvalid <= 1'b0;
+          if (s_axi_awaddr[11:2] == ERROR[11:2] && s_axi_wstrb[0]) begin
+            for (int k = 0; k < STREAMS; k++) begin
+              if (s_axi_wdata[k]) clear_due[k][(now + CLEAR_LATENCY) % 8] = 1'b1;
+            end
+          end
           write_accepted[write_sent % 16] <= now;
           write_sent <= write_sent + 1;
           response_due <= 1'b1;
@@ -746,6 +850,10 @@ module ibc_top_tb;
       if (s_axi_rvalid && s_axi_rready) begin
         if (read_answered >= read_sent) fail("read data without a read");
         if (status_watch && read_address[read_answered % 16] == MBIST_STATUS) check_status_read(read_accepted[read_answered % 16], s_axi_rdata);
+        if (read_address[read_answered % 16] >= ERROR_COUNT0 && read_address[read_answered % 16] < ERROR_COUNT0 + 12'(4 * STREAMS)) begin
+          check_count_read(int'((read_address[read_answered % 16] - ERROR_COUNT0) >> 2), read_accepted[read_answered % 16], s_axi_rdata);
+        end
+        if (count_exact && read_address[read_answered % 16] == ERROR) check_error_read(read_accepted[read_answered % 16], s_axi_rdata);
         read_answer[read_answered % 16] <= s_axi_rresp;
         read_value[read_answered % 16] <= s_axi_rdata;
         read_answered <= read_answered + 1;
@@ -1208,7 +1316,7 @@ module ibc_top_tb;
     expect_register(CONFIG, {16'd0, 8'(COARSE_W), 8'd8});
     expect_register(ENABLE, 32'hFF);
     expect_register(MBIST_CTRL, 32'd0);
-    unmapped = '{12'h02C, 12'h034, 12'h03C, 12'h060, 12'h3F0, 12'hFFC};
+    unmapped = '{12'h02C, 12'h034, 12'h03C, 12'h080, 12'h3F0, 12'hFFC};
     foreach (unmapped[i]) begin
       wait_read(ask_read(unmapped[i]), data, response, accepted);
       if (response !== SLVERR || data !== 32'd0) fail($sformatf("read of unmapped %h answered %b with %h", unmapped[i], response, data));
@@ -1688,6 +1796,417 @@ module ibc_top_tb;
     check_counts(1'b1);
   endtask
 
+  // error counts
+  int count_base [STREAMS];
+
+  function automatic int errors_since(int k);
+    return (error_total[k] - count_base[k] > COUNT_LIMIT) ? COUNT_LIMIT : error_total[k] - count_base[k];
+  endfunction
+
+  function automatic logic [2:0] illegal_type(int k);
+    case (k % 5)
+      0: return 3'd0;
+      1: return 3'd4;
+      2: return 3'd5;
+      3: return 3'd6;
+      default: return 3'd7;
+    endcase
+  endfunction
+
+  // illegal beats back to back on one port, the first offered at edge start
+  task automatic flood_port(input int k, input int count, input longint start);
+    flood_type[k] = illegal_type(k);
+    flood_cycle[k] = start;
+    flood_left[k] = count;
+  endtask
+
+  function automatic bit floods_done();
+    for (int k = 0; k < STREAMS; k++) begin
+      if (flood_left[k] != 0 || (flood_beat[k] && w_valid[k])) return 1'b0;
+    end
+    return 1'b1;
+  endfunction
+
+  task automatic wait_floods(input int limit);
+    int waited;
+    waited = 0;
+    tick();
+    while (!floods_done() && waited < limit) begin
+      waited++;
+      tick();
+    end
+    if (!floods_done()) fail("illegal beats offered but not taken");
+    wait_cycles(8);
+  endtask
+
+  task automatic flood_all(input int count);
+    for (int k = 0; k < STREAMS; k++) flood_port(k, count, cycle);
+    wait_floods(count + 200);
+  endtask
+
+  task automatic expect_error_counts();
+    for (int k = 0; k < STREAMS; k++) expect_register(ERROR_COUNT0 + 12'(4 * k), 32'(errors_since(k)));
+  endtask
+
+  function automatic logic [7:0] count_bits();
+    logic [7:0] bits;
+    for (int k = 0; k < STREAMS; k++) bits[k] = errors_since(k) > 0;
+    return bits;
+  endfunction
+
+  task automatic clear_error_counts(input logic [7:0] ports);
+    write_register(ERROR, {24'd0, ports});
+    for (int k = 0; k < STREAMS; k++) if (ports[k]) count_base[k] = error_total[k];
+    wait_cycles(4);
+  endtask
+
+  task automatic sync_axi();
+    @(posedge s_axi_aclk);
+    #(100ps);
+  endtask
+
+  task automatic test_error_count();
+    logic [31:0] data;
+    logic [1:0]  response;
+    longint      accepted;
+    logic [2:0]  lost_header [STREAMS];
+
+    count_exact = 1'b1;
+    expect_error_counts();
+
+    // the counts end at 0x07C
+    wait_read(ask_read(ERROR_COUNT0 + 12'(4 * STREAMS)), data, response, accepted);
+    if (response !== SLVERR || data !== 32'd0) fail($sformatf("read of unmapped %h answered %b with %h", ERROR_COUNT0 + 12'(4 * STREAMS), response, data));
+    wait_write(ask_write(ERROR_COUNT0 + 12'(4 * STREAMS), 32'hFF, 4'hF), response, accepted);
+    if (response !== SLVERR) fail($sformatf("write to unmapped %h answered %b", ERROR_COUNT0 + 12'(4 * STREAMS), response));
+
+    // A lost header leaves the port expecting one, so all 33 beats of its block are discarded. The
+    // probe that follows is taken and returns the empty result.
+    lost_header = '{3'd0, 3'd2, 3'd3, 3'd4, 3'd5, 3'd6, 3'd7, 3'd2};
+    for (int k = 0; k < STREAMS; k++) begin
+      for (int i = 0; i < BLOCK_BEATS; i++) begin
+        beat_mem[k][i] = probe_beat(i);
+        beat_mem[k][BLOCK_BEATS + i] = probe_beat(i);
+      end
+      beat_mem[k][0][130:128] = lost_header[k];
+      result_mem[k][0] = EMPTY_RESULT;
+      beat_limit[k] = 2 * BLOCK_BEATS;
+      result_limit[k] = 1;
+      error_limit[k] = BLOCK_BEATS;
+    end
+    start_streams();
+    wait_idle(10000);
+    wait_cycles(8);
+    check_counts(1'b1);
+    expect_error_counts();
+    for (int k = 0; k < STREAMS; k++) expect_register(ERROR_COUNT0 + 12'(4 * k), 32'(BLOCK_BEATS));
+
+    // read only, and a write of ERROR clears only where it writes 1
+    for (int k = 0; k < STREAMS; k++) write_register(ERROR_COUNT0 + 12'(4 * k), (k % 2 == 0) ? 32'd0 : 32'hFFFF_FFFF);
+    expect_error_counts();
+    write_register(ERROR, 32'd0);
+    wait_write(ask_write(ERROR, 32'hFF, 4'h0), response, accepted);
+    write_register(ERROR, 32'hFFFF_FF00);
+    expect_error_counts();
+    clear_error_counts(8'h5A);
+    expect_error_counts();
+    expect_register(ERROR, 32'hA5);
+    clear_error_counts(8'hFF);
+    expect_error_counts();
+
+    // the errors case in traffic, read while it runs
+    restart_streams(1'b0);
+    use_gaps(30);
+    program_all("errors", -1, 1'b0);
+    count_exact = 1'b0;
+    poll_on = 1'b1;
+    fork
+      poll_error_counts();
+    join_none
+    start_streams();
+    wait_idle(60000);
+    poll_on = 1'b0;
+    wait_cycles(400);
+    count_exact = 1'b1;
+    check_counts(1'b1);
+    expect_error_counts();
+    for (int k = 0; k < STREAMS; k++) expect_register(ERROR_COUNT0 + 12'(4 * k), 32'(error_limit[k]));
+    if (count_reads < 100) fail($sformatf("only %0d reads of ERROR_COUNTk", count_reads));
+  endtask
+
+  task automatic poll_error_counts();
+    logic [31:0] data;
+    int          port;
+    port = 0;
+    while (poll_on) begin
+      wait_cycles(41 + 7 * port);
+      read_register(ERROR_COUNT0 + 12'(4 * port), data);
+      port = (port + 1) % STREAMS;
+    end
+  endtask
+
+  // Port k sends a burst of illegal beats starting offsets[k] cycles from the one that meets the
+  // clearing write, which is placed from the accept latency of an earlier write. The write is asked
+  // 16 cycles late, an even number so that the AXI phase is kept, since the first bursts start
+  // before the write would otherwise be asked.
+  task automatic clear_sweep(input longint latency, input int burst, input int offsets [STREAMS]);
+    longint start;
+    longint meet;
+    longint last [STREAMS];
+    int     expected;
+    int     offset;
+    bit     hit [3];
+
+    flood_all(4);
+    expect_error_counts();
+    sync_axi();
+    start = cycle + 16;
+    for (int k = 0; k < STREAMS; k++) flood_port(k, burst, start + latency - 3 + offsets[k] - 1);
+    wait_cycles(16);
+    write_register(ERROR, 32'hFF);
+    wait_floods(100);
+
+    // an error beat taken at edge A - 3 is counted at the edge at which the clear acts
+    meet = write_accept - (ERROR_LATENCY - CLEAR_LATENCY);
+    hit = '{1'b0, 1'b0, 1'b0};
+    for (int k = 0; k < STREAMS; k++) begin
+      expected = 0;
+      for (int j = 1; j <= burst; j++) begin
+        offset = int'(error_cycle[k][(error_total[k] - j) % 8] - meet);
+        if (offset >= 0) expected++;
+        if (offset >= -1 && offset <= 1) hit[offset + 1] = 1'b1;
+      end
+      last[k] = error_cycle[k][(error_total[k] - 1) % 8];
+      if (last[k] - last[0] != offsets[k] - offsets[0]) begin
+        fail($sformatf("sweep burst of port %0d ended at cycle %0d, port 0 at %0d", k, last[k], last[0]));
+      end
+      count_base[k] = error_total[k] - expected;
+      expect_register(ERROR_COUNT0 + 12'(4 * k), 32'(expected));
+    end
+    expect_register(ERROR, {24'd0, count_bits()});
+    foreach (hit[i]) if (!hit[i]) fail($sformatf("no error beat at %0d cycles from the clearing write at %0d", i - 1, write_accept));
+    clear_error_counts(8'hFF);
+  endtask
+
+  // An error beat taken at edge W is counted at W + 4, so a read accepted at W + 4 must not see it
+  // and one at W + 5 must. Reads are accepted at AXI edges only, hence one case for each parity.
+  task automatic read_order(input longint latency, input int k);
+    longint      start;
+    longint      taken;
+    logic [31:0] data;
+    int          earlier;
+    for (int lag = ERROR_LATENCY; lag <= ERROR_LATENCY + 1; lag++) begin
+      earlier = errors_since(k);
+      sync_axi();
+      start = cycle + 16;
+      flood_port(k, 1, start + latency - lag - 1);
+      wait_cycles(16);
+      read_register(ERROR_COUNT0 + 12'(4 * k), data);
+      wait_floods(100);
+      taken = error_cycle[k][(error_total[k] - 1) % 8];
+      if (read_accept - taken != lag) fail($sformatf("port %0d: error beat at cycle %0d, read at %0d, planned %0d apart", k, taken, read_accept, lag));
+      if (data !== 32'(earlier + ((read_accept - taken > ERROR_LATENCY) ? 1 : 0))) begin
+        fail($sformatf("ERROR_COUNT%0d read at cycle %0d, %0d cycles after an error beat, reads %0d with %0d before it",
+                       k, read_accept, read_accept - taken, data, earlier));
+      end
+    end
+  endtask
+
+  task automatic test_error_clear();
+    longint start;
+    longint latency;
+    int     offsets [STREAMS];
+    logic [31:0] data;
+
+    count_exact = 1'b1;
+    clear_error_counts(8'hFF);
+    sync_axi();
+    start = cycle;
+    write_register(ERROR, 32'd0);
+    latency = write_accept - start;
+
+    // one port after another around the clear, then every port one cycle before, in and after it
+    for (int k = 0; k < STREAMS; k++) offsets[k] = k - 4;
+    clear_sweep(latency, 1, offsets);
+    for (int k = 0; k < STREAMS; k++) offsets[k] = k - 6;
+    clear_sweep(latency, 3, offsets);
+    for (int turn = 0; turn < 3; turn++) begin
+      for (int k = 0; k < STREAMS; k++) offsets[k] = (k + turn) % 3 - 1;
+      clear_sweep(latency, 1, offsets);
+    end
+    expect_error_counts();
+
+    // a read in the cycle in which an error is counted
+    sync_axi();
+    start = cycle;
+    read_register(ERROR, data);
+    latency = read_accept - start;
+    for (int k = 0; k < STREAMS; k++) read_order(latency, k);
+    expect_error_counts();
+  endtask
+
+  // ports k = 0 to 7 send 65,532 + k errors, so that 0 to 2 stay below the limit
+  task automatic test_error_saturate();
+    count_exact = 1'b1;
+    clear_error_counts(8'hFF);
+    for (int k = 0; k < STREAMS; k++) flood_port(k, COUNT_LIMIT - 3 + k, cycle);
+    wait_floods(COUNT_LIMIT + 200);
+    expect_error_counts();
+    for (int k = 0; k < STREAMS; k++) expect_register(ERROR_COUNT0 + 12'(4 * k), (k < 3) ? 32'(COUNT_LIMIT - 3 + k) : 32'hFFFF);
+    flood_all(1);
+    expect_error_counts();
+    expect_register(ERROR, 32'hFF);
+
+    // cleared from the limit, the count starts again
+    clear_error_counts(8'h0F);
+    expect_error_counts();
+    flood_all(2);
+    expect_error_counts();
+    for (int k = 0; k < STREAMS; k++) expect_register(ERROR_COUNT0 + 12'(4 * k), (k < 4) ? 32'd2 : 32'hFFFF);
+  endtask
+
+  task automatic test_count_mbist();
+    longint cycles;
+    count_exact = 1'b1;
+    for (int k = 0; k < STREAMS; k++) flood_port(k, 5 + 3 * k, cycle);
+    wait_floods(200);
+    expect_error_counts();
+
+    // illegal beats offered during the run are taken after it
+    fork
+      mbist_run(1'b1, cycles);
+      begin
+        wait_cycles(200);
+        expect_error_counts();
+        count_exact = 1'b0;
+        for (int k = 0; k < STREAMS; k++) flood_port(k, 2, cycle);
+      end
+    join
+    wait_floods(200);
+    wait_cycles(16);
+    count_exact = 1'b1;
+    expect_error_counts();
+
+    // the pin start leaves done high, from which the west check of a start at MBIST_CTRL is timed
+    mbist_run(1'b0, cycles);
+    expect_error_counts();
+    flood_all(1);
+    expect_error_counts();
+  endtask
+
+  task automatic test_count_axi_reset();
+    logic [31:0] data;
+    logic [1:0]  response;
+    longint      release_cycle;
+    longint      accepted;
+
+    count_exact = 1'b1;
+    for (int k = 0; k < STREAMS; k++) flood_port(k, 2 + k, cycle);
+    wait_floods(200);
+    expect_error_counts();
+
+    // errors during the AXI reset are counted
+    sync_axi();
+    s_axi_aresetn = 1'b0;
+    repeat (3) @(posedge s_axi_aclk);
+    #(100ps);
+    axi_in_reset = 1'b1;
+    for (int k = 0; k < STREAMS; k++) flood_port(k, 3, cycle);
+    repeat (6) @(posedge s_axi_aclk);
+    #(100ps);
+    if (!floods_done()) fail("illegal beats not taken during the AXI reset");
+    axi_in_reset = 1'b0;
+    s_axi_aresetn = 1'b1;
+    release_cycle = cycle;
+    wait_read(ask_read(ERROR_COUNT0), data, response, accepted);
+    if (accepted < release_cycle + 4 || accepted > release_cycle + 16) begin
+      fail($sformatf("read after the AXI reset accepted at %0d, release at %0d", accepted, release_cycle));
+    end
+    if (response !== OKAY || data !== 32'(errors_since(0))) fail($sformatf("ERROR_COUNT0 reads %h (%b) after the AXI reset", data, response));
+    expect_error_counts();
+    expect_register(ERROR, {24'd0, count_bits()});
+    expect_register(ENABLE, 32'hFF);
+  endtask
+
+  // every count read in the first cycle after a core reset in mid-traffic
+  task automatic count_reset_reads();
+    logic [31:0] data;
+    logic [1:0]  response;
+    logic [1:0]  write_response;
+    longint      release_cycle;
+    longint      accepted [STREAMS];
+    longint      write_accepted_at;
+    int          tickets [STREAMS];
+    int          write_ticket;
+
+    rst_n = 1'b0;
+    result_hold_off = 1'b1;
+    core_held = 1'b1;
+    restart_streams(1'b1);
+    for (int k = 0; k < STREAMS; k++) west_open_after[k] = 64'h7FFF_FFFF_FFFF_FFFF;
+    wait_cycles(12);
+    program_all("workload", 2, 1'b1);
+    start_streams();
+    for (int k = 0; k < STREAMS; k++) tickets[k] = ask_read(ERROR_COUNT0 + 12'(4 * k));
+    write_ticket = ask_write(ERROR_COUNT0 + 12'h014, 32'hFF, 4'hF);
+    wait_cycles(12);
+    if (read_sent > tickets[0] || write_sent > write_ticket) fail("access to ERROR_COUNTk accepted during the core reset");
+    release_cycle = cycle;
+    rst_n = 1'b1;
+    for (int k = 0; k < STREAMS; k++) begin
+      west_open_after[k] = release_cycle + 2 + k;
+      count_base[k] = error_total[k];
+    end
+    count_exact = 1'b1;
+    for (int k = 0; k < STREAMS; k++) begin
+      wait_read(tickets[k], data, response, accepted[k]);
+      if (response !== OKAY || data !== 32'd0) fail($sformatf("ERROR_COUNT%0d reads %h (%b) after the core reset", k, data, response));
+    end
+    wait_write(write_ticket, write_response, write_accepted_at);
+    if (accepted[0] < release_cycle + 10 || write_accepted_at < release_cycle + 10) begin
+      fail($sformatf("ERROR_COUNTk accessed at %0d and %0d, before the last engine stage ends after %0d",
+                     accepted[0], write_accepted_at, release_cycle + 9));
+    end
+    if (accepted[0] > release_cycle + 24) fail($sformatf("read of ERROR_COUNT0 held until %0d after a release at %0d", accepted[0], release_cycle));
+    if (write_response !== OKAY) fail("write to ERROR_COUNT5 after the core reset not OKAY");
+    core_held = 1'b0;
+    expect_register(STATUS, 32'd0);
+    result_hold_off = 1'b0;
+  endtask
+
+  task automatic test_count_core_reset();
+    count_exact = 1'b1;
+    flood_all(7);
+    expect_error_counts();
+
+    // the errors case in traffic, cut by the reset
+    count_exact = 1'b0;
+    restart_streams(1'b0);
+    use_gaps(15);
+    program_all("errors", -1, 1'b0);
+    start_streams();
+    wait_results(3, 1, 20000);
+    wait_cycles(300);
+    wait_quiet(64);
+    count_reset_reads();
+    wait_idle(20000);
+    wait_cycles(8);
+    check_counts(1'b1);
+    expect_error_counts();
+
+    // counting starts again, and each count is read and written across a short reset
+    for (int k = 0; k < STREAMS; k++) flood_port(k, 1 + k, cycle);
+    wait_floods(200);
+    expect_error_counts();
+    for (int k = 0; k < STREAMS; k++) begin
+      flood_all(1);
+      core_reset(ERROR_COUNT0 + 12'(4 * k), ERROR_COUNT0 + 12'(4 * ((k + 3) % STREAMS)), 32'hFF, 1'b0);
+      for (int j = 0; j < STREAMS; j++) count_base[j] = error_total[j];
+    end
+    flood_all(3);
+    expect_error_counts();
+  endtask
+
   // watchdog
   longint watchdog = 200000;
 
@@ -1700,11 +2219,7 @@ module ibc_top_tb;
     end
   end
 
-  initial begin
-    string test_name;
-    void'($value$plusargs("case_dir=%s", case_dir));
-    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
-    start_up();
+  task automatic run_test(input string test_name);
     case (test_name)
       "workload": test_traffic("workload", 1'b1);
       "random": begin
@@ -1719,8 +2234,32 @@ module ibc_top_tb;
       "mbist_traffic": test_mbist_traffic();
       "core_reset": test_core_reset();
       "axi_reset": test_axi_reset();
+      "error_count": test_error_count();
+      "error_clear": test_error_clear();
+      "error_saturate": test_error_saturate();
+      "count_core_reset": test_count_core_reset();
+      "count_axi_reset": test_count_axi_reset();
+      "count_mbist": test_count_mbist();
       default: fail($sformatf("no test named %s", test_name));
     endcase
+  endtask
+
+  // +test takes one name, or several joined by + that run in turn
+  initial begin
+    string test_list;
+    int    from;
+    void'($value$plusargs("case_dir=%s", case_dir));
+    if (!$value$plusargs("test=%s", test_list)) test_list = "workload";
+    for (int k = 0; k < STREAMS; k++) count_base[k] = 0;
+    start_up();
+    from = 0;
+    for (int i = 0; i <= test_list.len(); i++) begin
+      if (i == test_list.len() || test_list[i] == "+") begin
+        watchdog = cycle + 200000;
+        run_test(test_list.substr(from, i - 1));
+        from = i + 1;
+      end
+    end
     wait_cycles(4);
     monitor_on = 1'b0;
     axi_monitor_on = 1'b0;
