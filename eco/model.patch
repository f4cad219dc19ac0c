diff -ruN a/model/olingo_model.py b/model/olingo_model.py
--- a/model/olingo_model.py	2026-12-26 07:20:20.170559655 +0000
+++ b/model/olingo_model.py	2026-12-26 07:20:28.603276829 +0000
@@ -19,6 +19,7 @@
 SHIFTS = 16
 S1 = (1, 0, 2, 1)
 S2 = (3, 2, 3, 0)
+ID = 0x4F4C0101                                    # byte 0 is the metal revision
 
 CODE_BITS = np.array(codes(), dtype=np.int64)
 CODE_SIGNS = 1 - 2 * CODE_BITS
@@ -203,6 +204,24 @@
     return [int(chip_words[2 * w]) | int(chip_words[2 * w + 1]) << 32 for w in range(CAPTURE // 2)]
 
 
+# STROBE
+
+def strobe(detections, test_mode=(), reset=()):
+    """subframe_strobe in each clk cycle, from the detected chip in each cycle. The strobe flop takes the detection
+    or the hold register, which holds the previous cycle's detection, so each detection gives two cycles. A core
+    reset in a cycle clears both flops, and test mode holds the hold register clear."""
+    hold = level = 0
+    levels = []
+    for cycle, detected in enumerate(detections):
+        if cycle in reset:
+            hold = level = 0
+        if cycle in test_mode:
+            hold = 0
+        levels.append(level)
+        level, hold = int(detected) | hold, int(detected)
+    return levels
+
+
 # MIDAMBLE
 
 def midamble_taps(chip_i, chip_q, midamble_bits):
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-26 07:20:20.170683056 +0000
+++ b/model/test_model.py	2026-12-26 07:20:28.603514144 +0000
@@ -163,6 +163,36 @@
     assert model.to_unsigned(-2, 16) == 0xFFFE
 
 
+# STROBE AND ID
+
+def test_strobe_lasts_two_cycles():
+    detections = [0, 1, 0, 0, 0, 0, 1, 0, 0, 0]
+    assert model.strobe(detections) == [0, 0, 1, 1, 0, 0, 0, 1, 1, 0]
+
+
+def test_aclk_samples_each_strobe_once():
+    for first in range(4, 8):
+        detections = [0] * 16
+        detections[first] = 1
+        levels = model.strobe(detections)
+        assert sum(levels[0::2]) == 1 and sum(levels[1::2]) == 1
+
+
+def test_core_reset_cuts_the_second_cycle():
+    assert model.strobe([0, 1, 0, 0, 0], reset={3}) == [0, 0, 1, 0, 0]
+    assert model.strobe([0, 1, 0, 0, 0], reset={2}) == [0, 0, 0, 0, 0]
+
+
+def test_test_mode_gives_one_cycle():
+    assert model.strobe([0, 1, 0, 0, 0], test_mode=set(range(5))) == [0, 0, 1, 0, 0]
+    assert model.strobe([0, 1, 0, 0, 0], test_mode={2}) == [0, 0, 1, 0, 0]
+
+
+def test_id_holds_the_metal_revision():
+    assert model.ID == 0x4F4C0101
+    assert model.ID & 0xFF == 1
+
+
 # GENERATED CASES
 
 def test_generated_case_detects_at_its_position(tmp_path):
