--- a/rtl/capture_channel.v
+++ b/rtl/capture_channel.v
@@ -580,7 +580,10 @@
 
     assign read_data = read_data_q;
 
-    assign busy = (phase != IDLE) | sample_valid | weigh_valid | partial_valid | scaled_valid
+    // A start on its way in counts as well, at the input and in the beat register, so
+    // that capture idle falls at the edge where the channel takes a symbol's first beat.
+    assign busy = (beat_valid & beat_start & cfg_enable) | accept | (phase != IDLE)
+                | sample_valid | weigh_valid | partial_valid | scaled_valid
                 | access_write | done_pending;
 
 endmodule
--- a/rtl/frontend.v
+++ b/rtl/frontend.v
@@ -464,11 +464,14 @@
     end
 
     // STATUS
+    // A channel's busy ends where its announcement is taken into cap_done, and the
+    // engine counts the symbol one edge later, so the capture side stays busy while
+    // cap_done holds an announcement that the engine has not yet counted.
     always @(posedge clk_dsp) begin
         if (dsp_reset)
             capture_idle <= 1'b1;
         else
-            capture_idle <= ~|busy;
+            capture_idle <= ~|busy & ~cap_done;
     end
 
 endmodule
--- a/rtl/request_executor.v
+++ b/rtl/request_executor.v
@@ -91,9 +91,9 @@
     // opcode 15, status ABORTED, length 0, even parity
     localparam [63:0] ABORT_WORD = 64'hF000_0000_0000_0701;
 
-    // block code 0xCB04, major revision 1, minor revision 5
+    // block code 0xCB04, major revision 1, minor revision 6
     localparam [15:0] BLOCK_CODE = 16'hCB04;
-    localparam [15:0] REVISION   = 16'h0501;
+    localparam [15:0] REVISION   = 16'h0601;
 
     reg  [3:0]  state;
     reg  [2:0]  status;
