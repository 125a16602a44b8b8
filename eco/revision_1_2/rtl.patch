diff -ruN a/rtl/nts_register_file.sv b/rtl/nts_register_file.sv
--- a/rtl/nts_register_file.sv
+++ b/rtl/nts_register_file.sv
@@ -80,7 +80,7 @@
   // Each revision bit comes from a tie cell of its own, so that a metal-only change
   // can set it either way.
   nts_revision #(
-    .REVISION (8'h11)
+    .REVISION (8'h12)
   ) u_revision (
     .revision (revision)
   );
