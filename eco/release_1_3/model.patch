--- a/model/jet_model.py
+++ b/model/jet_model.py
@@ -22,7 +22,16 @@
 NO_SPLIT = 0x1F00  # address 31: the split makes no share
 
 # REGISTERS
-ID_VALUE = 0x4A460002  # version 2: Et fields rounded to nearest
+ID_VALUE = 0x4A460003  # version 3: STATUS bit 4, drops_last
+
+# STATUS bits
+ST_OVERFLOW = 1 << 0
+ST_CORE_READY = 1 << 1
+ST_CFG_PENDING = 1 << 2
+ST_CORE_IN_RESET = 1 << 3
+ST_DROPS_LAST = 1 << 4
+ST_BUS_ERROR = 1 << 8
+ST_READBACK_ERROR = 1 << 9
 
 
 # FORMATS
@@ -75,6 +84,21 @@
     return min(ET_LIMIT, (box + half) >> scale)
 
 
+def status_word(snapshot, cfg_pending=False, core_in_reset=False, bus_error=False, readback_error=False):
+    # Bits 0, 1 and 4 come from one snapshot, {"overflow", "ready", "drops_last"}, or
+    # None when there is none since the last fabric reset or while the core is in reset
+    word = 0
+    if snapshot is not None and not core_in_reset:
+        word |= ST_OVERFLOW if snapshot["overflow"] else 0
+        word |= ST_CORE_READY if snapshot["ready"] else 0
+        word |= ST_DROPS_LAST if snapshot["drops_last"] & 0xFF else 0
+    word |= ST_CFG_PENDING if cfg_pending else 0
+    word |= ST_CORE_IN_RESET if core_in_reset else 0
+    word |= ST_BUS_ERROR if bus_error else 0
+    word |= ST_READBACK_ERROR if readback_error else 0
+    return word
+
+
 def empty_grid():
     return [[0] * PHI_CELLS for _ in range(ETA_CELLS)]
 
@@ -361,6 +385,19 @@
     yield "widest", [scaled_et(1638200, 0), scaled_et(1638200, 15), scaled_et(1228650, 15)], [4095, 50, 37]
 
 
+def check_status():
+    def snapshot(drops_last, overflow=True, ready=True):
+        return {"overflow": overflow, "ready": ready, "drops_last": drops_last}
+
+    yield "drops in the last crossing", [status_word(snapshot(1 << bit)) for bit in range(8)], [0x13] * 8
+    yield "none in the last crossing", [status_word(snapshot(0)), status_word(snapshot(0, False))], [0x03, 0x02]
+    yield "most drops", status_word(snapshot(255)), 0x13
+    yield "no snapshot", [status_word(None), status_word(None, cfg_pending=True)], [0x00, 0x04]
+    yield "core in reset", status_word(snapshot(7), cfg_pending=True, core_in_reset=True), 0x0C
+    yield "sticky bits", status_word(snapshot(9, False), bus_error=True, readback_error=True), 0x312
+    yield "ID", ID_VALUE, 0x4A460003
+
+
 def check_threshold():
     grids = one_cell(10, 5, 1000, 300)
     yield "below", find_jets(*grids, 1299, 3), [jet_word(12, 5, 125, 38)] + zeros(5)
@@ -588,6 +625,7 @@
     ("saturation", check_saturation),
     ("scale", check_scale),
     ("rounding", check_rounding),
+    ("status word", check_status),
     ("threshold", check_threshold),
     ("one bank twice", check_bank_twice),
     ("24 shares to one bank", check_hot_bank),
