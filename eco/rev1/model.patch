diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -776,6 +776,7 @@
                 case.wait_records()
                 case.read(FRAMING_ERRORS)
                 case.read(DROPPED_BEATS)
+                case.read(STATUS)
                 case.core_reset()
                 case.read(STATUS)
                 case.read(FRAMING_ERRORS)
@@ -853,6 +854,10 @@
     case.zeros(0x3C)
     case.wait_records()
     case.read_across_core_reset(STATUS, 3)
+    case.zeros(0x4B)
+    case.wait_records()
+    case.read_across_core_reset(STATUS, -1)
+    case.read(STATUS)
     case.read_across_core_reset(THRESHOLD, 0)
 
     case.comment("new frame, medians start again from 0")
@@ -921,6 +926,16 @@
 
 def case_axi_reset(directory):
     case = CaseWriter("axi_reset")
+
+    # STATUS bit 3 stays set through the case, since no core reset follows
+    case.comment("beats before the first frame start, then an AXI reset and a read in the first cycle after it")
+    case.zeros(0x2D)
+    case.wait_records()
+    case.read(STATUS)
+    case.axi_reset()
+    case.read(STATUS)
+    case.read(DROPPED_BEATS)
+
     case.settings(block_lines=4, shift=1, threshold=600, size_k=0x0200, size_i0=500, limits=[8, 16, 24, 32, 40, 48, 56], kernel=centre_kernel(KERNEL_WIDTH, 2))
 
     case.comment("AXI reset in mid-frame, the frame keeps its settings")
@@ -999,6 +1014,7 @@
     case.axi_reset()
     assert case.read(median_address(4)) != 0, "axi_reset: MEDIAN_4 is 0"
     case.read(median_address(1))
+    case.read(STATUS)
 
     # The access after each reset goes out in the first cycle after it. A write channel held over the
     # reset would keep its ready low, and the next write would get a response for the wrong register.
@@ -1029,6 +1045,7 @@
     case.read(BLOCK_LINES)
     case.read(SIZE_I0)
     case.read_across_axi_reset(RECORDS, 1)
+    case.read(STATUS)
     case.read(RECORDS)
     return case.save(directory)
 
@@ -1045,6 +1062,7 @@
 
     case.comment("reset values")
     case.read(INFO)
+    case.read(STATUS)
     for address in settings_addresses + counter_addresses + median_addresses:
         case.read(address)
 
diff -ruN a/model/scatter_model.py b/model/scatter_model.py
--- a/model/scatter_model.py
+++ b/model/scatter_model.py
@@ -47,7 +47,7 @@
 COEF_ROW_STRIDE = 6
 
 # INFO bits 7:4, set by the revision ties and changed in metal alone
-METAL_REV = 0
+METAL_REV = 1
 
 # A read beside the beats has its address accepted within this many beats of going out
 MEDIAN_READ_REACH = 32
