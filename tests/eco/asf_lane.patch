--- a/rtl/lane/asf_lane_slot.v
+++ b/rtl/lane/asf_lane_slot.v
@@ -99,13 +99,20 @@
             slot_well <= read_well;
     end
 
+    // A stalled cycle counts only while a beat waits. The offer is taken
+    // from a register to keep the input port's path short.
+    reg beat_waiting;
+
+    always @(posedge clk)
+        beat_waiting <= beat_valid;
+
     // A disabled lane's stall, such as a seed write during the table load,
     // costs no lookup and is not counted.
     always @(posedge clk) begin
         if (!rst_n)
             stat_stall <= 1'b0;
         else
-            stat_stall <= stall & cfg_enable;
+            stat_stall <= stall & cfg_enable & beat_waiting;
     end
 
 endmodule
