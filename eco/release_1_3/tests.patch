--- a/tests/make_cases.py
+++ b/tests/make_cases.py
@@ -51,6 +51,7 @@
 ST_READY = 1 << 1
 ST_PENDING = 1 << 2
 ST_IN_RESET = 1 << 3
+ST_DROPS_LAST = 1 << 4
 ST_BUS_ERROR = 1 << 8
 ST_RB_ERROR = 1 << 9
 
@@ -210,6 +211,10 @@
         self.marks = 0
         self.loaded = False
         self.exact = set()                 # crossings that must see one configuration
+        self.held = 0                      # word that hrdata holds, ("op", index) once patched, or None
+        self.held_reads = []               # (op, op whose word it must hold)
+        self.status_reads = []
+        self.reset_ops = {"core": [-1], "fabric": [-1]}   # op of each reset, in order
 
     # TIME
     # The master presents a transfer when it reaches it and the address phase
@@ -319,15 +324,21 @@
         self.config_events.append((end_lo - HCLK, end_hi, end_hi, len(self.configs) - 1))
 
     def read(self, addr, expect=0, mask=MASK32, size=2, trans=NONSEQ, sel=True, check=None,
-             other=None, resp=None, exact=True, may_abort=False, figure=0, rate=False, stall=0):
+             other=None, resp=None, exact=True, may_abort=False, figure=0, rate=False, stall=0,
+             held=False):
+        # With held, an IDLE, BUSY or ERROR transfer checks that hrdata keeps its word
         response = self.transfer_response(addr, False, size, trans, sel)
+        if held and (response == OKAY or not sel):
+            raise RuntimeError(f"{self.name}: a held-word check needs a selected IDLE, BUSY or ERROR transfer")
         if response is None:
-            self.op(OP_READ, addr, size=size, trans=trans, sel=sel, exact=sel, stall=stall)
+            self.op(OP_READ, addr, self.held_word() if held else 0, size=size, trans=trans, sel=sel,
+                    exact=sel, stall=stall, check=CHECK_EQUAL if held else CHECK_NONE)
             self.transfer(1 if sel else 0, hold=stall)
             return None
         if response == ERROR:
             self.status_sticky |= ST_BUS_ERROR
-            self.op(OP_READ, addr, size=size, trans=trans, resp=ERROR, exact=True, stall=stall)
+            self.op(OP_READ, addr, self.held_word() if held else 0, size=size, trans=trans, resp=ERROR,
+                    exact=True, stall=stall, check=CHECK_EQUAL if held else CHECK_NONE)
             self.transfer(2, hold=stall)
             return None
         if check is None:
@@ -335,16 +346,39 @@
         self.op(OP_READ, addr, expect, mask, other or 0, size=size, trans=trans,
                 resp=OKAY if resp is None else resp, exact=exact, may_abort=may_abort,
                 check=check, figure=figure, rate=rate, stall=stall)
+        known = check == CHECK_EQUAL and mask == MASK32 and not may_abort and resp in (None, OKAY)
+        self.held = (expect & MASK32) if known else None
         end_lo, end_hi = self.transfer(1, hold=stall)
         if check in (CHECK_DROPS_LAST, CHECK_DROPS_TOTAL, CHECK_OVERFLOW_COUNT,
                      CHECK_OVERFLOW_FLAG, CHECK_CROSSINGS):
             self.window_reads.append((end_lo, end_hi, check))
         return end_lo, end_hi
 
-    def read_status(self, core_bits=0, core_mask=0):
+    def held_word(self):
+        # The word is patched in later when it comes from a deferred read
+        if self.held is None:
+            raise RuntimeError(f"{self.name}: the word that hrdata holds is not known here")
+        if isinstance(self.held, tuple):
+            self.held_reads.append((len(self.ops), self.held[1]))
+            return 0
+        return self.held
+
+    def read_status(self, core_bits=0, core_mask=0, settled=False):
+        # Bit 4 is checked wherever the snapshot's drop count is settled. With
+        # settled, the whole word is checked: core_bits give bits 1 to 3, and
+        # overflow and drops_last come from the crossings.
         known = (ST_BUS_ERROR | ST_RB_ERROR) & ~self.sticky_unknown
-        return self.read(STATUS, core_bits | (self.status_sticky & known),
-                  core_mask | known | 0xFFFFFCF0)
+        index = len(self.ops)
+        if settled:
+            if self.sticky_unknown:
+                raise RuntimeError(f"{self.name}: whole STATUS read with unknown sticky bits")
+            end = self.read(STATUS, core_bits | self.status_sticky, MASK32)
+            self.held = ("op", index)
+        else:
+            end = self.read(STATUS, core_bits | (self.status_sticky & known),
+                            core_mask | known | 0xFFFFFCE0)
+        self.status_reads.append((index, end[0], end[1], settled))
+        return end
 
     def read_table(self, link, row_index, resp=OKAY, may_abort=False, words=(False, True)):
         value = self.tables[link][row_index]
