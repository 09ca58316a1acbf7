# ============================================================================
# register_port.patch : port idle once reg_ack is low
# ============================================================================

--- a/rtl/register_port.sv
+++ b/rtl/register_port.sv
@@ -25,6 +25,8 @@
 );
 
   logic req_level;
+  logic req_level_last;
+  logic req_recent;
   logic ack_sync;
   logic port_idle;
 
@@ -52,12 +54,9 @@
   // Request capture
   // ==========================================================================
 
-  // After a short core reset the core can repeat an access whose request is
-  // still up, and its late acknowledge ends within four core cycles of the
-  // request falling. The master raises its next request one edge after it
-  // samples reg_ack low at the earliest, so that acknowledge has left the
-  // synchronizer before the next capture.
-  assign port_idle = !req_level && !reg_ack && !ack_sync;
+  // Once reg_ack is low no acknowledge of an earlier access can reach the
+  // synchronizer, so the port is idle and ack_sync need not be low.
+  assign port_idle = !req_level && !reg_ack;
 
   // Held fields, no reset
   always_ff @(posedge clk_reg) begin
@@ -78,16 +77,34 @@
     end
   end
 
+  // Request level one edge later
+  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
+    if (!rst_reg_n) begin
+      req_level_last <= 1'b0;
+    end else begin
+      req_level_last <= req_level;
+    end
+  end
+
   // ==========================================================================
   // Acknowledge and read data
   // ==========================================================================
 
+  // A core reset can drop the acknowledge before the request falls and then
+  // repeat the access, whose acknowledge ends at most two crossing wires and
+  // four core periods (75 ns) after the request level falls. reg_ack
+  // therefore follows ack_sync over the request level stretched by one edge,
+  // so that it falls no earlier than the second edge after the request level
+  // and the synchronizer samples only the repeat's end from then on. The
+  // level can only fall with reg_ack high, so the stretch never raises it.
+  assign req_recent = req_level || req_level_last;
+
   always_ff @(posedge clk_reg or negedge rst_reg_n) begin
     if (!rst_reg_n) begin
       reg_ack <= 1'b0;
-    end else if (req_level && ack_sync) begin
+    end else if (req_recent && ack_sync) begin
       reg_ack <= 1'b1;
-    end else if (!req_level && !ack_sync) begin
+    end else if (!req_recent && !ack_sync) begin
       reg_ack <= 1'b0;
     end
   end
