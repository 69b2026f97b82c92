--- a/tests/make_cases.py
+++ b/tests/make_cases.py
@@ -44,7 +44,7 @@
 OVERFLOW_COUNT = 0x018
 CROSSINGS = 0x01C
 TABLE_BASE = (0x400, 0x600)
-ID_VALUE = 0x4A460001
+ID_VALUE = jet_model.ID_VALUE
 RESET_CONFIG = (0, 3)
 
 ST_OVERFLOW = 1 << 0
@@ -209,6 +209,7 @@
         self.labels = {}
         self.marks = 0
         self.loaded = False
+        self.exact = set()                 # crossings that must see one configuration
 
     # TIME
     # The master presents a transfer when it reaches it and the address phase
@@ -562,6 +563,9 @@
 
         # Configurations that may hold at each crossing, and the runs that give them
         config_sets = [self.possible_configs(k) for k in range(count)]
+        for k in sorted(self.exact):
+            if len(config_sets[k]) != 1:
+                raise RuntimeError(f"{self.name}: crossing {k} may see configurations {config_sets[k]}")
         width = max(len(configs) for configs in config_sets)
         crossings = self.crossing_list(count)
 
@@ -1097,6 +1101,21 @@
 BLOCK = [(4, 2), (4, 3), (5, 2), (5, 3), (6, 2), (6, 3), (7, 2), (7, 3)]
 THRESHOLDS = [0x155555, 0x0AAAAA, 0x200080]
 
+# Box sums (long, short) at each scale S for the rounding of the jet word:
+# half a step above a multiple of 2^S and one below it, fields that truncate
+# to 4095 or 4094 and round up, and the widest box that 3 splits a tower can
+# make (150 shares of 8191)
+WIDEST_BOX = 2 * CYCLES * SPLITS * 8191
+ROUNDING = {
+    3: [(1000 * 8 + 4, 700 * 8 + 3), (900 * 8 + 3, 600 * 8 + 4), (4, 3),
+        (4095 * 8 + 4, 4094 * 8 + 4), (4094 * 8 + 3, 4095 * 8 + 7)],
+    0: [(1001, 4095), (4096, 3), (WIDEST_BOX, WIDEST_BOX)],
+    1: [(1234 * 2 + 1, 777 * 2), (555 * 2, 333 * 2 + 1), (4095 * 2 + 1, 4094 * 2 + 1),
+        (4094 * 2, 4095 * 2 + 1)],
+    15: [(36 * 32768 + 16384, 20 * 32768 + 16383), (5 * 32768 + 16383, 16384),
+         (WIDEST_BOX, WIDEST_BOX), (WIDEST_BOX, 16383)],
+}
+
 
 def block_crossing(total):
     # Every split has code 0, so a three-cell tower adds 3 x (long + short)
@@ -1121,6 +1140,38 @@
     return pattern
 
 
