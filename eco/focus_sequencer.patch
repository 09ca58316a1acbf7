# ============================================================================
# focus_sequencer.patch : ping start outranks a zone crossing
# ============================================================================

--- a/rtl/focus_sequencer.sv
+++ b/rtl/focus_sequencer.sv
@@ -225,13 +225,15 @@
   end
 
   // Curvature choice
+  // A ping start outranks a zone crossing, so a collision reloads the first
+  // zone's curvature together with the zone index.
   logic [23:0] curv_work;
 
   always_comb begin
-    if (crossing_seen) begin
-      curv_work = curv_above_work;
-    end else if (ping_seen) begin
+    if (ping_seen) begin
       curv_work = curv_first_work;
+    end else if (crossing_seen) begin
+      curv_work = curv_above_work;
     end else begin
       curv_work = curv_current_work;
     end