@@ -356,18 +390,28 @@
         for high in words:
             addr = TABLE_BASE[link] + 8 * row_index + (4 if high else 0)
             word = (value >> 32) if high else value & MASK32
-            self.op(OP_READ, addr, word, MASK32, size=2, resp=resp, exact=False,
-                    may_abort=may_abort, check=CHECK_EQUAL)
+            if resp == ERROR:
+                # hrdata keeps its word
+                held = self.held is not None
+                self.op(OP_READ, addr, self.held_word() if held else 0, MASK32, size=2, resp=resp,
+                        exact=False, may_abort=may_abort, check=CHECK_EQUAL if held else CHECK_NONE)
+            else:
+                self.op(OP_READ, addr, word, MASK32, size=2, resp=resp, exact=False,
+                        may_abort=may_abort, check=CHECK_EQUAL)
             if resp == ERROR:
                 self.status_sticky |= ST_BUS_ERROR | ST_RB_ERROR
             elif resp == EITHER or may_abort:
                 self.sticky_unknown |= ST_BUS_ERROR | ST_RB_ERROR
+                self.held = None
+            else:
+                self.held = word
             self.transfer(2, READBACK_HCLK)
 
     def poll(self, addr, expect, mask, tries=60, bound=None):
         # The bound is what the specification allows for the awaited event, in
         # hclk cycles; the tries only stop a hung run.
         self.op(OP_POLL, addr, expect, mask, tries)
+        self.held = None
         end_lo, end_hi = self.transfer(1, 2 * tries + 2 if bound is None else bound + 2)
         self.fetch = [end_lo, end_hi]
 
@@ -388,13 +432,18 @@
         self.fetch = [max(self.fetch[0], self.done[0]), max(self.fetch[1], self.done[1])]
 
     def core_reset(self, delay_ns=0.5, length=CORE_RESET_MIN):
+        self.reset_ops["core"].append(len(self.ops))
         self.op(OP_CORE_RESET, data=int(delay_ns * 1000), aux=length)
         fall_lo = self.fetch[0] + delay_ns / PERIOD_NS
         fall_hi = self.fetch[1] + delay_ns / PERIOD_NS + 1
         self.core_resets.append((fall_lo, fall_hi, fall_lo + length, fall_hi + length + 1))
 
-    def fabric_reset(self, delay_ns=0.5, length=FABRIC_RESET_MIN):
-        self.op(OP_FABRIC_RESET, data=int(delay_ns * 1000), aux=length)
+    def fabric_reset(self, delay_ns=0.5, length=FABRIC_RESET_MIN, park=None):
+        # park holds haddr at that address from here to the next transfer
+        self.reset_ops["fabric"].append(len(self.ops))
+        self.op(OP_FABRIC_RESET, addr=0 if park is None else (1 << 31) | park,
+                data=int(delay_ns * 1000), aux=length)
+        self.held = 0
         fall_lo = self.fetch[0] + delay_ns / PERIOD_NS
         fall_hi = self.fetch[1] + delay_ns / PERIOD_NS + 1
         rise_hi = fall_hi + length * HCLK + 1
@@ -471,6 +520,7 @@
             end_lo, end_hi = self.read(addr, 0, check=CHECK_ONE_OF, other=0)
         else:
             end_lo, end_hi = self.read(addr, 0, figure=figure, rate=rate)
+            self.held = ("op", index)
         self.deferred.append((index, addr, end_lo, end_hi))
         if rate:
             # The bench takes the counters since the last core reset as those of the whole run
@@ -486,6 +536,7 @@
     def poll_counter(self, addr, tries=15):
         index = len(self.ops)
         self.poll(addr, 0, MASK32, tries, bound=SNAPSHOT_AGE / HCLK + 2)
+        self.held = ("op", index)
         self.deferred.append((index, addr, self.done[1], self.done[1]))
 
     def final_counters(self, k_last, figures=False, rate=False):
@@ -547,12 +598,14 @@
                 possible.append(config_id)
         return [definite] + sorted(set(possible))
 
-    def killed(self, k):
+    def counted(self, k):
+        # A core reset that falls once the drop count is final leaves it counted,
+        # although the crossing's jets are cut
         start = cycle_of(k)
         for fall_lo, fall_hi, rise_lo, rise_hi in self.core_resets[1:]:
-            if fall_lo <= start + LAST_JET and rise_hi + 3 >= start:
-                return True
-        return False
+            if fall_lo <= cycle_of(k, FLUSH + 8) and rise_hi + 3 >= start:
+                return False
+        return True
 
     def finish(self):
         self.op(OP_END)
@@ -621,7 +674,7 @@
                 chained = results[version_of[k]][k][config_id]
                 if (alone["jets"], alone["drops"]) != (chained["jets"], chained["drops"]):
                     raise RuntimeError(f"{self.name}: crossing {k} depends on the crossing before it")
