--- a/model/ric_model.py
+++ b/model/ric_model.py
@@ -535,6 +535,15 @@
     return words, packets
 
 
+# registers
+
+# PACKETS after a status transfer and whether the transfer sets INT_STATUS.PACKET. Only the bits at or
+# above SHIFT are compared, so one set covers every multiple of 2^SHIFT in a step, the wrap to 0 included.
+def status_transfer(flag, packets, count, shift):
+    count &= 0xFFFFFFFF
+    return count, bool(flag) and packets >> shift != count >> shift
+
+
 # hex files
 
 def read_hex(path):
--- a/model/test_ric_model.py
+++ b/model/test_ric_model.py
@@ -439,6 +439,55 @@
         self.assertNotEqual(words, expected)
 
 
+class PacketRateTest(unittest.TestCase):
+    # PACKETS before, the count a transfer brings, and whether it sets PACKET at SHIFT 0, 1 and 15
+    STEPS = ((0, 1, True, False, False), (1, 2, True, True, False), (2, 3, True, False, False),
+             (1, 3, True, True, False), (3, 5, True, True, False), (4, 5, True, False, False),
+             (32766, 32767, True, False, False), (32767, 32768, True, True, True),
+             (32760, 32770, True, True, True),
+             (65535, 65536, True, True, True), (0xFFFF7FFF, 0xFFFF8000, True, True, True),
+             (0xFFFF8000, 0xFFFF8001, True, False, False), (0xFFFFFFFE, 0xFFFFFFFF, True, False, False),
+             (0xFFFFFFFF, 0, True, True, True), (0xFFFFFFFE, 1, True, True, True), (0xFFFFF000, 0x10, True, True, True))
+
+    def test_steps(self):
+        for packets, count, *sets in self.STEPS:
+            for shift, expected in zip((0, 1, 15), sets):
+                self.assertEqual(rm.status_transfer(True, packets, count, shift), (count, expected),
+                                 (packets, count, shift))
+                self.assertEqual(rm.status_transfer(False, packets, count, shift), (count, False))
+
+    def test_a_multiple_in_the_step(self):
+        # a multiple of 2^SHIFT among the counts after PACKETS up to the new one, 0 following 0xFFFFFFFF
+        generator = random.Random(11)
+        starts = [0, 1, 0x7FFF, 0xFFFFFFFF - 40] + [generator.randrange(1 << 32) for _ in range(40)]
+        for packets in starts:
+            for step in (1, 2, 3, 7, 64, 40000):
+                count = (packets + step) & 0xFFFFFFFF
+                for shift in range(16):
+                    crossed = any((packets + n) % (1 << 32) % (1 << shift) == 0 for n in range(1, step + 1))
+                    self.assertEqual(rm.status_transfer(True, packets, count, shift)[1], crossed,
+                                     (packets, step, shift))
+
+    def test_intervals_after_a_write(self):
+        # one packet a transfer after SHIFT is written, the first set 1 to 2^SHIFT packets later
+        for start in (0, 5, 32765, 0xFFFFFFF0):
+            for shift in (0, 1, 2, 5, 15):
+                packets, sets = start, []
+                for n in range(1, 3 * (1 << shift) + 2):
+                    packets, packet_set = rm.status_transfer(True, packets, start + n, shift)
+                    if packet_set:
+                        sets.append(n)
+                self.assertTrue(1 <= sets[0] <= 1 << shift, (start, shift, sets))
+                self.assertEqual({b - a for a, b in zip(sets, sets[1:])}, {1 << shift}, (start, shift))
+
+    def test_count_cleared_by_rst_n(self):
+        # the fall to 0 of rst_n with a configuration transfer waiting
+        for packets, shift, expected in ((1, 0, True), (1, 1, False), (3, 1, True), (40000, 15, True),
+                                         (32767, 15, False)):
+            self.assertEqual(rm.status_transfer(True, packets, 0, shift), (0, expected))
+            self.assertEqual(rm.status_transfer(False, packets, 0, shift), (0, False))
+
+
 class CommandLineTest(unittest.TestCase):
     def test_encode_decode_files(self):
         images = edge_image(random.Random(40), 3)
