--- a/model/ric_model.py
+++ b/model/ric_model.py
@@ -544,10 +544,20 @@
     return count, bool(flag) and packets >> shift != count >> shift
 
 
-RELEASES = ("1.0", "1.1", "1.2", "1.3", "1.4")
-IDENTIFICATION = {"1.0": 0x52494301, "1.1": 0x52494302, "1.2": 0x52494302, "1.3": 0x52494302, "1.4": 0x52494303}
+RELEASES = ("1.0", "1.1", "1.2", "1.3", "1.4", "1.5")
+IDENTIFICATION = {"1.0": 0x52494301, "1.1": 0x52494302, "1.2": 0x52494302, "1.3": 0x52494302, "1.4": 0x52494303,
+                  "1.5": 0x52494304}
 REGISTER_ACCESS = {0x000: "RO", 0x004: "RW", 0x008: "RW", 0x00C: "WO", 0x010: "RO", 0x014: "RO", 0x018: "RO",
                    0x020: "RW1C", 0x024: "RW", 0x028: "RW"}
+INT_STATUS = 0x020
+INT_ENABLE = 0x024
+PACKET = 0x1
+FRAMING = 0x2
+ERROR = 0x4
+
+
+def from_release(release, first):
+    return RELEASES.index(release) >= RELEASES.index(first)
 
 
 # pslverr of an access and whether a write changes a register. pstrb picks the bytes written and has
@@ -555,10 +565,64 @@
 def apb_response(address, write, strobe, release):
     offset = address & 0xFFC
     access = None if offset == 0x028 and release == "1.0" else REGISTER_ACCESS.get(offset)
-    error = access is None or (bool(write) and access == "RO" and release == "1.4")
+    error = access is None or (bool(write) and access == "RO" and from_release(release, "1.4"))
     return error, bool(write) and not error and access != "RO" and strobe != 0
 
 
+# INT_STATUS, INT_ENABLE and irq, one pclk edge at a time, with pready high. pslverr is registered at
+# the end of a setup phase and holds to the end of the next one, and ERROR is set at every edge at
+# which it is high, so the idle cycles after a failing transfer set ERROR again.
+class Interrupts:
+    def __init__(self, release="1.5"):
+        self.release = release
+        self.causes = PACKET | FRAMING | (ERROR if from_release(release, "1.5") else 0)
+        self.reset()
+
+    # presetn, which also loses the response of a transfer that it cuts
+    def reset(self):
+        self.status = 0
+        self.enable = 0
+        self.irq = False
+        self.pslverr = False
+        self.captured = None
+
+    def edge(self, sets=0, clear=0, enable=None):
+        irq = bool(self.status & self.enable)
+        if self.pslverr:
+            sets |= ERROR
+        self.status = ((self.status & ~clear) | sets) & self.causes
+        if enable is not None:
+            self.enable = enable & self.causes
+        self.irq = irq
+
+    def idle(self, cycles=1, sets=0):
+        for _ in range(cycles):
+            self.edge(sets)
+
+    # A read of an address not listed returns 0. prdata is None for a write and for a register outside
+    # these fields.
+    def setup(self, address, write=False, data=0, strobe=0xF):
+        error, writes = apb_response(address, write, strobe, self.release)
+        offset = address & 0xFFC
+        value = None if write else 0 if error else {0x000: IDENTIFICATION[self.release], INT_STATUS: self.status,
+                                                    INT_ENABLE: self.enable}.get(offset)
+        self.edge()
+        self.pslverr = error
+        self.captured = (offset, bool(writes and strobe & 1), data, value)
+
+    # pslverr and prdata of the transfer
+    def access(self):
+        offset, low_byte, data, value = self.captured
+        self.captured = None
+        self.edge(clear=data if low_byte and offset == INT_STATUS else 0,
+                  enable=data if low_byte and offset == INT_ENABLE else None)
+        return self.pslverr, value
+
+    def transfer(self, address, write=False, data=0, strobe=0xF):
+        self.setup(address, write, data, strobe)
+        return self.access()
+
+
 # hex files
 
 def read_hex(path):
--- a/model/test_ric_model.py
+++ b/model/test_ric_model.py
@@ -495,13 +495,14 @@
 
     def test_identification(self):
         self.assertEqual([rm.IDENTIFICATION[release] for release in rm.RELEASES],
-                         [0x52494301, 0x52494302, 0x52494302, 0x52494302, 0x52494303])
+                         [0x52494301, 0x52494302, 0x52494302, 0x52494302, 0x52494303, 0x52494304])
 
     def test_read_only_writes(self):
         for release in rm.RELEASES:
             for address in self.READ_ONLY:
                 for strobe in (0xF, 0x1, 0x0):
