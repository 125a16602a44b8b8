diff -ruN a/tb/nts_model.sv b/tb/nts_model.sv
--- a/tb/nts_model.sv
+++ b/tb/nts_model.sv
@@ -27,7 +27,7 @@
   localparam logic [11:0] ADDR_TABLE_DATA1 = 12'h024;
   localparam logic [11:0] ADDR_TABLE_CMD = 12'h028;
 
-  localparam logic [7:0] REVISION = 8'h11;
+  localparam logic [7:0] REVISION = 8'h12;
   localparam logic [31:0] ID_VALUE = {19'd0, 5'(TSI_DEPTH), REVISION};
 
   typedef logic [33:0] word_t;