+def box_crossing(long_sum, short_sum):
+    # A one-cell tower makes up the sums modulo 3, then three-cell towers of
+    # BLOCK add three times their Et. It comes first so that the bank that it
+    # adds a share to takes no second share in the last cycles.
+    long_part, long_rest = divmod(long_sum, 3)
+    short_part, short_rest = divmod(short_sum, 3)
+    count = max(-(-long_part // 8191), -(-short_part // 8191))
+    towers = []
+    if long_rest or short_rest:
+        towers.append((48, long_rest, short_rest))
+    for n in range(count):
+        long_et = long_part // count + (1 if n < long_part % count else 0)
+        short_et = short_part // count + (1 if n < short_part % count else 0)
+        towers.append((40 + len(towers) % 8, long_et, short_et))
+    if len(towers) > 2 * CYCLES:
+        raise RuntimeError(f"box sums {long_sum}, {short_sum} need too many towers")
+    pattern = [(index // 2, index % 2, tower(slot, long_et, short_et))
+               for index, (slot, long_et, short_et) in enumerate(towers)]
+
+    # The jet of the block must carry exactly these box sums
+    tables = [[jet_model.table_row([])] * 64 for _ in range(2)]
+    for link in (0, 1):
+        for index in range(8):
+            tables[link][40 + index] = row(*(split(*BLOCK[(3 * index + n) % 8]) for n in range(3)))
+        tables[link][48] = row(split(*BLOCK[0]))
+    result = jet_model.run_crossings(tables, [jet_model.with_towers(pattern)], splits=SPLITS)[0]
+    sums = (jet_model.box_sum(result["long"], 6, 4), jet_model.box_sum(result["short"], 6, 4))
+    if sums != (long_sum, short_sum) or result["drops"]:
+        raise RuntimeError(f"box sums {long_sum}, {short_sum} come out as {sums} with {result['drops']} drops")
+    return pattern
+
+
 def jets():
     case = Case("jets", 15, 2100)
     layout = {
@@ -1244,6 +1295,22 @@
         for n in range(settle + 3):
             case.fill(k, block_crossing(threshold + n % 2))
             k += 1
+
+    # Rounding at S = 3, 0, 1 and 15. Each scale change is written under
+    # traffic, and its last crossings must see the new scale alone.
+    for stage, scale in enumerate(ROUNDING):
+        case.at(k, 4)
+        if stage == 0:
+            case.write(THRESHOLD, 0)
+        case.write(SCALE, scale)
+        case.read_status(ST_PENDING, ST_PENDING)
+        case.poll_pending()
+        sums = ROUNDING[scale]
+        for n in range(settle + len(sums)):
+            case.fill(k, box_crossing(*sums[n % len(sums)]))
+            if n >= settle:
+                case.exact.add(k)
+            k += 1
     case.final_counters(k - 1)
     return case
 
--- a/tb/jet_finder_tb.sv
+++ b/tb/jet_finder_tb.sv
@@ -113,6 +113,7 @@
     // CASE DATA
     logic [31:0] mem [0:MEM_WORDS-1];
     string test_name = "";
+    string case_dir;
     int crossing_count = 0;
     int crossing_base = 0;
     int pattern_base = 0;
@@ -968,9 +969,11 @@
             $display("BENCH FAIL no +test= given");
             $finish;
         end
-        $readmemh({"tests/cases/", test_name, ".hex"}, mem);
+        if (!$value$plusargs("cases=%s", case_dir))
+            case_dir = "tests/cases/";
+        $readmemh({case_dir, test_name, ".hex"}, mem);
         if (mem[0] !== MAGIC) begin
-            $display("BENCH FAIL %s: tests/cases/%s.hex missing or unreadable", test_name, test_name);
+            $display("BENCH FAIL %s: %s%s.hex missing or unreadable", test_name, case_dir, test_name);
             $finish;
         end
         crossing_count = int'(mem[1]);
--- a/tb/unit/ahb_regs_tb.sv
+++ b/tb/unit/ahb_regs_tb.sv
@@ -19,7 +19,7 @@
     localparam logic [11:0] A_OVERFLOW_COUNT = 12'h018;
     localparam logic [11:0] A_CROSSINGS = 12'h01C;
 
-    localparam logic [31:0] ID_VALUE = 32'h4A46_0001;
+    localparam logic [31:0] ID_VALUE = 32'h4A46_0002;
     localparam real CLK_PERIOD = 0.998;
     localparam real HCLK_PERIOD = 4.0;
 
--- a/tb/unit/jets_tb.sv
+++ b/tb/unit/jets_tb.sv
@@ -236,9 +236,9 @@
     endfunction
 
     function automatic int saturate(int value, int shift);
-        int shifted;
-        shifted = value >>> shift;
-        return (shifted > 4095) ? 4095 : shifted;
+        int rounded;
+        rounded = (value + ((1 << shift) >>> 1)) >>> shift;
+        return (rounded > 4095) ? 4095 : rounded;
     endfunction
 
     int cover_single = 0;
@@ -249,6 +249,7 @@
     int cover_threshold = 0;
     int cover_saturated = 0;
     int cover_scaled = 0;
+    int cover_rounded = 0;
 
     function automatic void model_crossing(int x);
         int jet_eta [120];
@@ -342,6 +343,8 @@
                     cover_saturated++;
                 if (scale[x] > 0 && expected[x][place][23:0] != 24'd0)
                     cover_scaled++;
+                if (scale[x] > 0 && (model_long[jet_eta[place]][jet_phi[place]] >>> (scale[x] - 1)) % 2 == 1)
+                    cover_rounded++;
             end else begin
                 expected[x][place] = 32'd0;
             end
@@ -465,6 +468,9 @@
         x = open_crossing("saturate", 0, 0, 0);
         add_cell(x, 4, 4, 4096, 4095);
         add_cell(x, 12, 2, 4095, 4096);
+        x = open_crossing("round", 0, 0, 3);
+        add_cell(x, 4, 4, 4095 * 8 + 4, 4094 * 8 + 4);
+        add_cell(x, 12, 2, 4094 * 8 + 3, 1000 * 8 + 4);
 
         // gaps between crossings
         x = open_crossing("gap", 1, 0, 3);
@@ -648,10 +654,11 @@
                  words_nonzero, resets, gaps);
         $display("cover: single %0d, spread %0d, tie at phi 1/2 %0d, tie at phi 7/8 %0d, more than six %0d",
                  cover_single, cover_spread, cover_tie_left, cover_tie_right, cover_many);
-        $display("cover: below threshold %0d, saturated %0d, scaled %0d, rows 17-19 back to back %0d",
-                 cover_threshold, cover_saturated, cover_scaled, late_pairs);
+        $display("cover: below threshold %0d, saturated %0d, scaled %0d, rounded up %0d, rows 17-19 back to back %0d",
+                 cover_threshold, cover_saturated, cover_scaled, cover_rounded, late_pairs);
         if (cover_single == 0 || cover_spread == 0 || cover_tie_left == 0 || cover_tie_right == 0 || cover_many == 0
-            || cover_threshold == 0 || cover_saturated == 0 || cover_scaled == 0 || late_pairs == 0 || gaps == 0
+            || cover_threshold == 0 || cover_saturated == 0 || cover_scaled == 0 || cover_rounded == 0
+            || late_pairs == 0 || gaps == 0
             || resets < 2)
             $fatal(1, "a case was not covered");
         if (errors != 0)
