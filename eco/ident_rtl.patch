--- a/rtl/packet_parser.v
+++ b/rtl/packet_parser.v
@@ -79,7 +79,7 @@
             4'd1, 4'd3, 4'd5: length_allowed = (length == 16'd1);
             4'd2:             length_allowed = (length[15:4] == 12'd0) & ~length[0] &
                                                (length[3:0] != 4'd0) & (length[3:0] <= 4'd8);
-            4'd4, 4'd6, 4'd7: length_allowed = (length == 16'd0);
+            4'd4, 4'd6, 4'd7, 4'd8: length_allowed = (length == 16'd0);
             default: begin
                 length_allowed = 1'b1;
                 opcode_known   = 1'b0;
--- a/rtl/request_executor.v
+++ b/rtl/request_executor.v
@@ -67,6 +67,7 @@
     localparam [3:0] OP_COEF    = 4'd5;
     localparam [3:0] OP_OFFSET  = 4'd6;
     localparam [3:0] OP_STATUS  = 4'd7;
+    localparam [3:0] OP_IDENT   = 4'd8;
 
     localparam [2:0] STATUS_OK         = 3'd0;
     localparam [2:0] STATUS_BAD_OPCODE = 3'd3;
@@ -90,11 +91,14 @@
     // opcode 15, status ABORTED, length 0, even parity
     localparam [63:0] ABORT_WORD = 64'hF000_0000_0000_0701;
 
+    // block code 0xCB04, major revision 1, minor revision 3
+    localparam [63:0] IDENT_WORD = 64'h0000_0000_0301_CB04;
+
     reg  [3:0]  state;
     reg  [2:0]  status;
     reg  [11:0] response_length;
     reg  [11:0] remaining;          // twiddle words or coefficient pairs still to go
-    reg  [1:0]  word_select;        // status response word
+    reg  [1:0]  word_select;        // status, offset or identification word
     reg         is_update;
 
     // REQUEST DATA
@@ -200,11 +204,12 @@
         push_last = (response_length == 12'd0);
         case (state)
             STATE_WORDS: begin
-                push_last = (word_select == 2'd2);
+                push_last = word_select[1];
                 case (word_select)
                     2'd0:    push_data = {30'd0, engine_idle, capture_idle, channel_symbols, channel_drops};
                     2'd1:    push_data = {44'd0, probe_status[19:0]};
-                    default: push_data = {23'd0, offset_status[40:0]};
+                    2'd2:    push_data = {23'd0, offset_status[40:0]};
+                    default: push_data = IDENT_WORD;
                 endcase
             end
             STATE_COEF_WAIT: begin
@@ -313,6 +318,11 @@
                                 response_length <= 12'd3;
                                 word_select     <= 2'd0;
                             end
+                            OP_IDENT: begin
+                                status          <= STATUS_OK;
+                                response_length <= 12'd1;
+                                word_select     <= 2'd3;
+                            end
                             default: begin
                                 status <= STATUS_BAD_OPCODE;
                             end
