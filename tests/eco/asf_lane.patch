--- a/rtl/lane/asf_lane_slot.v
+++ b/rtl/lane/asf_lane_slot.v
@@ -99,11 +99,18 @@
             slot_well <= read_well;
     end
 
+    // A stalled cycle counts only while a beat waits. The offer is taken
+    // from a register to keep the input port's path short.
+    reg beat_waiting;
+
+    always @(posedge clk)
+        beat_waiting <= beat_valid;
+
     always @(posedge clk) begin
         if (!rst_n)
             stat_stall <= 1'b0;
         else
-            stat_stall <= stall;
+            stat_stall <= stall & beat_waiting;
     end
 
 endmodule