@@ -175,7 +175,7 @@
 # Each entry: (mask of the field, read-write). Coefficients are added per kernel width.
 FIELD_MASKS = {
     INFO: (0xFF, False),
-    STATUS: (0x7, False),
+    STATUS: (0xF, False),
     BLOCK_LINES: (0x1FF, True),
     FILTER_SHIFT: (0x1F, True),
     THRESHOLD: (0x7FFF, True),
@@ -932,7 +932,10 @@
 
     # REGISTERS
     def status(self):
-        return int(self.clear_done) | int(self.input.framing_errors != 0) << 1 | int(self.segmenter.dropped_runs != 0) << 2
+        # Bit 3 follows the counter as read, so it clears again when the counter wraps to 0
+        dropped = self.input.dropped_beats % COUNTER_MODULUS != 0
+        return (int(self.clear_done) | int(self.input.framing_errors != 0) << 1 | int(self.segmenter.dropped_runs != 0) << 2
+                | int(dropped) << 3)
 
     def read(self, address):
         address &= 0xFC
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -174,17 +174,75 @@
         self.assertEqual(block.read(model.coef_address(0, 5)), (0, model.SLVERR))
         self.assertEqual(block.write(model.RECORDS, 0, 0xF), model.SLVERR)
         self.assertEqual(block.read(0x1C), (0, model.SLVERR))
-        self.assertEqual(block.read(model.INFO | 3), (5, model.OKAY))
+        self.assertEqual(block.read(model.INFO | 3), (0x15, model.OKAY))
 
     def test_revision_field(self):
-        self.assertEqual(model.METAL_REV, 0)
+        self.assertEqual(model.METAL_REV, 1)
+        self.assertEqual(model.ScatterClassifier(4).read(model.INFO), (0x14, model.OKAY))
         for width in (4, 5, 6):
             block = model.ScatterClassifier(width)
-            self.assertEqual(block.read(model.INFO), (width, model.OKAY))
+            self.assertEqual(block.read(model.INFO), (0x10 | width, model.OKAY))
             self.assertEqual(block.write(model.INFO, 0xFFFFFFFF, 0xF), model.SLVERR)
-            self.assertEqual(block.read(model.INFO), (width, model.OKAY))
-        with mock.patch.object(model, "METAL_REV", 1):
-            self.assertEqual(model.ScatterClassifier(4).read(model.INFO), (0x14, model.OKAY))
+            block.axi_reset()
+            block.core_reset()
+            self.assertEqual(block.read(model.INFO), (0x10 | width, model.OKAY))
+        with mock.patch.object(model, "METAL_REV", 0):
+            self.assertEqual(model.ScatterClassifier(4).read(model.INFO), (4, model.OKAY))
+
+
+class DroppedBeatsStatus(unittest.TestCase):
+    def test_set_by_beats_before_a_frame_start(self):
+        block = model.ScatterClassifier(5)
+        self.assertEqual(block.read(model.STATUS), (0, model.OKAY))
+        block.beat(beat(frame=True))
+        self.assertEqual(block.read(model.STATUS), (0x1, model.OKAY))
+
+        block = model.ScatterClassifier(5)
+        for _ in range(3):
+            block.beat(beat(line=True))
+        self.assertEqual(block.read(model.DROPPED_BEATS), (3, model.OKAY))
+        self.assertEqual(block.read(model.STATUS), (0x9, model.OKAY))
+        block.beat(beat(frame=True))
+        for _ in range(model.COLUMNS):
+            block.beat(beat())
+        self.assertEqual(block.read(model.STATUS), (0x9, model.OKAY))
+
+    def test_kept_by_an_axi_reset(self):
+        block = model.ScatterClassifier(5)
+        block.beat(beat())
+        block.axi_reset()
+        self.assertEqual(block.read(model.STATUS), (0x9, model.OKAY))
+        block.access_across_axi_reset()
+        self.assertEqual(block.read(model.STATUS), (0x9, model.OKAY))
+        block.axi_reset_at_frame_start()
+        block.beat(beat(frame=True))
+        self.assertEqual(block.read(model.STATUS), (0x9, model.OKAY))
+
+    def test_cleared_by_a_core_reset(self):
+        # The whole of STATUS reads 0 from the edge at which the core enters reset
+        for offset, values in [(-1, [0]), (0, [0x9, 0]), (1, [0x9]), (3, [0x9])]:
+            block = model.ScatterClassifier(5)
+            for _ in range(4):
+                block.beat(beat())
+            self.assertEqual(block.read_across_core_reset(model.STATUS, offset), (values, model.OKAY))
+            self.assertEqual(block.read(model.STATUS), (0, model.OKAY))
+        block.core_reset_at_frame_start()
+        block.beat(beat(line=True, frame=True))
+        self.assertEqual(block.read(model.STATUS), (0, model.OKAY))
+        block.beat(beat())
+        self.assertEqual(block.read(model.STATUS), (0x9, model.OKAY))
+
+    def test_cleared_when_the_counter_wraps(self):
+        block = model.ScatterClassifier(5)
+        block.input.dropped_beats = model.COUNTER_MODULUS - 2
+        block.beat(beat())
+        self.assertEqual(block.read(model.DROPPED_BEATS), (0xFFFFFFFF, model.OKAY))
+        self.assertEqual(block.read(model.STATUS), (0x9, model.OKAY))
+        block.beat(beat())
+        self.assertEqual(block.read(model.DROPPED_BEATS), (0, model.OKAY))
+        self.assertEqual(block.read(model.STATUS), (0x1, model.OKAY))
+        block.beat(beat())
+        self.assertEqual(block.read(model.STATUS), (0x9, model.OKAY))
 
 
 class Framing(unittest.TestCase):