-                if self.killed(k) and chained["drops"]:
+                if not self.counted(k) and chained["drops"]:
                     raise RuntimeError(f"{self.name}: crossing {k} may be cut by a reset and drops shares")
 
         # Per crossing: alternatives, drops and counters since the last core reset
@@ -648,7 +701,7 @@
                 raise RuntimeError(f"{self.name}: crossing {k} has {len(groups)} possible jet sets")
             result = per_config[config_sets[k][0]]
             drops = result["drops"]
-            if not self.killed(k):
+            if self.counted(k):
                 total += drops
                 overflow += 1 if drops else 0
             summary["drops"] += drops
@@ -677,6 +730,10 @@
 
         self.check_windows(records)
         self.patch_counters(records)
+        self.patch_status(records)
+        for index, source in self.held_reads:
+            word, addr, data, mask, aux = self.ops[index]
+            self.ops[index] = (word, addr, self.ops[source][2], mask, aux)
         watchdog_ns = int((end_cycle + 2000) * PERIOD_NS * 1.5)
         self.write_hex(records, jet_sets, end_cycle, watchdog_ns)
         return summary, records
@@ -724,6 +781,41 @@
                 data = value
             self.ops[index] = (word, op_addr, data, mask, aux)
 
+    def snapshot_values(self, records, index, lo, hi, field):
+        # Values of a snapshot field that read op index, ending between lo and
+        # hi, may see: the last count that was final a snapshot age before,
+        # every count that may land since, and zero near an earlier reset of
+        # either domain
+        start = lo - SNAPSHOT_AGE
+        before = [record for record in records if cycle_of(record[0], FLUSH + 4) <= start]
+        values = {before[-1][field] if before else 0}
+        values |= {record[field] for record in records
+                   if cycle_of(record[0], FLUSH + 4) > start and cycle_of(record[0], FLUSH) <= hi}
+        for op, (fall_lo, fall_hi, rise_lo, rise_hi) in zip(self.reset_ops["core"], self.core_resets):
+            if op < index and rise_hi + READY_SLACK + SNAPSHOT_AGE + 2 * CYCLES >= start:
+                values.add(0)
+                values |= {record[field] for record in records
+                           if fall_lo - 4 * CYCLES - SNAPSHOT_AGE <= cycle_of(record[0], FLUSH) <= hi}
+        for op, (fall_lo, fall_hi, rise_lo, rise_hi) in zip(self.reset_ops["fabric"], self.fabric_resets):
+            if op < index and rise_hi + SNAPSHOT_AGE + 2 * HCLK >= start:
+                values.add(0)
+        return values
+
+    def patch_status(self, records):
+        for index, lo, hi, settled in self.status_reads:
+            word, op_addr, data, mask, aux = self.ops[index]
+            drops = {value != 0 for value in self.snapshot_values(records, index, lo, hi, 2)}
+            if settled:
+                overflow = {value != 0 for value in self.snapshot_values(records, index, lo, hi, 4)}
+                if len(drops) != 1 or len(overflow) != 1:
+                    raise RuntimeError(f"{self.name}: whole STATUS read at {lo:.0f} is not settled")
+                data &= ~(ST_OVERFLOW | ST_DROPS_LAST)
+                data |= ST_OVERFLOW if overflow.pop() else 0
+            if len(drops) == 1:
+                data = (data & ~ST_DROPS_LAST) | (ST_DROPS_LAST if drops.pop() else 0)
+                mask |= ST_DROPS_LAST
+            self.ops[index] = (word, op_addr, data, mask, aux)
+
     def write_hex(self, records, jet_sets, end_cycle, watchdog_ns):
         words = [0] * 16
         crossing_base = len(words)
@@ -906,10 +998,80 @@
             case.put(k, cycle, link, tower(21, long_et, short_et))
 
 
