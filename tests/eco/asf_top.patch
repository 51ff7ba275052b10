--- a/rtl/top/asf_top_core_config.v
+++ b/rtl/top/asf_top_core_config.v
@@ -100,8 +100,15 @@
     assign flush_request    = write_command & request_data[0];
     assign snapshot_request = write_command & request_data[1];
 
+    // FLUSH_DONE sets one cycle after the merge stage's pulse, from a
+    // register beside the flags.
+    reg flush_done_late;
+
+    always @(posedge clk)
+        flush_done_late <= event_flush_done;
+
     // sticky interrupt flags, a new event wins over a clear
-    assign irq_set   = {|event_tail_drop, event_flush_done, event_split, event_framing};
+    assign irq_set   = {|event_tail_drop, flush_done_late, event_split, event_framing};
     assign irq_clear = {4{write_irq_clear}} & request_data[3:0];
 
     always @(posedge clk) begin
