deliberate test bug: the lane counts every stalled cycle again, as release
1.5 did, so a table load with ENABLE clear adds 256 to CNT_STALLS.

--- a/build/eco/src/rtl/lane/asf_lane_slot.v
+++ b/build/eco/src/rtl/lane/asf_lane_slot.v
@@ -105,7 +105,7 @@
         if (!rst_n)
             stat_stall <= 1'b0;
         else
-            stat_stall <= stall & cfg_enable;
+            stat_stall <= stall;
     end
 
 endmodule