+# Drop counts with one bit set. 128 would need more shares of one bank than
+# three splits a tower give in a crossing (at most 150, of which 25 are served).
+DROP_BITS = [1 << bit for bit in range(7)]
+DROPS_BLOCK = 6
+ONE_SHARE_SLOT = 22
+
+
+def drops_pattern(case, count):
+    # Link 0 sends towers of the hot row and link 1 one-share towers, both to
+    # bank 3 from cycle 0, as many as give the count
+    tables = [[value or 0 for value in case.tables[link]] for link in (0, 1)]
+    for hot in range(CYCLES + 1):
+        for single in range(CYCLES + 1):
+            slots = [(cycle, 0, 20) for cycle in range(hot)] + [(cycle, 1, ONE_SHARE_SLOT) for cycle in range(single)]
+            towers = [(cycle, link, tower(slot, 100, 10)) for cycle, link, slot in slots]
+            result = jet_model.run_crossings(tables, [jet_model.with_towers(towers)], splits=SPLITS)[0]
+            if result["drops"] == count:
+                return [(cycle, link, tower(slot, *random_et(case.rng))) for cycle, link, slot in slots]
+    raise RuntimeError(f"{case.name}: no crossing drops {count} shares")
+
+
+def drops_last_blocks(case, k):
+    # Runs of crossings that drop the same count, each followed by a run
+    # without drops, so that STATUS is read whole once the snapshot settles
+    for count in DROP_BITS:
+        pattern = drops_pattern(case, count)
+        for n in range(DROPS_BLOCK):
+            case.fill(k + n, pattern)
+            case.drop_counts[k + n] = count
+        case.at(k + DROPS_BLOCK - 1, 12)
+        case.mark()
+        case.read_status(ST_READY, settled=True)
+        case.read_counter(DROPS_LAST)
+        k += DROPS_BLOCK
+        for n in range(DROPS_BLOCK):
+            balanced_crossing(case, k + n)
+            case.drop_free.append(k + n)
+        case.at(k + DROPS_BLOCK - 1, 12)
+        case.read_status(ST_READY, settled=True)
+        case.read_counter(DROPS_LAST)
+        k += DROPS_BLOCK
+
+    # Read data is held between loads, also when an IDLE, BUSY or ERROR
+    # transfer presents the STATUS address while bit 4 is set, and a
+    # readback may end while a STATUS read waits
+    pattern = drops_pattern(case, 64)
+    for n in range(16):
+        case.fill(k + n, pattern)
+        case.drop_counts[k + n] = 64
+    case.at(k + DROPS_BLOCK - 1, 12)
+    case.mark()
+    case.read_status(ST_READY, settled=True)
+    case.read(ID, ID_VALUE)
+    case.read(THRESHOLD, 0)
+    case.read(STATUS, trans=IDLE, held=True)
+    case.read(STATUS, trans=BUSY, held=True)
+    case.read(STATUS, size=0, held=True)
+    case.read(STATUS, size=1, held=True)
+    case.read(SCALE, 3)
+    case.read(STATUS + 2, held=True)
+    row_index = next(index for index in range(20) if (case.tables[0][index] >> 32) & (1 << 0 | ST_DROPS_LAST) == 0)
+    readback_then(case, 0, row_index, lambda: case.read_status(ST_READY, settled=True))
+    case.write(STATUS, ST_BUS_ERROR)
+    case.read_status(ST_READY, settled=True)
+    case.read(THRESHOLD, 0)
+    return k + 16
+
+
 def overflow():
     case = balanced_case("overflow", 13, 600, hot=True)
     case.table(0, 21, row(*(split(eta, phi) for eta, phi in S4_CELLS)))
     case.table(1, 21, row(split(*S4_LINK1_CELL)))
+    for link in (0, 1):
+        case.table(link, ONE_SHARE_SLOT, row(split(1, 1)))
     k0 = case.init()
 
     # n: balanced, o: 160 shares to bank 3, s: the S4 crossing
@@ -940,7 +1102,8 @@
 
     # The overflow flag is read-only: writing 1 to it changes nothing
     case.write(STATUS, ST_OVERFLOW)
-    case.final_counters(k0 + len(sequence) + 5, rate=True)
+    k = drops_last_blocks(case, k0 + len(sequence) + 6)
+    case.final_counters(k, rate=True)
     return case
 
 
@@ -1363,6 +1526,23 @@
     case.read(THRESHOLD, 0x2AA)
     case.read(SCALE, 7)
 
+    # Read data is held between loads, also when an IDLE, BUSY or ERROR
+    # transfer presents the ID address, and reads of STATUS, ID and THRESHOLD
+    # back to back each take their own address
+    case.mark()
+    case.read(THRESHOLD, 0x2AA)
+    case.read(ID, trans=IDLE, held=True)
+    case.read(ID, trans=BUSY, held=True)
+    case.read(ID, size=0, held=True)
+    case.read(ID + 1, held=True)
+    case.read(THRESHOLD, 0x2AA)
+    case.read_status()
+    case.read(ID, ID_VALUE)
+    case.read(THRESHOLD, 0x2AA)
+    case.read(ID, ID_VALUE)
+    case.read(THRESHOLD, 0x2AA)
+    case.write(STATUS, ST_BUS_ERROR)
+
     # ERROR responses
     case.at(case.now() + 1)
     case.mark()
@@ -1423,7 +1603,7 @@
     case.at(k)
     case.mark()
     case.write(TABLE_BASE[0] + 8 * 30, new[0] & MASK32)
-    case.read_table(0, 30)
+    readback_then(case, 0, 30, lambda: case.read(ID, ID_VALUE))
     for n in range(1, 5):
         balanced_crossing(case, k + n)
         case.patterns[k + n][21][0] = tower(30, rng.randrange(4096), rng.randrange(4096))
@@ -1472,6 +1652,15 @@
     return case
 
 
