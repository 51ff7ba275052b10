--- a/rtl/top/asf_top_csr.v
+++ b/rtl/top/asf_top_csr.v
@@ -32,7 +32,7 @@
     output reg  [5:0]   request_index
 );
 
-    localparam [7:0] VERSION = 8'd1;
+    localparam [7:0] VERSION = 8'd2;
 
     // register indices, haddr[6:2]
     localparam [4:0] REG_ID         = 5'd0;
