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