+def readback_then(case, link, row_index, next_read):
+    # The readback ends while the next read waits in its address phase, so
+    # the word must come back with the bits of the next register clear
+    case.read_table(link, row_index)
+    if case.held & (1 << 0 | ST_DROPS_LAST):
+        raise RuntimeError(f"{case.name}: row {link}/{row_index} ends in a word with bit 0 or 4 set")
+    next_read()
+
+
 def readback():
     case = Case("readback", 17, 700)
     rows = balanced_rows()
@@ -1646,6 +1835,30 @@
         case.mark()
         case.core_reset(0.3, CORE_RESET_MIN)
     k += 11
+
+    # Bit 4 reads zero while the core is in reset, after crossings that
+    # dropped shares. The reset falls once the last count is final.
+    case.at(k, 4)
+    case.mark()
+    case.write(STATUS, ST_BUS_ERROR | ST_RB_ERROR)
+    case.poll_pending()
+    k = case.now() + 1
+    for n in range(8):
+        hot_crossing(case, k + n)
+    case.at(k + 5, 12)
+    case.mark()
+    case.read_status(ST_READY, settled=True)
+    case.at(k + 7, FLUSH + 14)
+    case.core_reset(0.5, 150)
+    case.poll(STATUS, ST_IN_RESET, ST_IN_RESET | ST_READY, tries=8, bound=8)
+    case.read(STATUS, ST_IN_RESET | ST_PENDING | case.status_sticky)
+    case.read(DROPS_LAST, 0)
+    case.poll_ready()
+    case.at(k + 30, 12)
+    case.read_status(ST_READY, settled=True)
+    case.read(DROPS_LAST, 0)
+    k += 31
+
     steady(case, k0 + 4, k + 2, pattern)
     case.final_counters(k + 2)
     return case
@@ -1710,6 +1923,42 @@
         case.read_counter(DROPS_TOTAL)
         case.read(CROSSINGS, check=CHECK_CROSSINGS)
         k = case.now() + 1
+
+    # hrdata stays zero through a reset with haddr parked at ID, and an ID
+    # read held through the reset takes its own address
+    case.at(k, 12)
+    case.mark()
+    case.read(ID, ID_VALUE)
+    case.drain()
+    case.fabric_reset(0.5, FABRIC_RESET_MIN, park=ID)
+    case.wait_fabric()
+    case.idle(4)
+    case.read(CROSSINGS, trans=IDLE, held=True)
+    case.drain()
+    case.fabric_reset(0.5, FABRIC_RESET_MIN)
+    case.wait_fabric()
+    case.read(ID, ID_VALUE, exact=False)
+    case.read(THRESHOLD, 0)
+    case.read(ID, ID_VALUE)
+
+    # Bit 4 reads zero from a fabric reset to the next snapshot, while the
+    # last crossing has dropped shares
+    case.poll_pending()
+    k = case.now() + 2
+    for n in range(20):
+        hot_crossing(case, k + n)
+    case.at(k + 5, 12)
+    case.mark()
+    case.read_status(ST_READY, settled=True)
+    case.drain()
+    case.fabric_reset(0.5, FABRIC_RESET_MIN)
+    case.wait_fabric()
+    case.read(STATUS, ST_PENDING, exact=False)
+    case.poll_pending()
+    case.at(k + 18, 12)
+    case.read_status(ST_READY, settled=True)
+    k += 20
+
     k += settle
     steady(case, k0 + 4, k + 4, pattern)
     case.final_counters(k + 2)
--- a/tb/jet_finder_tb.sv
+++ b/tb/jet_finder_tb.sv
@@ -453,6 +453,8 @@
     bit wait_checked = 1'b0;
     bit poll_busy = 1'b0;
     int poll_tries = 0;
+    bit park_on = 1'b0;                  // haddr held at park_addr between transfers
+    logic [11:0] park_addr = 12'h0;
 
     function automatic logic [31:0] op_word(int index, int field);
         return mem[program_base + OP_WORDS * index + field];
@@ -472,12 +474,13 @@
         hsel <= 1'b0;
         htrans <= 2'b00;
         hwrite <= 1'b0;
-        haddr <= 12'(32'h5A5 + hclk_count);
+        haddr <= park_on ? park_addr : 12'(32'h5A5 + hclk_count);
     endtask
 
     task automatic present(int index);
         logic [31:0] word;
         word = op_word(index, 0);
+        park_on = 1'b0;
         hsel <= !word[13];
         haddr <= op_word(index, 1)[11:0];
         htrans <= word[12:11];
@@ -518,6 +521,9 @@
             drive_idle();
             if (hclk_count - fabric_fall_hclk > RESET_ACTS && !ready)
                 fail("hreadyout low during the fabric reset");
