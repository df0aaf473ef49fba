--- a/model/channelbill_model.py
+++ b/model/channelbill_model.py
@@ -495,11 +495,15 @@
 # PACKETS
 
 OPCODE = {"config": 1, "twiddle": 2, "arm": 3, "update": 4,
-          "coefficients": 5, "offset": 6, "status": 7, "abort": 15}
+          "coefficients": 5, "offset": 6, "status": 7, "ident": 8, "abort": 15}
 STATUS = {"OK": 0, "BAD_HEADER": 1, "BAD_LENGTH": 2, "BAD_OPCODE": 3,
           "BAD_VALUE": 4, "BUSY": 5, "NO_DATA": 6, "ABORTED": 7}
 CONFIG_ADDRESS = {"enable": 0, "cp": 1, "rolloff": 2}
 
+# Identification word of release 1.3 (interface, Identification): block code 0xCB04 in
+# bits 15:0, major revision 1 in 23:16, minor revision 3 in 31:24, bits 63:32 reserved 0.
+IDENT_WORD = 0x0000_0000_0301_CB04
+
 
 def parity(word):
     return bin(word).count("1") & 1
@@ -551,3 +555,12 @@
 
 def coefficient_read_request(first, count, tag=0):
     return request(5, 0, 0, tag, [first | (count << 16)])
+
+
+def ident_request(channel=0, address=0, tag=0):
+    """Opcode 8 takes no data; channel and address are ignored and echoed."""
+    return request(OPCODE["ident"], channel, address, tag)
+
+
+def ident_response(request_words):
+    return response(request_words, "OK", [IDENT_WORD])
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -480,6 +480,47 @@
     assert not check_header(word ^ (1 << 40))
 
 
+# IDENTIFICATION (ECO 1, opcode 8)
+
+def check_ident(request_words, response_words):
+    """A bare opcode 8 header in; out, a header that echoes its opcode, channel,
+    address and tag with OK and length 1, and one word whose fields are those of
+    the interface's table: block code 0xCB04, major 1, minor 3, zero above."""
+    asked = model.split_header(request_words[0])
+    answer = model.split_header(response_words[0])
+    if len(request_words) != 1 or len(response_words) != 2:
+        return False
+    word = response_words[1]
+    return (check_header(request_words[0]) and check_header(response_words[0])
+            and asked["opcode"] == 8 and asked["length"] == 0 and asked["status"] == 0
+            and all(answer[k] == asked[k] for k in ("opcode", "channel", "address", "tag"))
+            and answer["length"] == 1 and answer["status"] == model.STATUS["OK"]
+            and word & 0xFFFF == 0xCB04 and (word >> 16) & 0xFF == 1
+            and (word >> 24) & 0xFF == 3 and word >> 32 == 0)
+
+
+def test_ident_request_and_response():
+    assert model.OPCODE["ident"] == 8
+    assert model.IDENT_WORD == 0x0000_0000_0301_CB04
+    for channel, address, tag in ((0, 0, 0), (3, 0xFFFF, 255), (2, 0x1234, 0x5A), (1, 7, 1)):
+        asked = model.ident_request(channel, address, tag)
+        assert check_ident(asked, model.ident_response(asked)), (channel, address, tag)
+
+
+def test_ident_check_fails_on_a_wrong_word_or_echo():
+    asked = model.ident_request(2, 0x1234, 0x5A)
+    good = model.ident_response(asked)
+    assert check_ident(asked, good)
+    for flip in (0, 15, 16, 24, 31, 32, 63):
+        assert not check_ident(asked, [good[0], good[1] ^ (1 << flip)]), flip
+    assert not check_ident(asked, model.response(asked, "OK", [0x0000_0000_0201_CB04]))
+    assert not check_ident(asked, model.response(model.ident_request(2, 0, 0x5A), "OK",
+                                                 [model.IDENT_WORD]))
+    assert not check_ident(asked, model.response(asked, "BAD_OPCODE"))
+    assert not check_ident(asked, good + [model.IDENT_WORD])
+    assert not check_ident(model.request(8, 2, 0x1234, 0x5A, [0]), good)
+
+
 # COMMITTED CASES
 
 CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
