--- a/rtl/lane/asf_lane_slot.v
+++ b/rtl/lane/asf_lane_slot.v
@@ -99,11 +99,13 @@
             slot_well <= read_well;
     end
 
+    // A disabled lane's stall, such as a seed write during the table load,
+    // costs no lookup and is not counted.
     always @(posedge clk) begin
         if (!rst_n)
             stat_stall <= 1'b0;
         else
-            stat_stall <= stall;
+            stat_stall <= stall & cfg_enable;
     end
 
 endmodule