+            if (hclk_count - fabric_fall_hclk > RESET_ACTS && read_data !== 32'h0)
+                fail($sformatf("hrdata %08h during the fabric reset, expected 00000000%s", read_data,
+                               park_on ? $sformatf(" (haddr parked at %03h)", park_addr) : ""));
         end else begin
             // DATA PHASE
             if (dp_valid) begin
@@ -582,6 +588,7 @@
                         if (poll_busy) begin
                             blocked = 1'b1;
                         end else begin
+                            park_on = 1'b0;
                             hsel <= 1'b1;
                             haddr <= op_word(pc, 1)[11:0];
                             htrans <= 2'b10;
@@ -635,6 +642,11 @@
                         pc++;
                     end
                     OP_FABRIC_RESET: begin
+                        // Bit 31 of the address word parks haddr through the reset
+                        if (op_word(pc, 1)[31]) begin
+                            park_on = 1'b1;
+                            park_addr = op_word(pc, 1)[11:0];
+                        end
                         fabric_reset(real'(op_word(pc, 2)) / 1000.0, int'(op_word(pc, 4)));
                         pc++;
                     end
@@ -685,10 +697,13 @@
         mask = op_word(index, 3);
         is_read = op_code(index) != OP_WRITE;
 
-        // IDLE and BUSY get a zero-wait OKAY
+        // IDLE and BUSY get a zero-wait OKAY, and hrdata keeps the word of the last load
         if (word[12:11] == 2'b00 || word[12:11] == 2'b01) begin
             if (response || dp_cycles != 1)
                 fail($sformatf("%s with htrans %0d: not a zero-wait OKAY", op_name(index), word[12:11]));
+            if (check == CHECK_EQUAL && data !== expected)
+                fail($sformatf("%s with htrans %0d: hrdata %08h, expected the held word %08h",
+                               op_name(index), word[12:11], data, expected));
             return;
         end
 
@@ -716,6 +731,9 @@
                 fail($sformatf("%s: ERROR, expected OKAY", op_name(index)));
             if (exact && dp_cycles != 2)
                 fail($sformatf("%s: ERROR took %0d cycles", op_name(index), dp_cycles));
+            if (expected_response == RESP_ERROR && check == CHECK_EQUAL && data !== expected)
+                fail($sformatf("%s: ERROR with hrdata %08h, expected the held word %08h",
+                               op_name(index), data, expected));
             return;
         end
         if (expected_response == RESP_ERROR)
--- a/tb/unit/ahb_regs_tb.sv
+++ b/tb/unit/ahb_regs_tb.sv
@@ -19,7 +19,7 @@
     localparam logic [11:0] A_OVERFLOW_COUNT = 12'h018;
     localparam logic [11:0] A_CROSSINGS = 12'h01C;
 
-    localparam logic [31:0] ID_VALUE = 32'h4A46_0002;
+    localparam logic [31:0] ID_VALUE = 32'h4A46_0003;
     localparam real CLK_PERIOD = 0.998;
     localparam real HCLK_PERIOD = 4.0;
 
@@ -176,6 +176,7 @@
     // one drop count per crossing while drops are enabled.
     int apply_phase = 0;
     bit drops_on = 1'b0;
+    int forced_drops = -1;                // drop count of the next crossing, once
 
     always @(posedge clk) begin
         apply_phase <= (apply_phase == 24) ? 0 : apply_phase + 1;
@@ -185,6 +186,10 @@
         if (drops_on && core_ready && !rst && apply_phase == 12) begin
             drop_valid <= 1'b1;
             drop_count <= (random32() % 3 == 0) ? 8'(random32()) : 8'd0;
+        end else if (forced_drops >= 0 && core_ready && !rst && apply_phase == 12) begin
+            drop_valid <= 1'b1;
+            drop_count <= 8'(forced_drops);
+            forced_drops = -1;
         end
     end
 
@@ -315,6 +320,7 @@
     // reset while the port is still low, as a master whose own synchronizer
     // resolved a cycle earlier would.
     bit master_early = 1'b0;
+    logic [11:0] idle_addr = 12'h3F0;    // haddr between transfers
 
     // One bus cycle per hclk: outputs are sampled mid-cycle, inputs change just after the edge
     initial begin
@@ -359,7 +365,7 @@
                 hsel = 1'b0;
                 htrans = TRANS_IDLE;
                 hwrite = 1'b0;
-                haddr = 12'h3F0;
+                haddr = idle_addr;
             end
             if (data_busy && data_xfer.write) begin
                 hwdata = data_xfer.wdata;
@@ -419,6 +425,9 @@
         if (!hresetn && $realtime - hresetn_fell > 4 * HCLK_PERIOD && $realtime - last_request > 4 * HCLK_PERIOD) begin
             check(hreadyout == 1'b1, "hreadyout high during fabric reset");
         end
+        if (!hresetn && $realtime - hresetn_fell > 3 * HCLK_PERIOD) begin
+            check(hrdata === 32'd0, $sformatf("hrdata %h during fabric reset, haddr %h", hrdata, haddr));
+        end
         // From a random start state the table may be written before the first reset arrives
         if (prev_hrst_seen) begin
             fabric_reset_seen = 1'b1;
@@ -606,7 +615,7 @@
         end else begin
             case (x.addr[4:2])
                 3'd0: check(r.rdata == ID_VALUE, $sformatf("%s: ID %h", what, r.rdata));
-                3'd1: check(r.rdata[31:4] == {22'd0, exp_readback_error, exp_bus_error, 4'd0},
+                3'd1: check(r.rdata[31:5] == {22'd0, exp_readback_error, exp_bus_error, 3'd0},
                             $sformatf("%s: STATUS %h, sticky bits %b%b", what, r.rdata, exp_readback_error, exp_bus_error));
                 3'd2: check(r.rdata == {10'd0, exp_threshold}, $sformatf("%s: THRESHOLD %h, expected %h", what, r.rdata, exp_threshold));
                 3'd3: check(r.rdata == {28'd0, exp_scale}, $sformatf("%s: SCALE %h, expected %h", what, r.rdata, exp_scale));
