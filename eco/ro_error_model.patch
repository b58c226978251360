--- a/model/ric_model.py
+++ b/model/ric_model.py
@@ -544,6 +544,21 @@
     return count, bool(flag) and packets >> shift != count >> shift
 
 
+RELEASES = ("1.0", "1.1", "1.2", "1.3", "1.4")
+IDENTIFICATION = {"1.0": 0x52494301, "1.1": 0x52494302, "1.2": 0x52494302, "1.3": 0x52494302, "1.4": 0x52494303}
+REGISTER_ACCESS = {0x000: "RO", 0x004: "RW", 0x008: "RW", 0x00C: "WO", 0x010: "RO", 0x014: "RO", 0x018: "RO",
+                   0x020: "RW1C", 0x024: "RW", 0x028: "RW"}
+
+
+# pslverr of an access and whether a write changes a register. pstrb picks the bytes written and has
+# no say in pslverr, so a write with pstrb at 0 errs where any other write errs.
+def apb_response(address, write, strobe, release):
+    offset = address & 0xFFC
+    access = None if offset == 0x028 and release == "1.0" else REGISTER_ACCESS.get(offset)
+    error = access is None or (bool(write) and access == "RO" and release == "1.4")
+    return error, bool(write) and not error and access != "RO" and strobe != 0
+
+
 # hex files
 
 def read_hex(path):
--- a/model/test_ric_model.py
+++ b/model/test_ric_model.py
@@ -488,6 +488,47 @@
             self.assertEqual(rm.status_transfer(False, packets, 0, shift), (0, False))
 
 
+class RegisterResponseTest(unittest.TestCase):
+    READ_ONLY = (0x000, 0x010, 0x014, 0x018)
+    WRITABLE = (0x004, 0x008, 0x00C, 0x020, 0x024, 0x028)
+    UNLISTED = (0x01C, 0x02C, 0x030, 0x03C, 0x040, 0x044, 0x054, 0x100, 0x800, 0xFFC)
+
+    def test_identification(self):
+        self.assertEqual([rm.IDENTIFICATION[release] for release in rm.RELEASES],
+                         [0x52494301, 0x52494302, 0x52494302, 0x52494302, 0x52494303])
+
+    def test_read_only_writes(self):
+        for release in rm.RELEASES:
+            for address in self.READ_ONLY:
+                for strobe in (0xF, 0x1, 0x0):
+                    self.assertEqual(rm.apb_response(address, True, strobe, release), (release == "1.4", False),
+                                     (address, strobe, release))
+                self.assertEqual(rm.apb_response(address, False, 0, release), (False, False))
+
+    def test_writable_registers(self):
+        for release in rm.RELEASES:
+            for address in self.WRITABLE:
+                if address == 0x028 and release == "1.0":
+                    continue
+                self.assertEqual(rm.apb_response(address, True, 0xF, release), (False, True), (address, release))
+                self.assertEqual(rm.apb_response(address, True, 0x0, release), (False, False), (address, release))
+                self.assertEqual(rm.apb_response(address, False, 0, release), (False, False), (address, release))
+
+    def test_unlisted_addresses(self):
+        for release in rm.RELEASES:
+            for address in self.UNLISTED + ((0x028,) if release == "1.0" else ()):
+                for write, strobe in ((True, 0xF), (True, 0x0), (False, 0)):
+                    self.assertEqual(rm.apb_response(address, write, strobe, release), (True, False),
+                                     (address, write, strobe, release))
+
+    def test_low_address_bits(self):
+        # paddr bits 1:0 are ignored, bits 11:6 are not
+        for low in range(4):
+            self.assertEqual(rm.apb_response(0x014 | low, True, 0xF, "1.4"), (True, False))
+            self.assertEqual(rm.apb_response(0x024 | low, True, 0xF, "1.4"), (False, True))
+            self.assertEqual(rm.apb_response(0x040 | low, False, 0, "1.4"), (True, False))
+
+
 class CommandLineTest(unittest.TestCase):
     def test_encode_decode_files(self):
         images = edge_image(random.Random(40), 3)
