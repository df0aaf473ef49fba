--- a/rtl/request_executor.v
+++ b/rtl/request_executor.v
@@ -91,8 +91,9 @@
     // opcode 15, status ABORTED, length 0, even parity
     localparam [63:0] ABORT_WORD = 64'hF000_0000_0000_0701;
 
-    // block code 0xCB04, major revision 1, minor revision 3
-    localparam [63:0] IDENT_WORD = 64'h0000_0000_0301_CB04;
+    // block code 0xCB04, major revision 1, minor revision 4
+    localparam [15:0] BLOCK_CODE = 16'hCB04;
+    localparam [15:0] REVISION   = 16'h0401;
 
     reg  [3:0]  state;
     reg  [2:0]  status;
@@ -101,6 +102,19 @@
     reg  [1:0]  word_select;        // status, offset or identification word
     reg         is_update;
 
+    // REVISION CELLS
+    // The revision comes from tie cells, so that a metal-only change can move a bit.
+    wire [15:0] revision;
+
+    genvar revision_bit;
+    generate
+        for (revision_bit = 0; revision_bit < 16; revision_bit = revision_bit + 1) begin : g_revision
+            revision_cell #(.VALUE(REVISION[revision_bit])) u_revision (
+                .value (revision[revision_bit])
+            );
+        end
+    endgenerate
+
     // REQUEST DATA
     // Data words 0 to 7 land here for every opcode, and word 0 doubles as the
     // value of a configuration write, arm or coefficient read. Table words
@@ -209,7 +223,7 @@
                     2'd0:    push_data = {30'd0, engine_idle, capture_idle, channel_symbols, channel_drops};
                     2'd1:    push_data = {44'd0, probe_status[19:0]};
                     2'd2:    push_data = {23'd0, offset_status[40:0]};
-                    default: push_data = IDENT_WORD;
+                    default: push_data = {32'd0, revision, BLOCK_CODE};
                 endcase
             end
             STATE_COEF_WAIT: begin
--- /dev/null
+++ b/rtl/revision_cell.v
@@ -0,0 +1,24 @@
+// One revision bit, taken from a tie-high or a tie-low cell as its parameter says.
+module revision_cell #(
+    parameter VALUE = 1'b0
+) (
+    output wire value
+);
+
+    wire high;
+    wire low;
+
+    // Both ties are kept, so that a metal change finds the other value beside the load.
+    (* keep *)
+    TIEHIx1_ASAP7_75t_R u_high (
+        .H (high)
+    );
+
+    (* keep *)
+    TIELOx1_ASAP7_75t_R u_low (
+        .L (low)
+    );
+
+    assign value = VALUE ? high : low;
+
+endmodule
