--- a/rtl/request_executor.v
+++ b/rtl/request_executor.v
@@ -91,9 +91,9 @@
     // opcode 15, status ABORTED, length 0, even parity
     localparam [63:0] ABORT_WORD = 64'hF000_0000_0000_0701;
 
-    // block code 0xCB04, major revision 1, minor revision 4
+    // block code 0xCB04, major revision 1, minor revision 5
     localparam [15:0] BLOCK_CODE = 16'hCB04;
-    localparam [15:0] REVISION   = 16'h0401;
+    localparam [15:0] REVISION   = 16'h0501;
 
     reg  [3:0]  state;
     reg  [2:0]  status;
