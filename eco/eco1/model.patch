diff -ruN a/model/chip.py b/model/chip.py
--- a/model/chip.py
+++ b/model/chip.py
@@ -18,6 +18,7 @@
     "RESET_ACKS": 0x007,
     "IN_BYTES": 0x008,
     "OUT_BYTES": 0x009,
+    "EXPANDED_FRAMES": 0x00A,
 }
 COUNTERS = [name for name in REGISTERS if name not in ("STATUS", "WINDOW")]
 
@@ -189,6 +190,9 @@
         self.count("IN_BYTES", len(payload))
         self.count("OUT_BYTES", len(stream))
         frame = frf9.build(address, reset_ack, sequence, stream)
+        # The copy of a frame is the input frame itself.
+        if len(frame) > len(data):
+            self.count("EXPANDED_FRAMES")
         return OutputFrame(self.sent, dlci, address, False, reset_ack, sequence, payload, history, stream, frame)
 
 
diff -ruN a/model/tests/test_chip.py b/model/tests/test_chip.py
--- a/model/tests/test_chip.py
+++ b/model/tests/test_chip.py
@@ -91,6 +91,34 @@
         self.assertEqual(counters["OVERSIZE_DROPS"], 1)
         self.assertEqual(counters["RX_FRAMES"], 2)
 
+    def test_expanded_frames(self):
+        # 32 distinct bytes and a run of zeros code as 33 literals, one match and the end marker.
+        level = bytes(range(1, 33)) + bytes(13)
+        longer = bytes(range(1, 33)) + bytes(12)
+        self.chip.enable(12)
+        out = self.chip.frame(frame(12, level))
+        self.assertEqual(len(out.stream), len(level) - 4)
+        self.assertEqual(len(out.frame), len(level) + 2)
+        self.assertEqual(self.chip.counters["EXPANDED_FRAMES"], 0)
+
+        self.chip.enable(12)
+        out = self.chip.frame(frame(12, longer))
+        self.assertEqual(len(out.frame), len(longer) + 3)
+        self.assertEqual(self.chip.counters["EXPANDED_FRAMES"], 1)
+
+        out = self.chip.frame(frame(13, bytes(range(200))))
+        self.assertTrue(out.passthrough)
+        self.assertEqual(self.chip.counters["EXPANDED_FRAMES"], 1)
+
+        self.chip.enable(13)
+        self.chip.frame(frame(13, bytes(range(200))))
+        self.assertEqual(self.chip.read_register(0x00A), 2)
+        self.assertEqual(self.chip.read_register(0x00B), 0)
+        self.chip.reset_core()
+        self.assertEqual(self.chip.read_register(0x00A), 2)
+        self.chip.reset_chip()
+        self.assertEqual(self.chip.read_register(0x00A), 0)
+
     def test_counters_wrap(self):
         self.chip.count("IN_BYTES", 0xFFFF)
         self.chip.count("IN_BYTES", 2)
diff -ruN a/model/tests/test_cli.py b/model/tests/test_cli.py
--- a/model/tests/test_cli.py
+++ b/model/tests/test_cli.py
@@ -53,6 +53,7 @@
         self.assertIn("100 1 10 1 200 200 0", lines)
         self.assertIn("RUNT_DROPS 2", lines)
         self.assertIn("RESET_ACKS 2", lines)
+        self.assertIn("EXPANDED_FRAMES 1", lines)
 
     def test_check_capture(self):
         status, lines = self.run_model("--hex")
