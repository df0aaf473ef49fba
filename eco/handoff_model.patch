--- a/model/channelbill_model.py
+++ b/model/channelbill_model.py
@@ -500,9 +500,9 @@
           "BAD_VALUE": 4, "BUSY": 5, "NO_DATA": 6, "ABORTED": 7}
 CONFIG_ADDRESS = {"enable": 0, "cp": 1, "rolloff": 2}
 
-# Identification word of release 1.5 (interface, Identification): block code 0xCB04 in
-# bits 15:0, major revision 1 in 23:16, minor revision 5 in 31:24, bits 63:32 reserved 0.
-IDENT_WORD = 0x0000_0000_0501_CB04
+# Identification word of release 1.6 (interface, Identification): block code 0xCB04 in
+# bits 15:0, major revision 1 in 23:16, minor revision 6 in 31:24, bits 63:32 reserved 0.
+IDENT_WORD = 0x0000_0000_0601_CB04
 
 
 def parity(word):
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -485,7 +485,7 @@
 def check_ident(request_words, response_words):
     """A bare opcode 8 header in; out, a header that echoes its opcode, channel,
     address and tag with OK and length 1, and one word whose fields are those of
-    the interface's table: block code 0xCB04, major 1, minor 5, zero above."""
+    the interface's table: block code 0xCB04, major 1, minor 6, zero above."""
     asked = model.split_header(request_words[0])
     answer = model.split_header(response_words[0])
     if len(request_words) != 1 or len(response_words) != 2:
@@ -496,12 +496,12 @@
             and all(answer[k] == asked[k] for k in ("opcode", "channel", "address", "tag"))
             and answer["length"] == 1 and answer["status"] == model.STATUS["OK"]
             and word & 0xFFFF == 0xCB04 and (word >> 16) & 0xFF == 1
-            and (word >> 24) & 0xFF == 5 and word >> 32 == 0)
+            and (word >> 24) & 0xFF == 6 and word >> 32 == 0)
 
 
 def test_ident_request_and_response():
     assert model.OPCODE["ident"] == 8
-    assert model.IDENT_WORD == 0x0000_0000_0501_CB04
+    assert model.IDENT_WORD == 0x0000_0000_0601_CB04
     for channel, address, tag in ((0, 0, 0), (3, 0xFFFF, 255), (2, 0x1234, 0x5A), (1, 7, 1)):
         asked = model.ident_request(channel, address, tag)
         assert check_ident(asked, model.ident_response(asked)), (channel, address, tag)
@@ -513,7 +513,7 @@
     assert check_ident(asked, good)
     for flip in (0, 15, 16, 24, 31, 32, 63):
         assert not check_ident(asked, [good[0], good[1] ^ (1 << flip)]), flip
-    assert not check_ident(asked, model.response(asked, "OK", [0x0000_0000_0401_CB04]))
+    assert not check_ident(asked, model.response(asked, "OK", [0x0000_0000_0501_CB04]))
     assert not check_ident(asked, model.response(model.ident_request(2, 0, 0x5A), "OK",
                                                  [model.IDENT_WORD]))
     assert not check_ident(asked, model.response(asked, "BAD_OPCODE"))