-                    self.assertEqual(rm.apb_response(address, True, strobe, release), (release == "1.4", False),
+                    self.assertEqual(rm.apb_response(address, True, strobe, release),
+                                     (release in ("1.4", "1.5"), False),
                                      (address, strobe, release))
                 self.assertEqual(rm.apb_response(address, False, 0, release), (False, False))
 
@@ -529,6 +530,172 @@
             self.assertEqual(rm.apb_response(0x040 | low, False, 0, "1.4"), (True, False))
 
 
+class BusErrorTest(unittest.TestCase):
+    FAILING = ((0x000, True), (0x010, True), (0x014, True), (0x018, True), (0x01C, True), (0x01C, False),
+               (0x02C, False), (0x040, True), (0x060, False), (0xFFC, True))
+    GOOD = ((0x000, False), (0x004, True), (0x008, True), (0x00C, True), (0x010, False), (0x014, False),
+            (0x018, False), (0x020, False), (0x020, True), (0x024, False), (0x024, True), (0x028, True),
+            (0x028, False))
+
+    def error_set(self, release="1.5", enable=rm.ERROR):
+        interrupts = rm.Interrupts(release)
+        interrupts.transfer(rm.INT_ENABLE, True, enable)
+        interrupts.transfer(0x000, True, 0)
+        interrupts.idle(2)
+        return interrupts
+
+    def test_interface_table(self):
+        # cycles n to n+3 of the table in Bus errors, after each edge
+        interrupts = rm.Interrupts()
+        interrupts.transfer(rm.INT_ENABLE, True, rm.ERROR)
+        interrupts.idle()
+        trace = []
+        interrupts.setup(0x000, True, 0)
+        trace.append((interrupts.pslverr, interrupts.status, interrupts.irq))
+        interrupts.access()
+        trace.append((interrupts.pslverr, interrupts.status, interrupts.irq))
+        interrupts.idle()
+        trace.append((interrupts.pslverr, interrupts.status, interrupts.irq))
+        self.assertEqual(trace, [(True, 0, False), (True, rm.ERROR, False), (True, rm.ERROR, True)])
+
+    def test_failing_transfers(self):
+        for address, write in self.FAILING:
+            interrupts = rm.Interrupts()
+            self.assertEqual(interrupts.transfer(address, write, 0xFFFFFFFF)[0], True, hex(address))
+            self.assertEqual(interrupts.status, rm.ERROR, (hex(address), write))
+            self.assertEqual(interrupts.transfer(rm.INT_STATUS), (False, rm.ERROR))
+
+    def test_good_transfers(self):
+        for address, write in self.GOOD:
+            interrupts = rm.Interrupts()
+            for strobe in (0x0, 0xE):
+                self.assertEqual(interrupts.transfer(address, write, 0, strobe)[0], False, hex(address))
+            interrupts.idle(3)
+            self.assertEqual(interrupts.status, 0, (hex(address), write))
+
+    def test_read_in_the_next_transfer(self):
+        interrupts = rm.Interrupts()
+        self.assertEqual(interrupts.transfer(0x030), (True, 0))
+        self.assertEqual(interrupts.transfer(rm.INT_STATUS), (False, rm.ERROR))
+
+    def test_clear(self):
+        for data, strobe, left in ((rm.ERROR, 0x1, 0), (0xFFFFFFFF, 0xF, 0), (0xFFFFFFFF, 0xE, rm.ERROR),
+                                   (rm.ERROR, 0x0, rm.ERROR), (0x3, 0xF, rm.ERROR), (0xFFFFFFFB, 0x1, rm.ERROR)):
+            interrupts = self.error_set()
+            interrupts.transfer(rm.INT_STATUS, True, data, strobe)
+            interrupts.idle(2)
+            self.assertEqual(interrupts.transfer(rm.INT_STATUS)[1], left, (hex(data), strobe))
+            self.assertEqual(interrupts.irq, bool(left), (hex(data), strobe))
+
+    def test_clear_keeps_the_other_causes(self):
+        interrupts = self.error_set()
+        interrupts.idle(sets=rm.PACKET | rm.FRAMING)
+        interrupts.transfer(rm.INT_STATUS, True, rm.ERROR)
+        self.assertEqual(interrupts.status, rm.PACKET | rm.FRAMING)
+
+    def test_clear_right_after_a_failing_transfer(self):
+        interrupts = rm.Interrupts()
+        interrupts.transfer(0x014, True, 0)
+        interrupts.setup(rm.INT_STATUS, True, rm.ERROR)
+        self.assertEqual(interrupts.status, rm.ERROR)
+        self.assertEqual(interrupts.access(), (False, None))
+        self.assertEqual(interrupts.status, 0)
+        interrupts.idle(3)
+        self.assertEqual(interrupts.transfer(rm.INT_STATUS)[1], 0)
+
+    def test_failing_transfer_right_after_a_clear(self):
+        interrupts = self.error_set()
+        interrupts.transfer(rm.INT_STATUS, True, rm.ERROR)
+        self.assertEqual(interrupts.status, 0)
+        interrupts.setup(0x018, True, 0)
+        self.assertEqual(interrupts.status, 0)
+        interrupts.access()
+        self.assertEqual(interrupts.status, rm.ERROR)
+
+    def test_failing_clear(self):
+        interrupts = rm.Interrupts()
+        self.assertEqual(interrupts.transfer(rm.INT_STATUS | 0x040, True, rm.ERROR), (True, None))
+        self.assertEqual(interrupts.status, rm.ERROR)
+        interrupts = self.error_set()
+        interrupts.transfer(rm.INT_STATUS | 0x040, True, rm.ERROR)
+        interrupts.idle()
+        self.assertEqual(interrupts.status, rm.ERROR)
+
+    def test_failing_transfer_while_set(self):
+        interrupts = self.error_set()
+        interrupts.transfer(0x000, True, 0)
+        interrupts.transfer(rm.INT_STATUS, True, rm.ERROR)
+        self.assertEqual(interrupts.status, 0)
+
+    def test_enable(self):
+        interrupts = self.error_set(enable=0)
+        self.assertFalse(interrupts.irq)
+        self.assertEqual(interrupts.transfer(rm.INT_ENABLE, True, 0xFFFFFFFF, 0x1), (False, None))
+        self.assertFalse(interrupts.irq)
+        interrupts.idle()
+        self.assertTrue(interrupts.irq)
+        self.assertEqual(interrupts.transfer(rm.INT_ENABLE), (False, 0x7))
+        interrupts.transfer(rm.INT_ENABLE, True, 0x3)
+        self.assertTrue(interrupts.irq)
+        interrupts.idle()
+        self.assertFalse(interrupts.irq)
+        interrupts.transfer(rm.INT_ENABLE, True, 0xFFFFFFFF, 0xE)
+        interrupts.idle(2)
+        self.assertEqual((interrupts.enable, interrupts.irq), (0x3, False))
+
+    def test_irq_follows_the_clear(self):
+        interrupts = self.error_set()
+        interrupts.transfer(rm.INT_STATUS, True, rm.ERROR)
+        self.assertTrue(interrupts.irq)
+        interrupts.idle()
+        self.assertFalse(interrupts.irq)
+
+    def test_presetn(self):
+        interrupts = self.error_set()
+        self.assertTrue(interrupts.irq)
+        interrupts.reset()
+        self.assertEqual((interrupts.status, interrupts.enable, interrupts.irq, interrupts.pslverr),
+                         (0, 0, False, False))
+        interrupts.idle(3)
+        self.assertEqual(interrupts.status, 0)
+
+    def test_transfer_cut_by_presetn(self):
+        interrupts = rm.Interrupts()
+        interrupts.setup(0x000, True, 0)
+        interrupts.reset()
+        interrupts.idle(3)
+        self.assertEqual(interrupts.status, 0)
+        self.assertIsNone(interrupts.captured)
+
+    def test_first_access_after_presetn(self):
+        interrupts = self.error_set()
+        interrupts.reset()
+        self.assertEqual(interrupts.transfer(0x010, True, 0xFFFFFFFF), (True, None))
+        self.assertEqual(interrupts.status, rm.ERROR)
+
+    def test_identification(self):
+        interrupts = rm.Interrupts()
+        self.assertEqual(interrupts.transfer(0x000), (False, 0x52494304))
+        self.assertEqual(interrupts.transfer(0x003), (False, 0x52494304))
+        self.assertEqual(interrupts.transfer(0x040), (True, 0))
+
+    def test_responses_of_release_1_4(self):
+        for address in range(0, 0x1000, 4):
+            for write, strobe in ((True, 0xF), (True, 0x1), (True, 0x0), (False, 0)):
+                self.assertEqual(rm.apb_response(address, write, strobe, "1.5"),
+                                 rm.apb_response(address, write, strobe, "1.4"), (hex(address), write, strobe))
+
+    def test_release_1_4(self):
+        interrupts = rm.Interrupts("1.4")
+        interrupts.transfer(rm.INT_ENABLE, True, 0xFFFFFFFF)
+        self.assertEqual(interrupts.transfer(rm.INT_ENABLE), (False, 0x3))
+        for address, write in self.FAILING:
+            interrupts.transfer(address, write, 0)
+        interrupts.idle(3)
+        self.assertEqual((interrupts.status, interrupts.irq), (0, False))
+        self.assertEqual(interrupts.transfer(0x000), (False, 0x52494303))
+
+
 class CommandLineTest(unittest.TestCase):
     def test_encode_decode_files(self):
         images = edge_image(random.Random(40), 3)
