# ============================================================================
# revision_base.patch : revision field of the fixed base
# ============================================================================

--- a/rtl/sabha_bf.sv
+++ b/rtl/sabha_bf.sv
@@ -110,7 +110,8 @@
   );
 
   register_file #(
-    .LANES (LANES)
+    .LANES    (LANES),
+    .REVISION (8'h03)
   ) u_register_file (
     .clk               (clk_core),
     .rst_n             (core_rst_n),
