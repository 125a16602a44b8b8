diff -ruN a/rtl/nts.sv b/rtl/nts.sv
--- a/rtl/nts.sv
+++ b/rtl/nts.sv
@@ -262,7 +262,9 @@
     .early_sync  (early_sync)
   );
 
-  nts_apb u_apb (
+  nts_apb #(
+    .TSI_DEPTH (TSI_DEPTH)
+  ) u_apb (
     .pclk            (pclk),
     .preset          (preset),
     .clk             (clk),
diff -ruN a/rtl/nts_apb.sv b/rtl/nts_apb.sv
--- a/rtl/nts_apb.sv
+++ b/rtl/nts_apb.sv
@@ -1,4 +1,6 @@
-module nts_apb (
+module nts_apb #(
+  parameter int TSI_DEPTH = 18
+) (
   input  logic        pclk,
   input  logic        preset,
   input  logic        clk,
@@ -149,7 +151,9 @@
     end
   end
 
-  nts_register_file u_register_file (
+  nts_register_file #(
+    .TSI_DEPTH (TSI_DEPTH)
+  ) u_register_file (
     .clk             (clk),
     .rst             (rst),
     .test_enable     (test_enable),
diff -ruN a/rtl/nts_register_file.sv b/rtl/nts_register_file.sv
--- a/rtl/nts_register_file.sv
+++ b/rtl/nts_register_file.sv
@@ -1,4 +1,6 @@
-module nts_register_file (
+module nts_register_file #(
+  parameter int TSI_DEPTH = 18
+) (
   input  logic        clk,
   input  logic        rst,
   input  logic        test_enable,
@@ -30,6 +32,7 @@
   localparam logic [9:0] CREDIT_ERR = 10'h003;
   localparam logic [9:0] DROP_ERR = 10'h004;
   localparam logic [9:0] STEP_COUNT = 10'h005;
+  localparam logic [9:0] ID = 10'h006;
   localparam logic [9:0] TABLE_DATA0 = 10'h008;
   localparam logic [9:0] TABLE_DATA1 = 10'h009;
   localparam logic [9:0] TABLE_CMD = 10'h00A;
@@ -65,6 +68,7 @@
   logic        response_clk;
   logic        table_data_clk;
   logic        table_data_load;
+  logic [7:0]  revision;
 
   nts_sync u_request_sync (
     .clk      (clk),
@@ -73,6 +77,14 @@
     .sync_out (request_sync)
   );
 
+  // Each revision bit comes from a tie cell of its own, so that a metal-only change
+  // can set it either way.
+  nts_revision #(
+    .REVISION (8'h11)
+  ) u_revision (
+    .revision (revision)
+  );
+
   // decode
   always_comb begin
     read_value = '0;
@@ -92,6 +104,10 @@
         read_value = step_count;
         read_only = 1'b1;
       end
+      ID: begin
+        read_value = {19'd0, 5'(TSI_DEPTH), revision};
+        read_only = 1'b1;
+      end
       TABLE_DATA0: read_value = table_data[31:0];
       TABLE_DATA1: read_value = table_data[63:32];
       TABLE_CMD: stopped_only = request_write;
@@ -143,21 +159,18 @@
   end
 
   // response
+  // The response has no reset. A reset that reaches this side after the acknowledge
+  // must not change a result that the pclk side is about to load.
   nts_clock_gate u_response_gate (
     .clk         (clk),
-    .enable      (rst || accept),
+    .enable      (accept),
     .test_enable (test_enable),
     .gated_clk   (response_clk)
   );
 
   always_ff @(posedge response_clk) begin
-    if (rst) begin
-      response_data <= '0;
-      response_error <= 1'b0;
-    end else begin
-      response_data <= error || request_write ? 32'd0 : read_value;
-      response_error <= error;
-    end
+    response_data <= error || request_write ? 32'd0 : read_value;
+    response_error <= error;
   end
 
   // control and step length
diff -ruN a/rtl/nts_revision.sv b/rtl/nts_revision.sv
--- a/rtl/nts_revision.sv
+++ b/rtl/nts_revision.sv
@@ -0,0 +1,19 @@
+module nts_revision #(
+  parameter logic [7:0] REVISION = 8'h00
+) (
+  output logic [7:0] revision
+);
+
+  for (genvar index = 0; index < 8; index++) begin : g_bit
+    if (REVISION[index]) begin : g_high
+      TIEHIx1_ASAP7_75t_L u_tie (
+        .H (revision[index])
+      );
+    end else begin : g_low
+      TIELOx1_ASAP7_75t_L u_tie (
+        .L (revision[index])
+      );
+    end
+  end
+
+endmodule
