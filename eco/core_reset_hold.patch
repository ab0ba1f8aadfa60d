diff --git a/design.json b/design.json
index dd481a6..1e5d752 100644
--- a/design.json
+++ b/design.json
@@ -51,7 +51,7 @@
       "+test=mbist",
       "+test=mbist_fault +axi_phase=1",
       "+test=mbist_traffic +seed=6",
-      "+test=core_reset +axi_phase=1 +seed=7",
+      "+test=core_reset+core_holdoff +axi_phase=1 +seed=7",
       "+test=axi_reset +seed=8",
       "+test=error_count+error_clear+error_saturate+count_core_reset+count_axi_reset+count_mbist +axi_phase=1 +seed=11"
     ]
diff --git a/rtl/top/ibc_top_reset.sv b/rtl/top/ibc_top_reset.sv
index 10cfc5d..f8e72a2 100644
--- a/rtl/top/ibc_top_reset.sv
+++ b/rtl/top/ibc_top_reset.sv
@@ -35,23 +35,28 @@ module ibc_top_reset (
     end
   end
 
-  // column_rst_n is low while any engine stage is low. It follows the
-  // synchronizer here in the south instead of gathering the eight stages,
-  // and rises on the same edge as the last stage.
+  // engine stages out of reset
   always_ff @(posedge clk) begin
     if (!core_sync_n) begin
       settle <= '0;
-      column_rst_n <= 1'b0;
       north[0] <= 1'b0;
     end else begin
       if (settle != 3'(ENGINES - 1)) begin
         settle <= settle + 3'd1;
       end
-      column_rst_n <= settle == 3'(ENGINES - 1);
       north[0] <= settle >= 3'(ENGINES - 3);
     end
   end
 
+  // column_rst_n resets the registers behind core-domain addresses. It falls
+  // one edge after the stage of u_eng3, so that they enter reset at the first
+  // edge at which the AXI slave holds their addresses off. It rises with
+  // north_rst_n, from the same stage, so that a second reset that starts
+  // during the release keeps both low or lets both rise.
+  always_ff @(posedge clk) begin
+    column_rst_n <= engine_rst_n[3] && (column_rst_n || north[1]);
+  end
+
   // the copy for the AXI block crosses the column in two stages. It rises two
   // cycles early at the source, so it still ends with the last engine stage.
   always_ff @(posedge clk) begin
diff --git a/rtl/top/ibc_top_status.sv b/rtl/top/ibc_top_status.sv
index e366132..69b47ee 100644
--- a/rtl/top/ibc_top_status.sv
+++ b/rtl/top/ibc_top_status.sv
@@ -13,18 +13,26 @@ module ibc_top_status (
 
   for (genvar k = 0; k < ENGINES; k++) begin : g_engine
 
+    logic pipe_rst_n;
     logic local_rst_n;
     logic error_seen;
     logic result_seen;
     logic clear_level;
     logic clear_now;
 
+    // The AXI slave holds off the addresses of these registers from the
+    // second edge after the stage of u_eng3 falls. The pipes of u_eng0 and u_eng1, whose
+    // own stages fall earlier, wait for it too, so that their registers are
+    // not in reset while a read can still be accepted, and the events that
+    // their engines sent before the reset still reach them.
+    assign pipe_rst_n = (k < 2) ? (engine_rst_n[k] || engine_rst_n[3]) : engine_rst_n[k];
+
     ibc_top_event_pipe #(
       .WIDTH  (2),
       .STAGES (2)
     ) u_pipe (
       .clk        (clk),
-      .rst_n      (engine_rst_n[k]),
+      .rst_n      (pipe_rst_n),
       .events     ({engine_error[k], result_valid[k]}),
       .rst_n_out  (local_rst_n),
       .events_out ({error_seen, result_seen})
diff --git a/tb/ibc_top_tb.sv b/tb/ibc_top_tb.sv
index c32a809..a8693c4 100644
--- a/tb/ibc_top_tb.sv
+++ b/tb/ibc_top_tb.sv
@@ -1753,6 +1753,143 @@ module ibc_top_tb;
     expect_register(MBIST_STATUS, 32'd0);
   endtask
 
+  // Core reset against one core-domain transfer. As in core_reset, rst_n is driven while cycle holds
+  // edge F and first sampled low there, and released while it holds R. An ask made while cycle holds
+  // an AXI edge E raises the valids after E, so an idle slave takes them at E + 4.
+  localparam int     HOLD_FROM = 7;
+  localparam int     HOLD_TO = 11;
+  localparam int     HOLD_CYCLES = 30;
+  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFF0;
+
+  function automatic string edge_name(longint edge_cycle, longint fall, longint rise);
+    if (edge_cycle >= rise) return $sformatf("R+%0d", edge_cycle - rise);
+    if (edge_cycle >= fall) return $sformatf("F+%0d", edge_cycle - fall);
+    return $sformatf("F-%0d", fall - edge_cycle);
+  endfunction
+
+  // string literals of unequal length in ?: come out padded
+  function automatic string offset_name(int offset, bit fall_on_edge);
+    string side;
+    string place;
+    if (offset < 0) side = "-";
+    else side = "+";
+    if (fall_on_edge) place = "on";
+    else place = "off";
+    return $sformatf("F%s%0d, F %s an axi_clk edge", side, (offset < 0) ? -offset : offset, place);
+  endfunction
+
+  task automatic holdoff_case(input bit write, input logic [11:0] address, input logic [31:0] held, input int offset,
+                              input bit fall_on_edge, output bit late, output longint accepted);
+    longint      fall;
+    longint      rise;
+    int          ticket;
+    logic [31:0] data;
+    logic [1:0]  response;
+    string       name;
+    string       seen;
+
+    if (write) name = $sformatf("write to %h with valids after %s", address, offset_name(offset, fall_on_edge));
+    else name = $sformatf("read of %h with valids after %s", address, offset_name(offset, fall_on_edge));
+    while (write_answered < write_asked || read_answered < read_asked) tick();
+    sync_axi();
+    fall = cycle + 7 + (fall_on_edge ? 0 : 1);
+    rise = fall + HOLD_CYCLES;
+
+    // reset and ask on their edges
+    ticket = -1;
+    while (cycle < rise) begin
+      if (cycle == fall) begin
+        rst_n = 1'b0;
+        result_hold_off = 1'b1;
+        core_held = 1'b1;
+        for (int k = 0; k < STREAMS; k++) west_open_after[k] = NEVER;
+      end
+      if (cycle == fall + offset) ticket = write ? ask_write(address, 32'd1, 4'hF) : ask_read(address);
+      tick();
+    end
+    rst_n = 1'b1;
+    for (int k = 0; k < STREAMS; k++) west_open_after[k] = rise + 2 + k;
+
+    data = '0;
+    if (write) wait_write(ticket, response, accepted);
+    else wait_read(ticket, data, response, accepted);
+    late = accepted > rise + HOLD_TO;
+    if ((write ? write_answered : read_answered) <= ticket) begin
+      fail($sformatf("core hold-off: %s never answered", name));
+      late = 1'b0;
+    end else begin
+      seen = $sformatf("accepted at %s (cycle %0d), response %b", edge_name(accepted, fall, rise), accepted, response);
+      if (!write) seen = $sformatf("%s, reads %h", seen, data);
+      if (accepted >= fall + HOLD_FROM && !late) fail($sformatf("core hold-off: %s: %s, inside F+%0d to R+%0d", name, seen, HOLD_FROM, HOLD_TO));
+      if (accepted > rise + 24) fail($sformatf("core hold-off: %s: %s, held too long", name, seen));
+      if (response !== OKAY) fail($sformatf("core hold-off: %s: %s, expected OKAY", name, seen));
+      if (!write && data !== (late ? 32'd0 : held)) begin
+        fail($sformatf("core hold-off: %s: %s, expected %h", name, seen, late ? 32'd0 : held));
+      end
+    end
+
+    while (cycle <= rise + HOLD_TO + 1) tick();
+    core_held = 1'b0;
+    expect_register(STATUS, 32'd0);
+    result_hold_off = 1'b0;
+    if (write_answered != write_asked || read_answered != read_asked || s_axi_bvalid || s_axi_rvalid) begin
+      fail($sformatf("core hold-off: %s answered twice", name));
+    end
+  endtask
+
+  task automatic test_core_holdoff();
+    logic [31:0] data;
+    longint      accepted;
+    longint      cycles;
+    bit          late;
+
+    // every reset may move the pins, so the run check waits for the last run
+    mbist_started = NEVER;
+    mbist_expected = 1'b1;
+
+    // ERROR with bits set by streams 0 to 2
+    for (int half = 0; half < 2; half++) begin
+      for (int offset = -4 + half; offset <= 8; offset += 2) begin
+        for (int k = 0; k < 3; k++) flood_port(k, 1, cycle);
+        wait_floods(200);
+        expect_register(ERROR, 32'h07);
+        holdoff_case(1'b0, ERROR, 32'h07, offset, half == 0, late, accepted);
+      end
+    end
+
+    // MBIST_STATUS during a run
+    for (int half = 0; half < 2; half++) begin
+      for (int offset = -4 + half; offset <= 8; offset += 2) begin
+        write_register(MBIST_CTRL, 32'd1);
+        wait_cycles(8);
+        expect_register(MBIST_STATUS, 32'd1);
+        holdoff_case(1'b0, MBIST_STATUS, 32'd1, offset, half == 0, late, accepted);
+      end
+    end
+
+    // MBIST_CTRL start, ended by the next reset
+    for (int half = 0; half < 2; half++) begin
+      for (int offset = -4 + half; offset <= 8; offset += 2) begin
+        holdoff_case(1'b1, MBIST_CTRL, 32'd0, offset, half == 0, late, accepted);
+        read_register(MBIST_STATUS, data);
+        if (data !== (late ? 32'd1 : 32'd0) || mbist_done !== 1'b0) begin
+          fail($sformatf("core hold-off: write to 010 with valids after %s, accepted at cycle %0d: MBIST_STATUS reads %h at %0d, mbist_done %b",
+                         offset_name(offset, half == 0), accepted, data, read_accept, mbist_done));
+        end
+      end
+    end
+
+    // the last start runs to its end
+    if (late) begin
+      mbist_started = accepted;
+      wait_mbist(accepted, 1'b0, cycles);
+      check_mbist(1'b0, 32'd0, 32'd0, 80'd0);
+    end else begin
+      wait_cycles(8);
+      mbist_expected = 1'b0;
+    end
+  endtask
+
   task automatic test_axi_reset();
     logic [31:0] data;
     logic [1:0]  response;
@@ -2233,6 +2370,7 @@ module ibc_top_tb;
       "mbist_fault": test_mbist_fault();
       "mbist_traffic": test_mbist_traffic();
       "core_reset": test_core_reset();
+      "core_holdoff": test_core_holdoff();
       "axi_reset": test_axi_reset();
       "error_count": test_error_count();
       "error_clear": test_error_clear();
