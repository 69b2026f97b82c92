--- a/model/jet_model.py
+++ b/model/jet_model.py
@@ -21,6 +21,9 @@
 THRESHOLD_BITS = 22
 NO_SPLIT = 0x1F00  # address 31: the split makes no share
 
+# REGISTERS
+ID_VALUE = 0x4A460002  # version 2: Et fields rounded to nearest
+
 
 # FORMATS
 def tower_shares(word, row, splits=4):
@@ -66,6 +69,12 @@
     return (eta << 27) | (column << 24) | (long_et << 12) | short_et
 
 
+def scaled_et(box, scale):
+    # Halves round up, and the rounded value saturates
+    half = (1 << scale) >> 1
+    return min(ET_LIMIT, (box + half) >> scale)
+
+
 def empty_grid():
     return [[0] * PHI_CELLS for _ in range(ETA_CELLS)]
 
@@ -226,8 +235,8 @@
 
     jets.sort(key=rank, reverse=True)
     words = [jet_word(eta, phi - 2,
-                      min(ET_LIMIT, long_box[eta, phi] >> scale),
-                      min(ET_LIMIT, short_box[eta, phi] >> scale))
+                      scaled_et(long_box[eta, phi], scale),
+                      scaled_et(short_box[eta, phi], scale))
              for eta, phi in jets[:JETS]]
     return words + [0] * (JETS - len(words))
 
@@ -320,19 +329,41 @@
 
 def check_saturation():
     grids = one_cell(10, 5, 40000, 32759)
-    yield "4095", find_jets(*grids, 0, 3), [jet_word(12, 5, 4095, 4094)] + zeros(5)
+    yield "4095", find_jets(*grids, 0, 3), [jet_word(12, 5, 4095, 4095)] + zeros(5)
 
 
 def check_scale():
     grids = one_cell(10, 5, 1000, 300)
     yield "0", find_jets(*grids, 0, 0), [jet_word(12, 5, 1000, 300)] + zeros(5)
-    yield "3", find_jets(*grids, 0, 3), [jet_word(12, 5, 125, 37)] + zeros(5)
+    yield "3", find_jets(*grids, 0, 3), [jet_word(12, 5, 125, 38)] + zeros(5)
     yield "15", find_jets(*grids, 0, 15), [jet_word(12, 5, 0, 0)] + zeros(5)
 
 
+def check_rounding():
+    yield "S = 0", [scaled_et(box, 0) for box in (0, 1, 1001, 4095, 4096, 32768 + 5)], \
+        [0, 1, 1001, 4095, 4095, 4095]
+    for scale in (1, 3, 15):
+        step = 1 << scale
+        half = step >> 1
+        yield f"S = {scale} halves", [scaled_et(box, scale) for box in (37 * step + half, 37 * step + half - 1,
+                                                                          half, half - 1)], [38, 37, 1, 0]
+
+    # Truncated to 4095 and rounded up, truncated to 4094 and rounded up or down
+    yield "4095 rounded up", [scaled_et(box, 3) for box in (4095 * 8 + 4, 4094 * 8 + 4, 4094 * 8 + 3)], \
+        [4095, 4095, 4094]
+    yield "4095 rounded up at S = 1", [scaled_et(box, 1) for box in (8191, 8189, 8188)], [4095, 4095, 4094]
+    yield "jet word", find_jets(*one_cell(10, 5, 4095 * 8 + 4, 4094 * 8 + 4), 0, 3), \
+        [jet_word(12, 5, 4095, 4095)] + zeros(5)
+    yield "jet word halves", find_jets(*one_cell(10, 5, 8004, 5603), 0, 3), \
+        [jet_word(12, 5, 1001, 700)] + zeros(5)
+
+    # Widest box sum of the specification, and of SPLITS 3 (150 shares of 8191)
+    yield "widest", [scaled_et(1638200, 0), scaled_et(1638200, 15), scaled_et(1228650, 15)], [4095, 50, 37]
+
+
 def check_threshold():
     grids = one_cell(10, 5, 1000, 300)
-    yield "below", find_jets(*grids, 1299, 3), [jet_word(12, 5, 125, 37)] + zeros(5)
+    yield "below", find_jets(*grids, 1299, 3), [jet_word(12, 5, 125, 38)] + zeros(5)
     yield "equal", find_jets(*grids, 1300, 3), zeros(6)
 
 
@@ -556,6 +587,7 @@
     ("tie rule", check_ties),
     ("saturation", check_saturation),
     ("scale", check_scale),
+    ("rounding", check_rounding),
     ("threshold", check_threshold),
     ("one bank twice", check_bank_twice),
     ("24 shares to one bank", check_hot_bank),
