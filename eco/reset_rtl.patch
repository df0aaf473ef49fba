--- a/rtl/fft_engine.v
+++ b/rtl/fft_engine.v
@@ -834,9 +834,10 @@
     );
 
     // IDLE
+    // An engine held in reset is idle, as the capture side is.
     always @(posedge clk_dsp) begin
         if (dsp_reset)
-            engine_idle <= 1'b0;
+            engine_idle <= 1'b1;
         else
             engine_idle <= (queue_count == 4'd0) && !seq_busy && !read_active && !issue_active &&
                            (token_valid == {TOKEN_STAGES{1'b0}}) && !write_second &&
--- a/rtl/probe_estimator.v
+++ b/rtl/probe_estimator.v
@@ -115,9 +115,11 @@
     wire arm_take = arm_pending && !update_running;
     wire arm_clock;
 
+    // At the clk_est edge where est_reset first acts, the probe control takes the
+    // reset and not a pending arm, so the arm registers must not load there either.
     clock_gate u_arm_gate (
         .clk         (clk_est),
-        .enable      (arm_take | full_reset),
+        .enable      ((arm_take & ~est_reset) | full_reset),
         .test_enable (scan_en),
         .gated_clk   (arm_clock)
     );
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
@@ -284,14 +284,17 @@
                                     state      <= STATE_TW_ISSUE;
                                 end
                             end
+                            // est_reset ends a probe or update and clears the
+                            // coefficients, so an arm or coefficient read that
+                            // meets it is ABORTED rather than BUSY or NO_DATA.
                             OP_ARM: begin
                                 is_update <= 1'b0;
                                 if (~arm_value_ok)
                                     status <= STATUS_BAD_VALUE;
-                                else if (probe_armed | update_running)
-                                    status <= STATUS_BUSY;
                                 else if (est_reset)
                                     status <= STATUS_ABORTED;
+                                else if (probe_armed | update_running)
+                                    status <= STATUS_BUSY;
                                 else begin
                                     status <= STATUS_OK;
                                     state  <= STATE_EST_ISSUE;
@@ -309,12 +312,12 @@
                             OP_COEF: begin
                                 if (~coef_value_ok)
                                     status <= STATUS_BAD_VALUE;
+                                else if (est_reset)
+                                    status <= STATUS_ABORTED;
                                 else if (update_running)
                                     status <= STATUS_BUSY;
                                 else if (~coef_valid)
                                     status <= STATUS_NO_DATA;
-                                else if (est_reset)
-                                    status <= STATUS_ABORTED;
                                 else begin
                                     status          <= STATUS_OK;
                                     response_length <= coef_pairs;
@@ -443,11 +446,13 @@
     // TOGGLES
     // The twiddle toggle is kept through a reset of clk_ctl alone, because the
     // engine does not see that reset and keeps its acknowledge. A write caught
-    // by the reset then completes with the data still held here.
+    // by the reset then completes with the data still held here. The toggle
+    // must not move at the edge where that reset first acts, or the engine
+    // writes the next table word at the address that the reset clears.
     always @(posedge clk_ctl) begin
         if (dsp_reset)
             tw_wr_toggle <= 1'b0;
-        else if (tw_flip)
+        else if (tw_flip & ~ctl_reset)
             tw_wr_toggle <= ~tw_wr_toggle;
     end
 