@@ -697,6 +706,20 @@
               $sformatf("%s: core configuration %h, expected %h", what, {cfg_threshold, cfg_scale}, {exp_threshold, exp_scale}));
     endtask
 
+    // STATUS with the core ready, configured and its snapshot settled
+    function automatic logic [31:0] settled_status();
+        return {22'd0, exp_readback_error, exp_bus_error, 3'd0, exp_drops_last != 8'd0, 3'b001, exp_overflow};
+    endfunction
+
+    // One crossing with this drop count, then time for the snapshot to settle
+    task automatic crossing_drops(input int count);
+        forced_drops = count;
+        while (forced_drops >= 0) begin
+            @(posedge clk);
+        end
+        wait_hclk(30);
+    endtask
+
     // STATUS, counters and the sticky bits once every crossing has settled
     task automatic expect_settled_status(input string what);
         logic [31:0] value;
@@ -705,8 +728,7 @@
         drops_on = 1'b0;
         wait_hclk(60);
         read_reg(A_STATUS, value);
-        check(value == {22'd0, exp_readback_error, exp_bus_error, 4'd0, 1'b0, 1'b0, 1'b1, exp_overflow},
-              $sformatf("%s: STATUS %h", what, value));
+        check(value == settled_status(), $sformatf("%s: STATUS %h, expected %h", what, value, settled_status()));
         read_reg(A_DROPS_LAST, value);
         check(value == {24'd0, exp_drops_last}, $sformatf("%s: DROPS_LAST %h, expected %h", what, value, exp_drops_last));
         read_reg(A_DROPS_TOTAL, value);
@@ -1088,7 +1110,7 @@
         rst_n = 1'b0;
         wait_hclk(10);
         read_reg(A_STATUS, value);
-        check(value[3:0] == 4'b1100, $sformatf("STATUS during a core reset: %h", value));
+        check(value == {22'd0, exp_readback_error, exp_bus_error, 8'h0C}, $sformatf("STATUS during a core reset: %h", value));
         read_reg(A_CROSSINGS, value);
         check(value == 32'd0, $sformatf("CROSSINGS during a core reset: %h", value));
         write_reg(A_THRESHOLD, 32'h2_2222, "write during a core reset");
@@ -1244,6 +1266,114 @@
         clear_sticky();
     endtask
 
+    // STATUS bit 4 from each bit of the drop count, held read data next to
+    // the ID and STATUS addresses, and bit 4 around both resets
+    task automatic test_drops_last();
+        logic [31:0] value;
+        logic [31:0] held;
+        logic [63:0] row_data;
+        result_t     r;
+        drops_on = 1'b0;
+        wait_hclk(40);
+        expect_core_config("before the drop counts");
+        for (int bit_index = 0; bit_index < 8; bit_index++) begin
+            crossing_drops(1 << bit_index);
+            read_reg(A_STATUS, value);
+            check(value == settled_status() && value[4], $sformatf("STATUS %h after %0d drops", value, 1 << bit_index));
+            read_reg(A_DROPS_LAST, value);
+            check(value == 32'(1 << bit_index), $sformatf("DROPS_LAST %h", value));
+            crossing_drops(0);
+            read_reg(A_STATUS, value);
+            check(value == settled_status() && !value[4], $sformatf("STATUS %h after a crossing without drops", value));
+        end
+
+        // Back to back, and hrdata held through IDLE, BUSY and ERROR transfers
+        write_reg(A_THRESHOLD, 32'h2AA, "threshold with bits 0 and 4 clear");
+        expect_core_config("threshold with bits 0 and 4 clear");
+        crossing_drops(8'h41);
+        issue(make_xfer(1'b0, A_STATUS, 0));
+        issue(make_xfer(1'b0, A_ID, 0));
+        issue(make_xfer(1'b0, A_THRESHOLD, 0));
+        issue(make_xfer(1'b0, A_STATUS, 0));
+        issue(make_xfer(1'b0, A_DROPS_LAST, 0));
+        issue(make_xfer(1'b0, A_ID, 0));
+        issue(make_xfer(1'b0, A_SCALE, 0));
+        for (int i = 0; i < 7; i++) begin
+            collect(r);
+            model_transfer(r.xfer, r, "back to back around STATUS and ID");
+            case (r.xfer.addr)
+                A_STATUS: check(r.rdata == settled_status(), $sformatf("back-to-back STATUS %h", r.rdata));
+                A_THRESHOLD: check(r.rdata == 32'h2AA, $sformatf("back-to-back THRESHOLD %h", r.rdata));
+                A_DROPS_LAST: check(r.rdata == 32'h41, $sformatf("back-to-back DROPS_LAST %h", r.rdata));
+                default: ;
+            endcase
+        end
+        for (int i = 0; i < 6; i++) begin
+            read_reg(A_THRESHOLD, held);
+            case (i)
+                0: transfer(make_xfer(1'b0, A_ID, 0, SIZE_WORD, TRANS_IDLE), r);
+                1: transfer(make_xfer(1'b0, A_STATUS, 0, SIZE_WORD, TRANS_IDLE), r);
+                2: transfer(make_xfer(1'b0, A_ID, 0, SIZE_WORD, TRANS_BUSY), r);
+                3: transfer(make_xfer(1'b0, A_ID, 0, 3'b000), r);
+                4: transfer(make_xfer(1'b0, A_STATUS, 0, 3'b001), r);
+                default: transfer(make_xfer(1'b0, A_STATUS + 12'd2, 0), r);
+            endcase
+            model_transfer(r.xfer, r, "transfer that loads no read data");
+            check(r.rdata == held, $sformatf("hrdata %h after a transfer that loads nothing, held %h (case %0d)", r.rdata, held, i));
+        end
+        clear_sticky();
+
+        // A readback that ends while a read of ID or STATUS waits
+        row_data = 64'h5A5A_A5A0_3C3C_C3C2 & ~64'h0000_0011_0000_0011;
+        write_row(0, 50, row_data);
+        for (int high = 0; high < 2; high++) begin
+            issue(make_xfer(1'b0, table_address(0, 50, high), 0));
+            issue(make_xfer(1'b0, high != 0 ? A_STATUS : A_ID, 0));
+            collect(r);
+            check(!r.error && r.rdata == (high != 0 ? row_data[63:32] : row_data[31:0]),
+                  $sformatf("readback %h before a waiting read of %h", r.rdata, r.xfer.addr));
+            collect(r);
+            model_transfer(r.xfer, r, "read that waited for a readback");
+            if (high != 0) begin
+                check(r.rdata == settled_status(), $sformatf("STATUS %h after a readback", r.rdata));
+            end
+        end
+
+        // Zero from a fabric reset to the next snapshot: the first read is held through the reset
+        fabric_reset(4);
+        transfer(make_xfer(1'b0, A_STATUS, 0), r);
+        check(!r.aborted && !r.error && r.waits >= 1 && r.rdata == 32'h0000_0004,
+              $sformatf("STATUS held through a fabric reset: %h (waits %0d)", r.rdata, r.waits));
+        expect_core_config("after a fabric reset with drops");
+        wait_hclk(30);
+        read_reg(A_STATUS, value);
+        check(value == settled_status() && value[4], $sformatf("STATUS %h once the snapshot is back", value));
+
+        // hrdata stays zero through a fabric reset with haddr parked at ID
+        idle_addr = A_ID;
+        wait_hclk(2);
+        fabric_reset(4);
+        wait_hclk(4);
+        transfer(make_xfer(1'b0, A_CROSSINGS, 0, SIZE_WORD, TRANS_IDLE), r);
+        check(r.rdata == 32'd0, $sformatf("hrdata %h after a fabric reset with haddr at ID", r.rdata));
+        idle_addr = 12'h3F0;
+        expect_core_config("after a fabric reset with haddr at ID");
+
+        // Zero while the core is in reset, and after it until a crossing drops
+        wait_hclk(30);
+        rst_n = 1'b0;
+        wait_hclk(10);
+        read_reg(A_STATUS, value);
+        check(value == {22'd0, exp_readback_error, exp_bus_error, 8'h0C}, $sformatf("STATUS %h during a core reset after drops", value));
+        read_reg(A_DROPS_LAST, value);
+        check(value == 32'd0, $sformatf("DROPS_LAST %h during a core reset", value));
+        rst_n = 1'b1;
+        expect_core_config("after a core reset with drops");
+        wait_hclk(30);
+        read_reg(A_STATUS, value);
+        check(value == settled_status() && !value[4], $sformatf("STATUS %h after a core reset", value));
+    endtask
+
     // Assertion and release each take two clocks, and test mode passes the port through
     task automatic test_reset_sync();
         int edges;
@@ -1330,6 +1460,7 @@
         test_status_resets();
         test_readback_resets();
         test_both_resets();
+        test_drops_last();
         test_reset_sync();
         wait_hclk(10);
         check(expected_table_writes.size() == 0, "no table write left expected");
