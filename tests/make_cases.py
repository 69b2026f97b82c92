#!/usr/bin/env python3

import argparse
import math
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import jet_model  # noqa: E402

CASE_DIR = os.path.join(ROOT, "tests", "cases")

# The design's SPLITS parameter
SPLITS = 3

# BENCH TIMING
# Times are in core cycles of the bench. Crossing k starts in cycle BX0 + 25k.
PERIOD_NS = 0.998
HCLK_NS = 4.0
HCLK = HCLK_NS / PERIOD_NS
BX0 = 5
CYCLES = 25
FLUSH = 32
LAST_JET = 74
START = 16.7 / PERIOD_NS + HCLK           # first program edge after the power-up resets
CONFIG_LAG = 40 * HCLK + 2 * CYCLES + 8    # a write is applied within 40 hclk cycles and two crossings
SNAPSHOT_AGE = 24 * HCLK                   # status snapshot refresh plus the read itself
READBACK_HCLK = 15                         # request, up to 25 core cycles of waiting, answer
SYNC_CROSSING = 2                          # table crossing that starts right after the start-up
READY_SLACK = 120                          # core reset release to the last crossing that may be refused
CORE_RESET_MIN = 16
FABRIC_RESET_MIN = 4

# REGISTERS
ID = 0x000
STATUS = 0x004
THRESHOLD = 0x008
SCALE = 0x00C
DROPS_LAST = 0x010
DROPS_TOTAL = 0x014
OVERFLOW_COUNT = 0x018
CROSSINGS = 0x01C
TABLE_BASE = (0x400, 0x600)
ID_VALUE = jet_model.ID_VALUE
RESET_CONFIG = (0, 3)

ST_OVERFLOW = 1 << 0
ST_READY = 1 << 1
ST_PENDING = 1 << 2
ST_IN_RESET = 1 << 3
ST_DROPS_LAST = 1 << 4
ST_BUS_ERROR = 1 << 8
ST_RB_ERROR = 1 << 9

# PROGRAM OPS
OP_END, OP_WRITE, OP_READ, OP_IDLE, OP_WAIT, OP_POLL = 0, 1, 2, 3, 4, 5
OP_CORE_RESET, OP_FABRIC_RESET, OP_WAIT_FABRIC, OP_DRAIN, OP_MARK, OP_SYNC = 6, 7, 8, 9, 10, 11

OKAY, ERROR, EITHER = 0, 1, 2
IDLE, BUSY, NONSEQ, SEQ = 0, 1, 2, 3

CHECK_NONE, CHECK_EQUAL, CHECK_ONE_OF = 0, 1, 2
CHECK_DROPS_LAST, CHECK_DROPS_TOTAL, CHECK_OVERFLOW_COUNT = 3, 4, 5
CHECK_OVERFLOW_FLAG, CHECK_CROSSINGS = 6, 7

FIGURE_OVERFLOW, FIGURE_DROPPED = 1, 2

MASK32 = 0xFFFFFFFF


# FORMATS
def split(eta, phi, fraction=0):
    bank = ((eta & 3) << 1) | (phi & 1)
    addr = 5 * (eta >> 2) + (phi >> 1)
    return (bank << 13) | (addr << 8) | (fraction & 0xFF)


def unused(addr=31, bank=0, fraction=0x80):
    return (bank << 13) | (addr << 8) | fraction


def row(*splits):
    codes = list(splits) + [unused()] * (4 - len(splits))
    return sum(code << (16 * index) for index, code in enumerate(codes))


def tower(slot, long_et, short_et):
    return (slot << 26) | (long_et << 13) | short_et


def cycle_of(k, cycle=0):
    return BX0 + CYCLES * k + cycle


def crossing_at(time):
    return math.ceil((time - BX0) / CYCLES)


def balanced_rows():
    # Every tower covers two eta rows and two phi columns, so it reaches four
    # banks. Slot s sits at eta s (slot 19 at eta 15), which gives every bank
    # exactly 20 shares when both links send slots 0 to 19.
    fractions = [(96, 64, 56, 40), (64, 64, 64, 64), (128, 64, 32, 32),
                 (80, 80, 48, 48), (100, 60, 50, 46)]
    rows = ([], [])
    for link in (0, 1):
        for slot in range(20):
            eta = slot if slot < 19 else 15
            phi = (3 * slot) % 9 if link == 0 else (5 * slot + 4) % 9
            cells = [(eta, phi), (eta, phi + 1), (eta + 1, phi), (eta + 1, phi + 1)]
            parts = fractions[(slot + 2 * link) % len(fractions)]
            rows[link].append(row(*(split(e, p, f) for (e, p), f in zip(cells, parts))))
    return rows


# FORWARD GEOMETRY
# Lengths are in grid cells. Link l tiles phi 5l to 5l + 5 over eta 0 to 20
# with towers that each overlap one to three cells.
GEOMETRY_STEP = 1 / 16


def on_step(value):
    return round(value / GEOMETRY_STEP) * GEOMETRY_STEP


def forward_towers(rng, first_column):
    towers = []
    last_column = first_column + 5
    eta = 0
    while eta < 20:
        rows = min(rng.choice((1, 2, 3)), 20 - eta)
        if rows == 1:
            phi = first_column
            while phi < last_column:
                limit = math.floor(phi) + 3
                end = min(phi + on_step(rng.uniform(1.0, 3.0)), limit, last_column)
                if last_column - end < 0.5 and last_column <= limit:
                    end = last_column
                towers.append((eta, eta + 1, phi, end))
                phi = end
        else:
            for column in range(first_column, last_column):
                if rng.random() < 0.25:
                    cut = on_step(rng.uniform(eta + 0.4, eta + rows - 0.4))
                    towers.append((eta, cut, column, column + 1))
                    towers.append((cut, eta + rows, column, column + 1))
                else:
                    towers.append((eta, eta + rows, column, column + 1))
        eta += rows
    return towers


def overlap_row(eta_low, eta_high, phi_low, phi_high):
    area = (eta_high - eta_low) * (phi_high - phi_low)
    cells = []
    for eta in range(math.floor(eta_low), math.ceil(eta_high)):
        for phi in range(math.floor(phi_low), math.ceil(phi_high)):
            part = ((min(eta_high, eta + 1) - max(eta_low, eta))
                    * (min(phi_high, phi + 1) - max(phi_low, phi)))
            if part > 0:
                cells.append((eta, phi, 256 * part / area))
    if len(cells) > SPLITS:
        raise RuntimeError(f"a tower overlaps {len(cells)} cells")
    if len(cells) == 1:
        return row(split(cells[0][0], cells[0][1]))

    # Largest remainders, so that the fractions add up to 256
    fractions = [math.floor(exact) for _, _, exact in cells]
    order = sorted(range(len(cells)), key=lambda i: cells[i][2] - fractions[i], reverse=True)
    for index in order[:256 - sum(fractions)]:
        fractions[index] += 1
    return row(*(split(eta, phi, fraction) for (eta, phi, _), fraction in zip(cells, fractions)))


def falling_et(rng):
    mean = 2000 if rng.random() < 0.1 else 300
    long_et = min(8191, int(rng.expovariate(1 / mean)))
    return long_et, int(long_et * rng.uniform(0.3, 0.9))


class Case:
    def __init__(self, name, seed, hclk_phase_ps):
        self.name = name
        self.rng = random.Random(seed)
        self.hclk_phase_ps = hclk_phase_ps
        self.tables = [[None] * 64, [None] * 64]
        self.table_events = []
        self.patterns = {}
        self.no_bx = set()
        self.ops = []
        self.fetch = [START, START]        # when the master reaches the next op
        self.done = [START, START]         # when the last data phase ends
        self.threshold, self.scale = RESET_CONFIG
        self.status_sticky = 0
        self.sticky_unknown = 0
        self.stage = None
        self.configs = [RESET_CONFIG]
        self.config_events = [(-1e9, -1e9, -1e9, 0)]
        self.core_resets = [(0.0, 0.0, CORE_RESET_MIN, CORE_RESET_MIN + 1)]
        self.fabric_resets = [(0.0, 0.0, START - HCLK, START)]
        self.window_reads = []
        self.deferred = []
        self.workload = False
        self.window = (0, 0)
        self.rate = False
        self.rate_reads = []
        self.labels = {}
        self.marks = 0
        self.loaded = False
        self.exact = set()                 # crossings that must see one configuration
        self.held = 0                      # word that hrdata holds, ("op", index) once patched, or None
        self.held_reads = []               # (op, op whose word it must hold)
        self.status_reads = []
        self.reset_ops = {"core": [-1], "fabric": [-1]}   # op of each reset, in order

    # TIME
    # The master presents a transfer when it reaches it and the address phase
    # ends once the data phase before it has ended. Zero-time ops (resets,
    # marks) run at the edge where the transfer before them left its address
    # phase, which is the next fetch point.
    @property
    def lo(self):
        return max(self.fetch[0], self.done[0])

    @property
    def hi(self):
        return max(self.fetch[1], self.done[1])

    def transfer(self, lo_hclk, hi_hclk=None, hold=0):
        hi_hclk = lo_hclk if hi_hclk is None else hi_hclk
        if hold:
            accept_lo = max(self.fetch[0], self.done[0]) + (hold + 1) * HCLK
            accept_hi = max(self.fetch[1], self.done[1]) + (hold + 1) * HCLK + 0.5
        else:
            accept_lo = max(self.fetch[0] + HCLK, self.done[0])
            accept_hi = max(self.fetch[1] + HCLK, self.done[1]) + 0.5
        self.fetch = [accept_lo, accept_hi]
        self.done = [accept_lo + lo_hclk * HCLK, accept_hi + hi_hclk * HCLK + 0.5]
        return self.done[0], self.done[1]

    def at(self, k, cycle=0):
        target = cycle_of(k, cycle)
        if self.hi + 4 > target:
            raise RuntimeError(f"{self.name}: program reaches crossing {k} cycle {cycle} "
                               f"at {self.hi:.0f}, after {target}")
        self.op(OP_WAIT, data=target)
        self.fetch = [target, target + HCLK + 1]

    def now(self):
        return crossing_at(self.hi)

    # PROGRAM
    def op(self, code, addr=0, data=0, mask=MASK32, aux=0, size=2, trans=NONSEQ,
           sel=True, resp=OKAY, exact=False, may_abort=False, check=CHECK_NONE,
           figure=0, rate=False, stall=0):
        word = (code | (size << 8) | (trans << 11) | ((0 if sel else 1) << 13)
                | (resp << 14) | (int(exact) << 16) | (int(may_abort) << 17)
                | (check << 18) | (figure << 21) | (int(rate) << 23) | (stall << 24))
        self.ops.append((word, addr, data & MASK32, mask & MASK32, aux & MASK32))

    def mark(self):
        self.marks += 1
        self.op(OP_MARK, data=self.marks)
        return self.marks

    def transfer_response(self, addr, write, size, trans, sel):
        if not sel or trans in (IDLE, BUSY):
            return None
        if size != 2 or addr & 3:
            return ERROR
        if addr >= 0x800 or 0x020 <= addr < 0x400:
            return ERROR
        if write and (addr == ID or DROPS_LAST <= addr <= CROSSINGS):
            return ERROR
        if write and addr >= 0x400:
            link, row_index, high = self.table_address(addr)
            if high and self.stage is None or high and self.stage[:2] != (link, row_index):
                return ERROR
        return OKAY

    @staticmethod
    def table_address(addr):
        link = 0 if addr < 0x600 else 1
        offset = addr - TABLE_BASE[link]
        return link, offset >> 3, bool(offset & 4)

    def write(self, addr, data, size=2, trans=NONSEQ, sel=True, stall=0, may_abort=False,
              kept=False):
        resp = self.transfer_response(addr, True, size, trans, sel)
        if resp is None:
            self.op(OP_WRITE, addr, data, size=size, trans=trans, sel=sel, resp=OKAY,
                    exact=sel, stall=stall)
            self.transfer(1 if sel else 0, hold=stall)
            return
        self.op(OP_WRITE, addr, data, size=size, trans=trans, resp=resp, exact=not kept,
                stall=stall, may_abort=may_abort)
        if resp == ERROR:
            self.status_sticky |= ST_BUS_ERROR
            self.transfer(2, hold=stall)
            return
        end_lo, end_hi = self.transfer(1, 8 if kept else 1, hold=stall)
        if addr == STATUS:
            self.status_sticky &= ~data & (ST_BUS_ERROR | ST_RB_ERROR)
            self.sticky_unknown &= ~data
        elif addr == THRESHOLD:
            self.set_config(data & 0x3FFFFF, self.scale, end_lo, end_hi)
        elif addr == SCALE:
            self.set_config(self.threshold, data & 0xF, end_lo, end_hi)
        elif addr >= 0x400:
            link, row_index, high = self.table_address(addr)
            if not high:
                self.stage = (link, row_index, data)
            else:
                value = (data << 32) | self.stage[2]
                self.stage = None
                self.table_events.append((end_lo - 2, end_hi + 2, link, row_index, value))

    def set_config(self, threshold, scale, end_lo, end_hi):
        self.threshold, self.scale = threshold, scale
        self.configs.append((threshold, scale))
        self.config_events.append((end_lo - HCLK, end_hi, end_hi, len(self.configs) - 1))

    def read(self, addr, expect=0, mask=MASK32, size=2, trans=NONSEQ, sel=True, check=None,
             other=None, resp=None, exact=True, may_abort=False, figure=0, rate=False, stall=0,
             held=False):
        # With held, an IDLE, BUSY or ERROR transfer checks that hrdata keeps its word
        response = self.transfer_response(addr, False, size, trans, sel)
        if held and (response == OKAY or not sel):
            raise RuntimeError(f"{self.name}: a held-word check needs a selected IDLE, BUSY or ERROR transfer")
        if response is None:
            self.op(OP_READ, addr, self.held_word() if held else 0, size=size, trans=trans, sel=sel,
                    exact=sel, stall=stall, check=CHECK_EQUAL if held else CHECK_NONE)
            self.transfer(1 if sel else 0, hold=stall)
            return None
        if response == ERROR:
            self.status_sticky |= ST_BUS_ERROR
            self.op(OP_READ, addr, self.held_word() if held else 0, size=size, trans=trans, resp=ERROR,
                    exact=True, stall=stall, check=CHECK_EQUAL if held else CHECK_NONE)
            self.transfer(2, hold=stall)
            return None
        if check is None:
            check = CHECK_EQUAL if other is None else CHECK_ONE_OF
        self.op(OP_READ, addr, expect, mask, other or 0, size=size, trans=trans,
                resp=OKAY if resp is None else resp, exact=exact, may_abort=may_abort,
                check=check, figure=figure, rate=rate, stall=stall)
        known = check == CHECK_EQUAL and mask == MASK32 and not may_abort and resp in (None, OKAY)
        self.held = (expect & MASK32) if known else None
        end_lo, end_hi = self.transfer(1, hold=stall)
        if check in (CHECK_DROPS_LAST, CHECK_DROPS_TOTAL, CHECK_OVERFLOW_COUNT,
                     CHECK_OVERFLOW_FLAG, CHECK_CROSSINGS):
            self.window_reads.append((end_lo, end_hi, check))
        return end_lo, end_hi

    def held_word(self):
        # The word is patched in later when it comes from a deferred read
        if self.held is None:
            raise RuntimeError(f"{self.name}: the word that hrdata holds is not known here")
        if isinstance(self.held, tuple):
            self.held_reads.append((len(self.ops), self.held[1]))
            return 0
        return self.held

    def read_status(self, core_bits=0, core_mask=0, settled=False):
        # Bit 4 is checked wherever the snapshot's drop count is settled. With
        # settled, the whole word is checked: core_bits give bits 1 to 3, and
        # overflow and drops_last come from the crossings.
        known = (ST_BUS_ERROR | ST_RB_ERROR) & ~self.sticky_unknown
        index = len(self.ops)
        if settled:
            if self.sticky_unknown:
                raise RuntimeError(f"{self.name}: whole STATUS read with unknown sticky bits")
            end = self.read(STATUS, core_bits | self.status_sticky, MASK32)
            self.held = ("op", index)
        else:
            end = self.read(STATUS, core_bits | (self.status_sticky & known),
                            core_mask | known | 0xFFFFFCE0)
        self.status_reads.append((index, end[0], end[1], settled))
        return end

    def read_table(self, link, row_index, resp=OKAY, may_abort=False, words=(False, True)):
        value = self.tables[link][row_index]
        for lo, hi, event_link, event_row, event_value in self.table_events:
            if (event_link, event_row) == (link, row_index):
                value = event_value
        if value is None:
            raise RuntimeError(f"{self.name}: readback of unwritten row {link}/{row_index}")
        for high in words:
            addr = TABLE_BASE[link] + 8 * row_index + (4 if high else 0)
            word = (value >> 32) if high else value & MASK32
            if resp == ERROR:
                # hrdata keeps its word
                held = self.held is not None
                self.op(OP_READ, addr, self.held_word() if held else 0, MASK32, size=2, resp=resp,
                        exact=False, may_abort=may_abort, check=CHECK_EQUAL if held else CHECK_NONE)
            else:
                self.op(OP_READ, addr, word, MASK32, size=2, resp=resp, exact=False,
                        may_abort=may_abort, check=CHECK_EQUAL)
            if resp == ERROR:
                self.status_sticky |= ST_BUS_ERROR | ST_RB_ERROR
            elif resp == EITHER or may_abort:
                self.sticky_unknown |= ST_BUS_ERROR | ST_RB_ERROR
                self.held = None
            else:
                self.held = word
            self.transfer(2, READBACK_HCLK)

    def poll(self, addr, expect, mask, tries=60, bound=None):
        # The bound is what the specification allows for the awaited event, in
        # hclk cycles; the tries only stop a hung run.
        self.op(OP_POLL, addr, expect, mask, tries)
        self.held = None
        end_lo, end_hi = self.transfer(1, 2 * tries + 2 if bound is None else bound + 2)
        self.fetch = [end_lo, end_hi]

    def poll_ready(self, tries=60):
        _, fall_hi, rise_lo, rise_hi = self.core_resets[-1]
        bound = max(0.0, rise_hi + READY_SLACK + SNAPSHOT_AGE - self.hi) / HCLK
        self.poll(STATUS, ST_READY, ST_READY | ST_IN_RESET, tries, bound)

    def poll_pending(self):
        self.poll(STATUS, 0, ST_PENDING, tries=30, bound=42)

    def idle(self, count):
        self.op(OP_IDLE, data=count)
        self.fetch = [self.fetch[0] + count * HCLK, self.fetch[1] + count * HCLK]

    def drain(self):
        self.op(OP_DRAIN)
        self.fetch = [max(self.fetch[0], self.done[0]), max(self.fetch[1], self.done[1])]

    def core_reset(self, delay_ns=0.5, length=CORE_RESET_MIN):
        self.reset_ops["core"].append(len(self.ops))
        self.op(OP_CORE_RESET, data=int(delay_ns * 1000), aux=length)
        fall_lo = self.fetch[0] + delay_ns / PERIOD_NS
        fall_hi = self.fetch[1] + delay_ns / PERIOD_NS + 1
        self.core_resets.append((fall_lo, fall_hi, fall_lo + length, fall_hi + length + 1))

    def fabric_reset(self, delay_ns=0.5, length=FABRIC_RESET_MIN, park=None):
        # park holds haddr at that address from here to the next transfer
        self.reset_ops["fabric"].append(len(self.ops))
        self.op(OP_FABRIC_RESET, addr=0 if park is None else (1 << 31) | park,
                data=int(delay_ns * 1000), aux=length)
        self.held = 0
        fall_lo = self.fetch[0] + delay_ns / PERIOD_NS
        fall_hi = self.fetch[1] + delay_ns / PERIOD_NS + 1
        rise_hi = fall_hi + length * HCLK + 1
        self.fabric_resets.append((fall_lo, fall_hi, fall_lo + length * HCLK, rise_hi))
        self.threshold, self.scale = RESET_CONFIG
        self.configs.append(RESET_CONFIG)
        self.config_events.append((fall_lo, rise_hi + 4 * HCLK, fall_hi + 3 * HCLK,
                                   len(self.configs) - 1))
        self.status_sticky = 0
        self.sticky_unknown = 0
        self.stage = None

    def wait_fabric(self):
        self.op(OP_WAIT_FABRIC)
        _, fall_hi, rise_lo, rise_hi = self.fabric_resets[-1]
        self.fetch = [max(self.fetch[0], rise_lo), max(self.fetch[1], rise_hi + HCLK)]

    # STIMULUS
    def load_tables(self, tables):
        # Rows written in traffic become table events, so every crossing is
        # modelled with the rows that it meets
        if not self.loaded:
            raise RuntimeError(f"{self.name}: tables loaded in traffic before init()")
        for link in (0, 1):
            for row_index, value in enumerate(tables[link]):
                self.write(TABLE_BASE[link] + 8 * row_index, value & MASK32)
                self.write(TABLE_BASE[link] + 8 * row_index + 4, value >> 32)

    def table(self, link, row_index, value):
        # init() writes the rows over AHB-Lite, so a row set later never
        # reaches the design although the model would use it
        if self.loaded:
            raise RuntimeError(f"{self.name}: row {link}/{row_index} is set after the tables were loaded")
        self.tables[link][row_index] = value

    def put(self, k, cycle, link, word):
        pattern = self.patterns.setdefault(k, [[None, None] for _ in range(CYCLES)])
        if pattern[cycle][link] is not None:
            raise RuntimeError(f"{self.name}: two towers on link {link} in crossing {k} cycle {cycle}")
        pattern[cycle][link] = word

    def fill(self, k, towers):
        for cycle, link, word in towers:
            self.put(k, cycle, link, word)

    def init(self, threshold=None, scale=None):
        self.idle(4)
        for link in (0, 1):
            for row_index, value in enumerate(self.tables[link]):
                if value is not None:
                    self.write(TABLE_BASE[link] + 8 * row_index, value & MASK32)
                    self.write(TABLE_BASE[link] + 8 * row_index + 4, value >> 32)
        self.table_events = []
        self.loaded = True
        if threshold is not None:
            self.write(THRESHOLD, threshold)
        if scale is not None:
            self.write(SCALE, scale)
        self.config_events = [(-1e9, -1e9, -1e9, len(self.configs) - 1)]
        self.poll(STATUS, ST_READY, ST_READY | ST_PENDING, tries=80)

        # The bench maps the next crossing that starts to table crossing
        # SYNC_CROSSING, so the time that the start took does not matter.
        self.op(OP_SYNC, data=SYNC_CROSSING)
        start = cycle_of(SYNC_CROSSING)
        self.fetch = [start, start + HCLK + 1]
        self.done = [start - 1e6, start]
        return SYNC_CROSSING + 1

    def read_counter(self, addr, figure=0, or_zero=False, rate=False):
        # The value is known once the model has run, so it is patched in finish()
        index = len(self.ops)
        if or_zero:
            end_lo, end_hi = self.read(addr, 0, check=CHECK_ONE_OF, other=0)
        else:
            end_lo, end_hi = self.read(addr, 0, figure=figure, rate=rate)
            self.held = ("op", index)
        self.deferred.append((index, addr, end_lo, end_hi))
        if rate:
            # The bench takes the counters since the last core reset as those of the whole run
            if len(self.core_resets) > 1:
                raise RuntimeError(f"{self.name}: rate read after a core reset")
            self.rate = True
            self.rate_reads.append((end_lo, end_hi))

    def rate_counters(self):
        self.read_counter(OVERFLOW_COUNT, rate=True)
        self.read_counter(DROPS_TOTAL, rate=True)

    def poll_counter(self, addr, tries=15):
        index = len(self.ops)
        self.poll(addr, 0, MASK32, tries, bound=SNAPSHOT_AGE / HCLK + 2)
        self.held = ("op", index)
        self.deferred.append((index, addr, self.done[1], self.done[1]))

    def final_counters(self, k_last, figures=False, rate=False):
        self.at(k_last + 2 + math.ceil(SNAPSHOT_AGE / CYCLES) + 1)
        self.mark()
        self.read_counter(OVERFLOW_COUNT, FIGURE_OVERFLOW if figures else 0, rate=rate)
        self.read_counter(DROPS_TOTAL, FIGURE_DROPPED if figures else 0, rate=rate)
        self.read_counter(DROPS_LAST)
        index = len(self.ops)
        self.read_status(ST_READY, ST_READY | ST_OVERFLOW | ST_PENDING | ST_IN_RESET)
        self.deferred.append((index, STATUS) + tuple(self.done))

    # EXPECTED RESULTS
    def crossing_list(self, count):
        crossings = []
        for k in range(count):
            pattern = self.patterns.get(k)
            if pattern is None:
                crossings.append([(None, None)] * CYCLES)
            else:
                crossings.append([tuple(pair) for pair in pattern])
        return crossings

    def table_version(self, version):
        tables = [[value or 0 for value in self.tables[link]] for link in (0, 1)]
        for _, _, link, row_index, value in self.table_events[:version]:
            tables[link][row_index] = value
        return tables

    def bank_loads(self, k, tables):
        loads = [0] * 8
        for pair in self.patterns.get(k, []):
            for link, word in enumerate(pair):
                if word is not None:
                    for bank, *_ in jet_model.tower_shares(word, tables[link][word >> 26], SPLITS):
                        loads[bank] += 1
        return loads

    def rows_used(self, k):
        used = set()
        for cycle, pair in enumerate(self.patterns.get(k, [])):
            for link, word in enumerate(pair):
                if word is not None:
                    used.add((link, word >> 26))
        return used

    def possible_configs(self, k):
        turn = cycle_of(k + 1)
        start = cycle_of(k)
        resets = [rise_lo for _, _, rise_lo, rise_hi in self.core_resets if rise_hi < start]
        reset_rise = max(resets) if resets else -1e9
        definite = 0
        possible = []
        for lo, hi, master, config_id in self.config_events:
            if hi + CONFIG_LAG <= turn or master <= reset_rise:
                definite = max(definite, config_id)
        for lo, hi, master, config_id in self.config_events:
            if config_id > definite and lo < turn:
                possible.append(config_id)
        return [definite] + sorted(set(possible))

    def counted(self, k):
        # A core reset that falls once the drop count is final leaves it counted,
        # although the crossing's jets are cut
        start = cycle_of(k)
        for fall_lo, fall_hi, rise_lo, rise_hi in self.core_resets[1:]:
            if fall_lo <= cycle_of(k, FLUSH + 8) and rise_hi + 3 >= start:
                return False
        return True

    def finish(self):
        self.op(OP_END)
        end_time = self.hi + 10
        last_pattern = max(self.patterns) if self.patterns else 0
        count = max(crossing_at(end_time) + 4, last_pattern + 4)
        end_cycle = max(end_time, cycle_of(last_pattern, LAST_JET + 2))

        # Configurations that may hold at each crossing, and the runs that give them
        config_sets = [self.possible_configs(k) for k in range(count)]
        for k in sorted(self.exact):
            if len(config_sets[k]) != 1:
                raise RuntimeError(f"{self.name}: crossing {k} may see configurations {config_sets[k]}")
        width = max(len(configs) for configs in config_sets)
        crossings = self.crossing_list(count)

        # Table version of each crossing; a changed row is never used near its write
        version_of = []
        for k in range(count):
            start = cycle_of(k)
            version = sum(1 for lo, hi, *_ in self.table_events if hi < start)
            for lo, hi, link, row_index, _ in self.table_events:
                if (link, row_index) in self.rows_used(k) and lo - 5 <= start + CYCLES and hi + 5 >= start:
                    raise RuntimeError(f"{self.name}: crossing {k} uses row {link}/{row_index} "
                                       f"while it is written")
            version_of.append(version)

        # Only the table versions that crossings with towers see are run
        # through the model, because a table loaded in traffic makes one per
        # row. A crossing without towers takes the version before its own.
        versions = sorted({version_of[k] for k in self.patterns if k < count} | {0})
        for k in range(count):
            version_of[k] = max(version for version in versions if version <= version_of[k])
        results = {}
        for version in versions:
            tables = self.table_version(version)
            per_config = {}
            for column in range(width):
                chosen = [configs[min(column, len(configs) - 1)] for configs in config_sets]
                thresholds = [self.configs[c][0] for c in chosen]
                scales = [self.configs[c][1] for c in chosen]
                run = jet_model.run_crossings(tables, crossings, threshold=thresholds, scale=scales,
                                               splits=SPLITS)
                for k, (config_id, result) in enumerate(zip(chosen, run)):
                    per_config.setdefault(k, {})[config_id] = result
            results[version] = per_config
        changed = {(link, row_index) for _, _, link, row_index, _ in self.table_events}
        for k in range(count):
            if not self.rows_used(k) & changed:
                first = results[0][k][config_sets[k][0]]
                for version in versions[1:]:
                    other = results[version][k][config_sets[k][0]]
                    if (other["jets"], other["drops"]) != (first["jets"], first["drops"]):
                        raise RuntimeError(f"{self.name}: crossing {k} depends on an earlier table")

        # Outcomes that do not hang on which crossing is accepted first after a core reset
        if len(self.core_resets) > 1:
            for k in range(count):
                if k not in self.patterns:
                    continue
                config_id = config_sets[k][0]
                alone = jet_model.run_crossings(self.table_version(version_of[k]), [crossings[k]],
                                                threshold=self.configs[config_id][0],
                                                scale=self.configs[config_id][1],
                                                splits=SPLITS)[0]
                chained = results[version_of[k]][k][config_id]
                if (alone["jets"], alone["drops"]) != (chained["jets"], chained["drops"]):
                    raise RuntimeError(f"{self.name}: crossing {k} depends on the crossing before it")
                if not self.counted(k) and chained["drops"]:
                    raise RuntimeError(f"{self.name}: crossing {k} may be cut by a reset and drops shares")

        # Per crossing: alternatives, drops and counters since the last core reset
        jet_sets = []
        jet_index = {}
        records = []
        total = overflow = 0
        epoch_rise = self.core_resets[0][3]
        summary = {"drops": 0, "overflows": 0, "max_bank_queue": 0,
                   "bank_loads": [0] * 8, "over_rate": 0, "within_rate_drops": []}
        for k in range(count):
            start = cycle_of(k)
            for fall_lo, fall_hi, rise_lo, rise_hi in self.core_resets[1:]:
                if epoch_rise < rise_hi < start:
                    epoch_rise = rise_hi
                    total = overflow = 0
            per_config = results[version_of[k]][k]
            groups = {}
            for config_id in config_sets[k]:
                jets = tuple(per_config[config_id]["jets"])
                low, high = groups.get(jets, (config_id, config_id))
                groups[jets] = (min(low, config_id), max(high, config_id))
            if len(groups) > 4:
                raise RuntimeError(f"{self.name}: crossing {k} has {len(groups)} possible jet sets")
            result = per_config[config_sets[k][0]]
            drops = result["drops"]
            if self.counted(k):
                total += drops
                overflow += 1 if drops else 0
            summary["drops"] += drops
            summary["overflows"] += 1 if drops else 0
            summary["max_bank_queue"] = max(summary["max_bank_queue"], result["max_bank_queue"])
            alternatives = []
            for jets, (low, high) in sorted(groups.items(), key=lambda item: item[1]):
                if jets not in jet_index:
                    jet_index[jets] = len(jet_sets)
                    jet_sets.append(jets)
                alternatives.append((jet_index[jets], low, high))
            first_tower = CYCLES + 6
            for cycle, pair in enumerate(self.patterns.get(k, [])):
                if any(word is not None for word in pair):
                    first_tower = cycle
                    break
            tables = self.table_version(version_of[k])
            loads = self.bank_loads(k, tables)
            summary["bank_loads"] = [max(a, b) for a, b in zip(summary["bank_loads"], loads)]
            over = jet_model.over_rate(tables, crossings[k], SPLITS) is not None
            if over:
                summary["over_rate"] += 1
            elif drops:
                summary["within_rate_drops"].append((k, drops, loads))
            records.append((k, alternatives, drops, total, overflow, first_tower, max(loads), over))

        self.check_windows(records)
        self.patch_counters(records)
        self.patch_status(records)
        for index, source in self.held_reads:
            word, addr, data, mask, aux = self.ops[index]
            self.ops[index] = (word, addr, self.ops[source][2], mask, aux)
        watchdog_ns = int((end_cycle + 2000) * PERIOD_NS * 1.5)
        self.write_hex(records, jet_sets, end_cycle, watchdog_ns)
        return summary, records

    def check_windows(self, records):
        # Window checks of the counters are only placed away from core resets
        for lo, hi, check in self.window_reads:
            for fall_lo, fall_hi, rise_lo, rise_hi in self.core_resets[1:]:
                if check != CHECK_CROSSINGS and fall_lo - 50 <= hi and rise_hi + READY_SLACK + SNAPSHOT_AGE >= lo:
                    raise RuntimeError(f"{self.name}: counter read at {lo:.0f} meets a core reset")

        # A rate read must not meet the count of any crossing with towers,
        # whatever the design drops, so the bench knows which crossings it covers
        for lo, hi in self.rate_reads:
            for k, pattern in self.patterns.items():
                if any(word is not None for pair in pattern for word in pair) \
                        and cycle_of(k, FLUSH) <= hi and cycle_of(k, FLUSH + 4) >= lo - SNAPSHOT_AGE:
                    raise RuntimeError(f"{self.name}: rate read at {lo:.0f} meets the count of crossing {k}")

    def patch_counters(self, records):
        # A deferred read must see a value that no longer changes
        for index, addr, time, time_hi in self.deferred:
            values = set()
            for moment in (time - SNAPSHOT_AGE, time_hi):
                done = [record for record in records if cycle_of(record[0], FLUSH + 4) <= moment]
                last = done[-1] if done else (0, [], 0, 0, 0, 0, 0, False)
                if addr == OVERFLOW_COUNT:
                    values.add(last[4])
                elif addr == DROPS_TOTAL:
                    values.add(last[3])
                elif addr == DROPS_LAST:
                    values.add(last[2])
                else:
                    values.add(ST_OVERFLOW if last[4] else 0)
            if len(values) != 1:
                raise RuntimeError(f"{self.name}: counter read at {time:.0f} is not settled")
            value = values.pop()
            word, op_addr, data, mask, aux = self.ops[index]
            if addr == STATUS:
                data = (data & ~ST_OVERFLOW) | value
            elif (word >> 18) & 7 == CHECK_ONE_OF:
                aux = data
                data = value
            else:
                data = value
            self.ops[index] = (word, op_addr, data, mask, aux)

    def snapshot_values(self, records, index, lo, hi, field):
        # Values of a snapshot field that read op index, ending between lo and
        # hi, may see: the last count that was final a snapshot age before,
        # every count that may land since, and zero near an earlier reset of
        # either domain
        start = lo - SNAPSHOT_AGE
        before = [record for record in records if cycle_of(record[0], FLUSH + 4) <= start]
        values = {before[-1][field] if before else 0}
        values |= {record[field] for record in records
                   if cycle_of(record[0], FLUSH + 4) > start and cycle_of(record[0], FLUSH) <= hi}
        for op, (fall_lo, fall_hi, rise_lo, rise_hi) in zip(self.reset_ops["core"], self.core_resets):
            if op < index and rise_hi + READY_SLACK + SNAPSHOT_AGE + 2 * CYCLES >= start:
                values.add(0)
                values |= {record[field] for record in records
                           if fall_lo - 4 * CYCLES - SNAPSHOT_AGE <= cycle_of(record[0], FLUSH) <= hi}
        for op, (fall_lo, fall_hi, rise_lo, rise_hi) in zip(self.reset_ops["fabric"], self.fabric_resets):
            if op < index and rise_hi + SNAPSHOT_AGE + 2 * HCLK >= start:
                values.add(0)
        return values

    def patch_status(self, records):
        for index, lo, hi, settled in self.status_reads:
            word, op_addr, data, mask, aux = self.ops[index]
            drops = {value != 0 for value in self.snapshot_values(records, index, lo, hi, 2)}
            if settled:
                overflow = {value != 0 for value in self.snapshot_values(records, index, lo, hi, 4)}
                if len(drops) != 1 or len(overflow) != 1:
                    raise RuntimeError(f"{self.name}: whole STATUS read at {lo:.0f} is not settled")
                data &= ~(ST_OVERFLOW | ST_DROPS_LAST)
                data |= ST_OVERFLOW if overflow.pop() else 0
            if len(drops) == 1:
                data = (data & ~ST_DROPS_LAST) | (ST_DROPS_LAST if drops.pop() else 0)
                mask |= ST_DROPS_LAST
            self.ops[index] = (word, op_addr, data, mask, aux)

    def write_hex(self, records, jet_sets, end_cycle, watchdog_ns):
        words = [0] * 16
        crossing_base = len(words)
        pattern_words = []
        pattern_index = {}
        crossing_words = []
        for k, alternatives, drops, total, overflow, first_tower, load, over in records:
            pattern = self.patterns.get(k)
            if pattern is None:
                index = 0
            else:
                key = tuple(tuple(pair) for pair in pattern)
                if key not in pattern_index:
                    pattern_index[key] = len(pattern_index) + 1
                    masks = [0, 0]
                    data = []
                    for cycle, pair in enumerate(pattern):
                        for link, word in enumerate(pair):
                            if word is not None:
                                masks[link] |= 1 << cycle
                            data.append(word or 0)
                    pattern_words.append(masks + data)
                index = pattern_index[key]
            record = [index | ((1 << 16) if k in self.no_bx else 0), len(alternatives)]
            record += [alternative[0] for alternative in alternatives] + [0] * (4 - len(alternatives))
            record += [(low << 16) | high for _, low, high in alternatives] + [0] * (4 - len(alternatives))
            record += [drops, total, overflow, first_tower, load, int(over)]
            crossing_words += record
        pattern_base = crossing_base + len(crossing_words)
        empty = [0, 0] + [0] * (2 * CYCLES)
        flat_patterns = empty + [word for pattern in pattern_words for word in pattern]
        jet_base = pattern_base + len(flat_patterns)
        flat_jets = [word for jets in jet_sets for word in jets]
        program_base = jet_base + len(flat_jets)
        flat_program = [word for op in self.ops for word in op]
        words[0:13] = [0x4A465442, len(records), crossing_base, pattern_base, jet_base,
                       program_base, self.hclk_phase_ps, int(self.workload), watchdog_ns,
                       int(math.ceil(end_cycle)), BX0, self.window[0], self.window[1]]
        words += crossing_words + flat_patterns + flat_jets + flat_program
        path = os.path.join(CASE_DIR, f"{self.name}.hex")
        with open(path, "w") as handle:
            handle.write("// generated by tests/make_cases.py\n")
            for offset in range(0, len(words), 8):
                handle.write(" ".join(f"{word:08x}" for word in words[offset:offset + 8]) + "\n")
        return path


# SCENARIOS
def balanced_case(name, seed, phase_ps, hot=False):
    case = Case(name, seed, phase_ps)
    rows = balanced_rows()
    for link in (0, 1):
        for slot, value in enumerate(rows[link]):
            case.table(link, slot, value)
        if hot:
            # Every split of the hot row goes to bank 3, a whole tower per cell
            case.table(link, 20, row(split(1, 1), split(5, 3), split(9, 5), split(13, 7)))
    return case


def random_et(rng, long_max=4096, short_max=2048):
    if rng.random() < 0.05:
        return rng.randrange(4096, 8192), rng.randrange(2048, 8192)
    return rng.randrange(0, long_max), rng.randrange(0, short_max)


def balanced_crossing(case, k, order=None, cycles=range(20)):
    for link in (0, 1):
        slots = list(range(20)) if order is None else order[link]
        for cycle in cycles:
            case.put(k, cycle, link, tower(slots[cycle], *random_et(case.rng)))


def hot_crossing(case, k):
    for cycle in range(20):
        for link in (0, 1):
            case.put(k, cycle, link, tower(20, case.rng.randrange(2000, 8192),
                                           case.rng.randrange(0, 8192)))


def counter_reads(case, k, cycle=3):
    case.at(k, cycle)
    case.read(DROPS_LAST, check=CHECK_DROPS_LAST)
    case.read(DROPS_TOTAL, check=CHECK_DROPS_TOTAL)
    case.read(OVERFLOW_COUNT, check=CHECK_OVERFLOW_COUNT)
    case.read(STATUS, mask=ST_OVERFLOW, check=CHECK_OVERFLOW_FLAG)
    case.read(CROSSINGS, check=CHECK_CROSSINGS)


# SUSTAINED WORKLOAD GENERATOR
# One generator draws the geometry first and then the crossings in order
def forward_tables(rng, name):
    towers = [forward_towers(rng, 5 * link) for link in (0, 1)]
    tables = []
    for link in (0, 1):
        if len(towers[link]) > 64:
            raise RuntimeError(f"{name}: link {link} has {len(towers[link])} towers")
        tables.append([overlap_row(*shape) for shape in towers[link]])
    return tables


def forward_crossing(rng, tables):
    # The 20 towers of a link that carry Et leave in slot order
    pattern = [[None, None] for _ in range(CYCLES)]
    for link in (0, 1):
        slots = sorted(rng.sample(range(len(tables[link])), 20))
        for cycle, slot in enumerate(slots):
            pattern[cycle][link] = tower(slot, *falling_et(rng))
    return pattern


def workload(count=400):
    case = Case("workload", 11, 1300)
    case.workload = True
    rng = case.rng
    tables = forward_tables(rng, "workload")
    for link in (0, 1):
        for slot, value in enumerate(tables[link]):
            case.table(link, slot, value)
    k0 = case.init(threshold=100)

    for k in range(k0, k0 + count):
        case.patterns[k] = forward_crossing(rng, tables)
    for k in range(k0 + 6, k0 + count, 8):
        counter_reads(case, k)
    case.window = (k0, k0 + count - 1)
    case.final_counters(k0 + count - 1, figures=True, rate=True)
    return case


def balanced(count=200):
    case = balanced_case("balanced", 21, 1300)
    k0 = case.init(threshold=100)
    for k in range(k0, k0 + count):
        balanced_crossing(case, k)
    for k in range(k0 + 6, k0 + count, 8):
        counter_reads(case, k)
    case.window = (k0, k0 + count - 1)
    case.final_counters(k0 + count - 1, rate=True)
    return case


def random_order(count=24):
    case = balanced_case("random_order", 12, 2700)
    k0 = case.init(scale=2)
    for n in range(count):
        k = k0 + n
        order = []
        for link in (0, 1):
            slots = list(range(20))
            case.rng.shuffle(slots)
            order.append(slots)
        if n % 6 == 5:
            cycles = sorted(case.rng.sample(range(20), 12))
        else:
            cycles = range(20)
        balanced_crossing(case, k, order, cycles)
        if n % 5 == 3:
            case.no_bx.add(k)
    for k in range(k0 + 5, k0 + count, 9):
        counter_reads(case, k)
    case.final_counters(k0 + count - 1)
    return case


# Link 0 sends towers in cycles 0 to 9 that name bank 0 in three cells, link 1
# ten one-share towers to a fourth cell of bank 0: 40 shares, of which the
# write order keeps towers 0 to 5 of both links and split 0 of link 0's tower
# 6. Et is small on the towers that the share paths of releases 1.0 and 1.1
# both sum and large on the others, so the jets show which shares were kept.
S4_CELLS = ((0, 0), (8, 0), (16, 0))
S4_LINK1_CELL = (4, 4)
S4_ET = ([(600, 300)] * 5 + [(4000, 2000)] * 2 + [(8000, 8000)] * 3,
         [(600, 300)] * 6 + [(4000, 2000)] * 4)


def s4_crossing(case, k):
    for link in (0, 1):
        for cycle, (long_et, short_et) in enumerate(S4_ET[link]):
            case.put(k, cycle, link, tower(21, long_et, short_et))


# Drop counts with one bit set. 128 would need more shares of one bank than
# three splits a tower give in a crossing (at most 150, of which 25 are served).
DROP_BITS = [1 << bit for bit in range(7)]
DROPS_BLOCK = 6
ONE_SHARE_SLOT = 22


def drops_pattern(case, count):
    # Link 0 sends towers of the hot row and link 1 one-share towers, both to
    # bank 3 from cycle 0, as many as give the count
    tables = [[value or 0 for value in case.tables[link]] for link in (0, 1)]
    for hot in range(CYCLES + 1):
        for single in range(CYCLES + 1):
            slots = [(cycle, 0, 20) for cycle in range(hot)] + [(cycle, 1, ONE_SHARE_SLOT) for cycle in range(single)]
            towers = [(cycle, link, tower(slot, 100, 10)) for cycle, link, slot in slots]
            result = jet_model.run_crossings(tables, [jet_model.with_towers(towers)], splits=SPLITS)[0]
            if result["drops"] == count:
                return [(cycle, link, tower(slot, *random_et(case.rng))) for cycle, link, slot in slots]
    raise RuntimeError(f"{case.name}: no crossing drops {count} shares")


def drops_last_blocks(case, k):
    # Runs of crossings that drop the same count, each followed by a run
    # without drops, so that STATUS is read whole once the snapshot settles
    for count in DROP_BITS:
        pattern = drops_pattern(case, count)
        for n in range(DROPS_BLOCK):
            case.fill(k + n, pattern)
            case.drop_counts[k + n] = count
        case.at(k + DROPS_BLOCK - 1, 12)
        case.mark()
        case.read_status(ST_READY, settled=True)
        case.read_counter(DROPS_LAST)
        k += DROPS_BLOCK
        for n in range(DROPS_BLOCK):
            balanced_crossing(case, k + n)
            case.drop_free.append(k + n)
        case.at(k + DROPS_BLOCK - 1, 12)
        case.read_status(ST_READY, settled=True)
        case.read_counter(DROPS_LAST)
        k += DROPS_BLOCK

    # Read data is held between loads, also when an IDLE, BUSY or ERROR
    # transfer presents the STATUS address while bit 4 is set, and a
    # readback may end while a STATUS read waits
    pattern = drops_pattern(case, 64)
    for n in range(16):
        case.fill(k + n, pattern)
        case.drop_counts[k + n] = 64
    case.at(k + DROPS_BLOCK - 1, 12)
    case.mark()
    case.read_status(ST_READY, settled=True)
    case.read(ID, ID_VALUE)
    case.read(THRESHOLD, 0)
    case.read(STATUS, trans=IDLE, held=True)
    case.read(STATUS, trans=BUSY, held=True)
    case.read(STATUS, size=0, held=True)
    case.read(STATUS, size=1, held=True)
    case.read(SCALE, 3)
    case.read(STATUS + 2, held=True)
    row_index = next(index for index in range(20) if (case.tables[0][index] >> 32) & (1 << 0 | ST_DROPS_LAST) == 0)
    readback_then(case, 0, row_index, lambda: case.read_status(ST_READY, settled=True))
    case.write(STATUS, ST_BUS_ERROR)
    case.read_status(ST_READY, settled=True)
    case.read(THRESHOLD, 0)
    return k + 16


def overflow():
    case = balanced_case("overflow", 13, 600, hot=True)
    case.table(0, 21, row(*(split(eta, phi) for eta, phi in S4_CELLS)))
    case.table(1, 21, row(split(*S4_LINK1_CELL)))
    for link in (0, 1):
        case.table(link, ONE_SHARE_SLOT, row(split(1, 1)))
    k0 = case.init()

    # n: balanced, o: 160 shares to bank 3, s: the S4 crossing
    sequence = "nnnonsnnnooosnnnn"
    for n, kind in enumerate(sequence):
        if kind == "o":
            hot_crossing(case, k0 + n)
        elif kind == "s":
            s4_crossing(case, k0 + n)
        else:
            balanced_crossing(case, k0 + n)
    case.drop_free = [k0 + n for n, kind in enumerate(sequence) if kind == "n"]
    case.drop_counts = {k0 + n: 15 for n, kind in enumerate(sequence) if kind == "s"}
    first, second = [k0 + n for n, kind in enumerate(sequence) if kind == "s"]
    case.same_as = {second: first}

    # Read in every crossing, so that each drop count can be seen in time
    for n in range(1, len(sequence) + 4):
        case.at(k0 + n, 1)
        case.read(DROPS_LAST, check=CHECK_DROPS_LAST)
        if n % 3 == 0:
            case.read(DROPS_TOTAL, check=CHECK_DROPS_TOTAL)
        elif n % 3 == 1:
            case.read(OVERFLOW_COUNT, check=CHECK_OVERFLOW_COUNT)
        else:
            case.read(STATUS, mask=ST_OVERFLOW, check=CHECK_OVERFLOW_FLAG)
    case.at(k0 + len(sequence) + 5)

    # The overflow flag is read-only: writing 1 to it changes nothing
    case.write(STATUS, ST_OVERFLOW)
    k = drops_last_blocks(case, k0 + len(sequence) + 6)
    case.final_counters(k, rate=True)
    return case


def queues():
    case = balanced_case("queues", 14, 3300)

    # One cell of bank 5; splits 0 and 2 in bank 4; all four splits in bank 2
    hot_cell = row(split(6, 3))
    double = row(split(2, 2, 0x40), split(2, 3, 0x40), split(6, 2, 0x40), split(3, 2, 0x40))
    deep = row(split(1, 0, 0x40), split(5, 2, 0x40), split(9, 4, 0x40), split(13, 6, 0x40))
    # The first six are at addresses 23 and 24, each in its own bank
    late_cells = [(16, 6), (17, 7), (19, 9), (18, 8), (16, 7), (19, 6), (0, 0), (3, 1),
                  (7, 5), (12, 3), (10, 9), (4, 4)]
    for link in (0, 1):
        case.table(link, 21, hot_cell)
        case.table(link, 22, double)
        case.table(link, 23, deep)
        for index, (eta, phi) in enumerate(late_cells):
            case.table(link, 24 + index, row(split(eta, phi)))

    # Link 0 names bank 2 and link 1 bank 7, twice or three times per tower
    case.table(0, 36, row(split(9, 0), split(13, 2), split(10, 5)))
    case.table(1, 36, row(split(7, 7), split(11, 9), split(12, 8)))
    case.table(0, 37, row(split(1, 0), split(5, 4), split(17, 8)))
    case.table(1, 37, row(split(3, 1), split(15, 5), split(19, 9)))

    # One-row towers over three columns: bank 0, 2 and 5 twice at the window
    # end, and eight rows per link for a crossing of such towers
    for link, (first, second) in enumerate((((0, 2), (1, 2)), ((2, 5), (2, 5)))):
        for slot, (eta, phi) in ((38, first), (39, second)):
            case.table(link, slot, row(split(eta, phi, 0x40), split(eta, phi + 1, 0x80),
                                       split(eta, phi + 2, 0x40)))
    for index in range(8):
        case.table(0, 40 + index, row(*(split(2 + index, index % 3 + column, fraction)
                                        for column, fraction in enumerate((0x40, 0x80, 0x40)))))
        case.table(1, 40 + index, row(*(split(10 + index, 5 + index % 3 + column, fraction)
                                        for column, fraction in enumerate((0x40, 0x80, 0x40)))))
    k0 = case.init()
    rng = case.rng
    k = k0

    # 24 shares for one bank in cycles 0 to 11 from both links
    for cycle in range(12):
        for link in (0, 1):
            case.put(k, cycle, link, tower(21, rng.randrange(8192), rng.randrange(8192)))
    k += 1

    # Four towers that name one bank twice, then 16 ordinary towers
    for cycle in range(20):
        slot = 22 if cycle < 4 else cycle
        case.put(k, cycle, 0, tower(slot, *random_et(rng)))
    drop_free = [k0, k]
    k += 1

    # Late towers, and the same cells again early in the next crossing.
    # Cells at addresses 23 and 24 are also hit while the scrub of the set
    # that the next window reuses is still landing.
    for n in range(4):
        for cycle in range(3):
            for link in (0, 1):
                case.put(k, cycle, link, tower(24 + (2 * cycle + link + n) % 6,
                                               rng.randrange(8192), rng.randrange(8192)))
        if n < 3:
            for cycle in range(3, 20):
                for link in (0, 1):
                    case.put(k, cycle, link, tower(cycle, rng.randrange(512), rng.randrange(512)))
            for cycle in range(20, 25):
                for link in (0, 1):
                    case.put(k, cycle, link, tower(24 + (cycle + 3 * link + n) % 6,
                                                   rng.randrange(8192), rng.randrange(8192)))
        drop_free.append(k)
        k += 1
    k += 1

    # Same cell from both links in one cycle, late in the crossing
    for cycle in (20, 22, 24):
        case.put(k, cycle, 0, tower(24, 1000 + cycle, 10))
        case.put(k, cycle, 1, tower(24, 2000 + cycle, 20))
    k += 2

    # Bank 2 named three times in every cycle by link 0: its queue fills,
    # refuses and is flushed
    for cycle in range(25):
        case.put(k, cycle, 0, tower(23, rng.randrange(8192), rng.randrange(8192)))
        if cycle % 2 == 0:
            case.put(k, cycle, 1, tower(24 + 6 + (cycle // 2) % 6, rng.randrange(4096), 0))
    k += 1
    for n in range(3):
        balanced_crossing(case, k)
        k += 1

    # Towers that name one bank twice on both links. Twelve a link are all
    # served in the window; sixteen that name the banks three times overflow
    # and lose their last shares.
    for cycle in range(12):
        for link in (0, 1):
            case.put(k, cycle, link, tower(36, rng.randrange(100, 800), rng.randrange(0, 400)))
    drop_free.append(k)
    k += 1
    for cycle in range(16):
        for link in (0, 1):
            case.put(k, cycle, link, tower(37, rng.randrange(100, 800), rng.randrange(0, 400)))
    k += 1
    balanced_crossing(case, k)
    k += 1

    # A full bank queue: 40 shares for bank 5
    for cycle in range(20):
        for link in (0, 1):
            case.put(k, cycle, link, tower(21, rng.randrange(8192), rng.randrange(8192)))
    k += 1
    for n in range(3):
        balanced_crossing(case, k)
        k += 1

    # Late towers that name one bank twice. The bank flush of cycle 31 takes
    # one share of bank 2 and two of bank 5. The next crossing sends the same
    # rows in cycle 0, written into those banks in the flush cycle.
    for link in (0, 1):
        case.put(k, 23, link, tower(38, *random_et(rng)))
        case.put(k, 24, link, tower(39, *random_et(rng)))
    drop_counts = {k: 3}
    k += 1
    for link in (0, 1):
        case.put(k, 0, link, tower(39, *random_et(rng)))
    drop_free.append(k)
    k += 1

    # One-row towers over three columns on both links in cycles 0 to 19.
    # Consecutive towers of a link, and the two towers of a cycle, lie in
    # different eta rows modulo 4, so no bank gets two shares of both links
    # in one cycle. These towers made release 1.0's links stall (W1).
    for cycle in range(20):
        case.put(k, cycle, 0, tower(40 + cycle % 8, *random_et(rng)))
        case.put(k, cycle, 1, tower(40 + (cycle + 2) % 8, *random_et(rng)))
    drop_free.append(k)
    k += 1
    balanced_crossing(case, k)
    k += 1

    for n in range(k0 + 2, k, 3):
        counter_reads(case, n, 2)
    case.final_counters(k)
    case.drop_free = drop_free
    case.drop_counts = drop_counts
    return case


def mirrored(eta, phi):
    return 19 - eta, phi


# Lower left cells of the two-tower plateaus: alone, at the low and the high
# owned-column edge, across the band edge at eta 4, and at eta 19 and eta 0
PLATEAUS = [(10, 4), (6, 0), (14, 6), (3, 5), (18, 3), (0, 2)]

# Eight cells, one per bank, inside one 5 x 5 box (jet at eta 6, phi 4)
BLOCK = [(4, 2), (4, 3), (5, 2), (5, 3), (6, 2), (6, 3), (7, 2), (7, 3)]
THRESHOLDS = [0x155555, 0x0AAAAA, 0x200080]

# Box sums (long, short) at each scale S for the rounding of the jet word:
# half a step above a multiple of 2^S and one below it, fields that truncate
# to 4095 or 4094 and round up, and the widest box that 3 splits a tower can
# make (150 shares of 8191)
WIDEST_BOX = 2 * CYCLES * SPLITS * 8191
ROUNDING = {
    3: [(1000 * 8 + 4, 700 * 8 + 3), (900 * 8 + 3, 600 * 8 + 4), (4, 3),
        (4095 * 8 + 4, 4094 * 8 + 4), (4094 * 8 + 3, 4095 * 8 + 7)],
    0: [(1001, 4095), (4096, 3), (WIDEST_BOX, WIDEST_BOX)],
    1: [(1234 * 2 + 1, 777 * 2), (555 * 2, 333 * 2 + 1), (4095 * 2 + 1, 4094 * 2 + 1),
        (4094 * 2, 4095 * 2 + 1)],
    15: [(36 * 32768 + 16384, 20 * 32768 + 16383), (5 * 32768 + 16383, 16384),
         (WIDEST_BOX, WIDEST_BOX), (WIDEST_BOX, 16383)],
}


def block_crossing(total):
    # Every split has code 0, so a three-cell tower adds 3 x (long + short)
    # and a one-cell tower makes up the rest. The three-cell towers of one
    # cycle reach six different banks.
    towers = []
    left = total
    while left >= 3:
        part = min(left // 3, 8191 + 8191)
        towers.append((40, min(part, 8191), part - min(part, 8191)))
        left -= 3 * part
    if left:
        towers.append((48, left, 0))
    if len(towers) > 2 * CYCLES:
        raise RuntimeError(f"a total of {total} needs too many towers")
    pattern = []
    for index, (slot, long_et, short_et) in enumerate(towers):
        cycle, link = divmod(index, 2)
        if slot == 40:
            slot += index % 8
        pattern.append((cycle, link, tower(slot, long_et, short_et)))
    return pattern


def box_crossing(long_sum, short_sum):
    # A one-cell tower makes up the sums modulo 3, then three-cell towers of
    # BLOCK add three times their Et. It comes first so that the bank that it
    # adds a share to takes no second share in the last cycles.
    long_part, long_rest = divmod(long_sum, 3)
    short_part, short_rest = divmod(short_sum, 3)
    count = max(-(-long_part // 8191), -(-short_part // 8191))
    towers = []
    if long_rest or short_rest:
        towers.append((48, long_rest, short_rest))
    for n in range(count):
        long_et = long_part // count + (1 if n < long_part % count else 0)
        short_et = short_part // count + (1 if n < short_part % count else 0)
        towers.append((40 + len(towers) % 8, long_et, short_et))
    if len(towers) > 2 * CYCLES:
        raise RuntimeError(f"box sums {long_sum}, {short_sum} need too many towers")
    pattern = [(index // 2, index % 2, tower(slot, long_et, short_et))
               for index, (slot, long_et, short_et) in enumerate(towers)]

    # The jet of the block must carry exactly these box sums
    tables = [[jet_model.table_row([])] * 64 for _ in range(2)]
    for link in (0, 1):
        for index in range(8):
            tables[link][40 + index] = row(*(split(*BLOCK[(3 * index + n) % 8]) for n in range(3)))
        tables[link][48] = row(split(*BLOCK[0]))
    result = jet_model.run_crossings(tables, [jet_model.with_towers(pattern)], splits=SPLITS)[0]
    sums = (jet_model.box_sum(result["long"], 6, 4), jet_model.box_sum(result["short"], 6, 4))
    if sums != (long_sum, short_sum) or result["drops"]:
        raise RuntimeError(f"box sums {long_sum}, {short_sum} come out as {sums} with {result['drops']} drops")
    return pattern


def jets():
    case = Case("jets", 15, 2100)
    layout = {
        0: [(10, 5, 0)],
        1: [(10, 4, 64), (10, 5, 64), (11, 4, 64), (11, 5, 64)],
        2: [(4, 0, 0)],
        3: [(4, 9, 0)],
        4: [(4, 6, 0)],
        5: [(4, 1, 0)],
        6: [(17, 3, 0)],
        7: [(18, 5, 0)],
        8: [(19, 7, 0)],
        9: [(0, 4, 0)],
        25: [(9, 5, 0)],
    }
    spots = [(1, 2), (1, 7), (6, 4), (6, 8), (11, 2), (11, 7), (16, 4), (16, 8),
             (3, 5), (8, 6), (13, 3), (18, 2)]
    for index, (eta, phi) in enumerate(spots):
        layout[10 + index] = [(eta, phi, 0)]
    for link in (0, 1):
        for slot, cells in layout.items():
            place = (lambda e, p: (e, p)) if link == 0 else mirrored
            case.table(link, slot, row(*(split(*place(e, p), f) for e, p, f in cells)))
        place = (lambda e, p: (e, p)) if link == 0 else mirrored
        case.table(link, 22, row(unused(25, 3), split(*place(7, 4), 0x80), unused(30, 5),
                                 split(*place(8, 5), 0x80)))
        case.table(link, 23, row(*([split(*place(12, 6))] * 4)))
        case.table(link, 24, row(split(*place(2, 3), 0x40), unused(26), unused(31, 7, 0),
                                 split(*place(2, 4), 0xC0)))
        case.table(link, 26, row(split(*place(14, 2), 0xFF), split(*place(14, 3), 0x01)))

        # Four equal cells from two towers: three cells from one, the fourth from the other
        for slot, (eta, phi) in zip(range(27, 39, 2), PLATEAUS):
            cells = [(eta, phi), (eta, phi + 1), (eta + 1, phi)]
            case.table(link, slot, row(*(split(e, p) for e, p in cells)))
            case.table(link, slot + 1, row(split(eta + 1, phi + 1)))

        # Rows that fill the eight cells of BLOCK, three banks per tower
        for index in range(8):
            cells = [BLOCK[(3 * index + n) % 8] for n in range(3)]
            case.table(link, 40 + index, row(*(split(e, p) for e, p in cells)))
        case.table(link, 48, row(split(*BLOCK[0])))
    k0 = case.init()
    rng = case.rng

    def one(slot, long_et, short_et, cycle=3, link=0):
        return [(cycle, link, tower(slot, long_et, short_et))]

    patterns = [
        one(0, 1000, 200),
        one(1, 4000, 1000, 0, 1),
        one(2, 800, 100, 5) + one(3, 700, 90, 6, 1),
        one(4, 900, 300, 7),
        one(5, 1200, 0, 2) + one(9, 300, 3000, 9, 1),
        one(8, 2500, 500, 1) + one(8, 2400, 400, 1, 1),
        one(7, 2500, 500, 10) + one(7, 2400, 400, 11, 1),
        one(6, 2500, 500, 19) + one(6, 2400, 400, 19, 1),
        [(cycle, 0, tower(10 + cycle, rng.randrange(200, 6000), rng.randrange(0, 3000)))
         for cycle in range(12)]
        + [(cycle, 1, tower(10 + cycle, rng.randrange(200, 6000), rng.randrange(0, 3000)))
           for cycle in range(12)],
        [(cycle, link, tower(10 + cycle, 1000, 0)) for cycle in range(12) for link in (0, 1)],
        one(23, 8191, 8191, 0) + one(23, 8191, 8191, 1) + one(25, 8191, 0, 2, 1),
        one(22, 3000, 3000, 4) + one(24, 5000, 100, 5) + one(26, 6000, 6000, 6, 1)
        + one(22, 100, 7000, 7, 1),
        one(0, 3000, 3000, 24) + one(9, 2000, 0, 0, 1) + one(1, 500, 500, 24, 1),
    ]
    for n in range(4):
        towers = []
        used = set()
        for _ in range(10):
            cycle = rng.randrange(25)
            link = rng.randrange(2)
            if (cycle, link) in used:
                continue
            used.add((cycle, link))
            towers += one(rng.choice(list(range(27))), rng.randrange(8192), rng.randrange(8192),
                          cycle, link)
        patterns.append(towers)

    # Plateaus: alone, across the owned-column edges, across a band edge and at
    # both ends of eta
    def plateau(index, cycle, long_et=900, short_et=300):
        slot = 27 + 2 * index
        return one(slot, long_et, short_et, cycle, 0) + one(slot + 1, long_et, short_et, cycle, 1)

    patterns += [
        plateau(0, 3),
        plateau(1, 2) + plateau(2, 9),
        plateau(3, 5) + plateau(4, 6),
        plateau(5, 12, 2000, 0),
    ]

    # Every pattern under the first configuration, then a configuration change
    # with the patterns running on while it may or may not be applied
    k = k0
    for pattern in patterns:
        case.fill(k, pattern)
        k += 1
    settle = math.ceil(CONFIG_LAG / CYCLES) + 1
    configs = [(1500, None), (None, 0), (None, 15), (0, 5), (4000, 1)]
    for stage, (threshold, scale) in enumerate(configs):
        case.at(k, 4)
        if threshold is not None:
            case.write(THRESHOLD, threshold)
        if scale is not None:
            case.write(SCALE, scale)
        case.read_status(ST_PENDING, ST_PENDING)
        case.poll_pending()
        for n in range(settle + 3):
            case.fill(k, patterns[(3 * stage + n) % len(patterns)])
            k += 1

    # Totals one apart around thresholds that between them set and clear every
    # bit, so that a stuck threshold bit adds or removes a jet
    for threshold in THRESHOLDS:
        case.at(k, 4)
        case.write(THRESHOLD, threshold)
        case.read_status(ST_PENDING, ST_PENDING)
        case.poll_pending()
        for n in range(settle + 3):
            case.fill(k, block_crossing(threshold + n % 2))
            k += 1

    # Rounding at S = 3, 0, 1 and 15. Each scale change is written under
    # traffic, and its last crossings must see the new scale alone.
    for stage, scale in enumerate(ROUNDING):
        case.at(k, 4)
        if stage == 0:
            case.write(THRESHOLD, 0)
        case.write(SCALE, scale)
        case.read_status(ST_PENDING, ST_PENDING)
        case.poll_pending()
        sums = ROUNDING[scale]
        for n in range(settle + len(sums)):
            case.fill(k, box_crossing(*sums[n % len(sums)]))
            if n >= settle:
                case.exact.add(k)
            k += 1
    case.final_counters(k - 1)
    return case


def ahb():
    case = balanced_case("ahb", 16, 3900)
    old = {0: row(split(5, 5), split(9, 2, 0x40)), 1: row(split(12, 4, 0x80), split(12, 5, 0x80))}
    new = {0: row(split(7, 3, 0x80), split(7, 4, 0x40), split(8, 3, 0x20), split(8, 4, 0x20)),
           1: row(split(14, 6))}
    for link in (0, 1):
        case.table(link, 30, old[link])
        for index in range(31, 34):
            case.table(link, index, row(split(index - 30 + 4 * link, index - 29)))
    k0 = case.init()
    rng = case.rng
    k = k0 + 1
    case.at(k)
    case.mark()

    # Reset values and read-only registers
    case.read(ID, ID_VALUE)
    case.read_status(ST_READY, ST_READY | ST_PENDING | ST_IN_RESET | ST_OVERFLOW)
    case.read(THRESHOLD, 0)
    case.read(SCALE, 3)
    case.read(DROPS_LAST, 0)
    case.read(DROPS_TOTAL, 0)
    case.read(OVERFLOW_COUNT, 0)
    case.read(CROSSINGS, check=CHECK_CROSSINGS)

    # Unused bits
    case.mark()
    case.write(THRESHOLD, 0xFFFFFFFF)
    case.read(THRESHOLD, 0x3FFFFF)
    case.write(SCALE, 0xFFFFFFF0)
    case.read(SCALE, 0)
    case.write(SCALE, 0x13)
    case.read(SCALE, 3)
    case.write(THRESHOLD, 0x00400123)
    case.read(THRESHOLD, 0x123)

    # Back to back
    case.mark()
    case.write(THRESHOLD, 0x55)
    case.read(THRESHOLD, 0x55)
    case.write(SCALE, 2)
    case.read(SCALE, 2)
    case.read(ID, ID_VALUE)
    case.write(THRESHOLD, 0x2AA)
    case.write(SCALE, 7)
    case.read(THRESHOLD, 0x2AA)
    case.read(SCALE, 7)

    # Read data is held between loads, also when an IDLE, BUSY or ERROR
    # transfer presents the ID address, and reads of STATUS, ID and THRESHOLD
    # back to back each take their own address
    case.mark()
    case.read(THRESHOLD, 0x2AA)
    case.read(ID, trans=IDLE, held=True)
    case.read(ID, trans=BUSY, held=True)
    case.read(ID, size=0, held=True)
    case.read(ID + 1, held=True)
    case.read(THRESHOLD, 0x2AA)
    case.read_status()
    case.read(ID, ID_VALUE)
    case.read(THRESHOLD, 0x2AA)
    case.read(ID, ID_VALUE)
    case.read(THRESHOLD, 0x2AA)
    case.write(STATUS, ST_BUS_ERROR)

    # ERROR responses
    case.at(case.now() + 1)
    case.mark()
    for size in (0, 1, 3):
        case.read(ID, size=size)
        case.write(THRESHOLD, 0x999, size=size)
    case.read(THRESHOLD, 0x2AA)
    case.read(0x001)
    case.write(0x00A, 0x111)
    case.read(0x00E)
    for addr in (0x020, 0x100, 0x3FC, 0x800, 0xFFC):
        case.read(addr)
        case.write(addr, 0x5A5A5A5A)
    case.read(THRESHOLD, 0x2AA)
    case.mark()
    for addr in (ID, DROPS_LAST, DROPS_TOTAL, OVERFLOW_COUNT, CROSSINGS):
        case.write(addr, 0x77)
    case.read(ID, ID_VALUE)
    case.read(DROPS_TOTAL, 0)
    case.read_status()
    case.write(STATUS, 0)
    case.read_status()
    case.write(STATUS, ST_RB_ERROR)
    case.read_status()
    case.write(STATUS, ST_BUS_ERROR)
    case.read_status()

    # Two cycle ERROR followed at once by other transfers
    case.read(0x020)
    case.write(THRESHOLD, 0x42)
    case.read(0x024)
    case.read(THRESHOLD, 0x42)
    case.write(STATUS, 0xFFFFFFFF)
    case.read_status()

    # Transfers that must do nothing
    case.mark()
    case.write(THRESHOLD, 0x777, trans=IDLE)
    case.write(THRESHOLD, 0x778, trans=BUSY)
    case.write(THRESHOLD, 0x779, sel=False)
    case.read(ID, sel=False)
    case.read(THRESHOLD, 0x42)
    case.read(0x020, trans=IDLE)
    case.read_status()

    # Address phase held by another slave's wait states, and SEQ
    case.write(THRESHOLD, 0x1234, stall=2)
    case.read(THRESHOLD, 0x1234, stall=1)
    case.write(SCALE, 4, trans=SEQ)
    case.read(SCALE, 4, trans=SEQ)
    case.write(THRESHOLD, 0)
    case.write(SCALE, 3)
    case.read_status(ST_PENDING, ST_PENDING)
    case.poll_pending()

    # Staged table write: low word, traffic on the old row, then the high word
    k = case.now() + 2
    case.at(k)
    case.mark()
    case.write(TABLE_BASE[0] + 8 * 30, new[0] & MASK32)
    readback_then(case, 0, 30, lambda: case.read(ID, ID_VALUE))
    for n in range(1, 5):
        balanced_crossing(case, k + n)
        case.patterns[k + n][21][0] = tower(30, rng.randrange(4096), rng.randrange(4096))
        case.patterns[k + n][22][1] = tower(30, rng.randrange(4096), rng.randrange(4096))
    case.at(k + 7)
    case.write(TABLE_BASE[0] + 8 * 30 + 4, new[0] >> 32)
    case.write(TABLE_BASE[1] + 8 * 30, new[1] & MASK32)
    case.write(TABLE_BASE[1] + 8 * 30 + 4, new[1] >> 32)
    case.read_table(0, 30)
    for n in range(10, 14):
        balanced_crossing(case, k + n)
        case.patterns[k + n][20][0] = tower(30, rng.randrange(4096), rng.randrange(4096))
        case.patterns[k + n][23][1] = tower(30, rng.randrange(4096), rng.randrange(4096))

    # High words without the matching staged low word
    case.at(case.now() + 1)
    case.mark()
    case.write(TABLE_BASE[0] + 8 * 30 + 4, 0xDEAD)
    case.write(TABLE_BASE[0] + 8 * 31, 0x11110000)
    case.write(TABLE_BASE[0] + 8 * 32, 0x22220000)
    case.write(TABLE_BASE[0] + 8 * 31 + 4, 0x1111)
    case.write(TABLE_BASE[0] + 8 * 32 + 4, 0x2222)
    case.write(TABLE_BASE[0] + 8 * 33, 0x33330000)
    case.write(TABLE_BASE[1] + 8 * 33 + 4, 0x3333)
    case.write(TABLE_BASE[0] + 8 * 33 + 4, 0x3333)
    for index in (30, 31, 32, 33):
        case.read_table(0, index)
    case.read_table(1, 33)
    case.read_status()
    case.write(STATUS, ST_BUS_ERROR)

    # Two configuration writes while a copy is in flight
    k = case.now() + 1
    pattern_count = math.ceil(CONFIG_LAG / CYCLES) + 6
    for n in range(pattern_count):
        balanced_crossing(case, k + n)
    case.at(k + 2, 6)
    case.mark()
    case.write(THRESHOLD, 3000)
    case.write(SCALE, 1)
    case.write(THRESHOLD, 6000)
    case.read_status(ST_PENDING, ST_PENDING)
    case.poll_pending()
    case.read(THRESHOLD, 6000)
    case.final_counters(k + pattern_count - 1)
    return case


def readback_then(case, link, row_index, next_read):
    # The readback ends while the next read waits in its address phase, so
    # the word must come back with the bits of the next register clear
    case.read_table(link, row_index)
    if case.held & (1 << 0 | ST_DROPS_LAST):
        raise RuntimeError(f"{case.name}: row {link}/{row_index} ends in a word with bit 0 or 4 set")
    next_read()


def readback():
    case = Case("readback", 17, 700)
    rows = balanced_rows()
    cells = [(eta, phi) for eta in range(0, 20, 3) for phi in range(0, 10, 3)]
    for slot in range(25):
        eta, phi = cells[slot % len(cells)]
        case.table(0, slot, row(split(eta, phi), unused(25 + slot % 7)))
    for slot, value in enumerate(rows[1]):
        case.table(1, slot, value)
    for index in range(40, 44):
        case.table(0, index, row(split(index - 30, 3, 0x11 * (index - 39))))
        case.table(1, index, row(split(index - 40, 6, 0x10 * (index - 39))))
    k0 = case.init()
    rng = case.rng

    # Link 0 has a tower in every cycle of crossings k0 + 2 to k0 + 13
    full = range(k0 + 2, k0 + 14)
    for k in range(k0, k0 + 18):
        for cycle in range(25 if k in full else 20):
            case.put(k, cycle, 0, tower(cycle, rng.randrange(2048), rng.randrange(2048)))
        for cycle in range(20):
            case.put(k, cycle, 1, tower(cycle, rng.randrange(1024), rng.randrange(1024)))

    case.at(k0 + 3, 2)
    case.mark()
    case.read_table(0, 41, resp=ERROR, words=(False,))
    case.read_table(0, 42, resp=ERROR, words=(True,))
    if case.hi + 30 > cycle_of(full[-1], CYCLES):
        raise RuntimeError("readback: the full traffic ends too early")
    case.read_table(1, 42)
    case.read_status()
    case.write(STATUS, ST_RB_ERROR)
    case.read_status()
    case.at(case.now() + 1)
    case.write(STATUS, ST_BUS_ERROR)
    case.read_status()
    case.at(max(k0 + 15, case.now() + 1), 1)
    case.mark()
    case.read_table(0, 41)
    case.read_table(0, 43)
    case.read_table(1, 40)
    case.read_status()

    # Readback while the core is in reset
    k = case.now() + 2
    case.at(k, 8)
    case.mark()
    case.core_reset(0.5, 400)
    case.poll(STATUS, ST_IN_RESET, ST_IN_RESET | ST_READY, tries=8, bound=8)
    case.read_table(0, 40, resp=ERROR, words=(False,))
    case.read_table(1, 43, resp=ERROR, words=(True,))
    case.read_status(ST_IN_RESET, ST_IN_RESET | ST_READY)
    if case.hi + 10 > case.core_resets[-1][2]:
        raise RuntimeError("readback: the core reset ends too early")
    case.at(k + 19)
    case.poll_ready()
    case.read_table(0, 40)
    case.read_table(1, 43)

    # Link 1 readbacks from the release of a core reset on, and then of both
    # resets. The first ones may still meet the reset.
    case.at(case.now() + 1, 6)
    case.mark()
    case.core_reset(0.5, CORE_RESET_MIN)
    case.idle(3)
    for index in (41, 42, 43, 41, 42, 43):
        case.read_table(1, index, resp=EITHER, words=(False,))
    case.poll_ready()
    case.read_table(1, 42)
    case.at(case.now() + 1, 6)
    case.mark()
    case.core_reset(0.5, CORE_RESET_MIN)
    case.fabric_reset(0.5, FABRIC_RESET_MIN)
    case.wait_fabric()
    for index in (43, 41, 42, 43):
        case.read_table(1, index, resp=EITHER, words=(True,))
    case.poll_ready()
    case.read_table(1, 41)
    case.write(STATUS, ST_BUS_ERROR | ST_RB_ERROR)
    case.read_status(ST_READY, ST_READY | ST_IN_RESET)

    k = case.now()
    for n in range(k + 12, k + 16):
        for cycle in range(0, 20, 2):
            case.put(n, cycle, 0, tower(cycle, rng.randrange(2048), rng.randrange(2048)))
            case.put(n, cycle + 1, 1, tower(cycle, rng.randrange(1024), rng.randrange(1024)))
    case.final_counters(k + 16)
    return case


def steady_pattern(case):
    rng = case.rng
    return [(cycle, link, tower(cycle, rng.randrange(200, 4096), rng.randrange(0, 2048)))
            for cycle in range(20) for link in (0, 1)]


def steady(case, first, last, pattern):
    for k in range(first, last):
        if k not in case.patterns:
            case.fill(k, pattern)


def core_reset():
    case = balanced_case("core_reset", 18, 1700, hot=True)

    # Two cells of bank 4 (address 0 first) and three of bank 1
    for link in (0, 1):
        case.table(link, 40, row(split(2, 0), split(2, 2), split(0, 1)))
        case.table(link, 41, row(split(0, 3), split(4, 5), split(2, 4)))
    k0 = case.init(threshold=3000, scale=2)
    pattern = steady_pattern(case)
    case.fill(k0, pattern)
    hot_crossing(case, k0 + 1)
    case.patterns[k0 + 2] = [[None, None] for _ in range(CYCLES)]
    case.patterns[k0 + 3] = [[None, None] for _ in range(CYCLES)]
    counter_reads(case, k0 + 6)

    # Minimum length, threshold written while the core is in reset
    case.at(k0 + 9, 8)
    case.mark()
    case.core_reset(0.5, CORE_RESET_MIN)
    case.write(THRESHOLD, 9000)
    case.read(THRESHOLD, 9000)
    case.poll_ready()
    case.poll(DROPS_TOTAL, 0, MASK32, tries=15, bound=SNAPSHOT_AGE / HCLK + 2)
    case.read(OVERFLOW_COUNT, 0)
    case.read_status(ST_READY, ST_READY | ST_OVERFLOW | ST_IN_RESET)

    # A long reset: status, readback, a scale write and the fabric meanwhile
    case.at(case.now() + 2, 12)
    case.mark()
    case.core_reset(0.5, 150)
    case.poll(STATUS, ST_IN_RESET, ST_IN_RESET | ST_READY, tries=8, bound=8)
    case.read_table(0, 3, resp=ERROR, words=(True,))
    case.write(SCALE, 4)
    case.read(ID, ID_VALUE)
    case.read(THRESHOLD, 9000)
    case.read(SCALE, 4)
    case.read_status(ST_IN_RESET, ST_IN_RESET | ST_READY)
    case.write(STATUS, ST_BUS_ERROR | ST_RB_ERROR)
    case.poll_ready()
    case.read_table(1, 7)

    # Released three cycles into a crossing: its towers must be ignored
    k = case.now() + 3
    case.at(k - 1, 12)
    case.mark()
    case.core_reset(0.5, CORE_RESET_MIN)
    case.at(k + 7)
    case.read(CROSSINGS, check=CHECK_CROSSINGS)

    # Asserted while the jets of an earlier crossing leave
    k += 9
    case.at(k, 20)
    case.mark()
    case.core_reset(0.3, CORE_RESET_MIN)
    case.write(THRESHOLD, 2000)
    counter_reads(case, k + 14)

    # Resets that cut the first and then the second accepted crossing after a
    # reset, once its shares are written and before its stream. The crossing
    # after the next reset with the same epoch must not see them, so the
    # crossings around are empty. Each release comes early in a crossing, so
    # the core is ready about 34 cycles later, in the middle of the next one.
    k += 18
    for n in range(11):
        case.patterns[k + n] = [[None, None] for _ in range(CYCLES)]
    for cut in (k + 2, k + 6):
        case.patterns[cut][0] = [tower(40, 4000, 2000), tower(41, 3000, 3000)]
    for n in (-1, 2, 6):
        case.at(k + n, 12)
        case.mark()
        case.core_reset(0.3, CORE_RESET_MIN)
    k += 11

    # Bit 4 reads zero while the core is in reset, after crossings that
    # dropped shares. The reset falls once the last count is final.
    case.at(k, 4)
    case.mark()
    case.write(STATUS, ST_BUS_ERROR | ST_RB_ERROR)
    case.poll_pending()
    k = case.now() + 1
    for n in range(8):
        hot_crossing(case, k + n)
    case.at(k + 5, 12)
    case.mark()
    case.read_status(ST_READY, settled=True)
    case.at(k + 7, FLUSH + 14)
    case.core_reset(0.5, 150)
    case.poll(STATUS, ST_IN_RESET, ST_IN_RESET | ST_READY, tries=8, bound=8)
    case.read(STATUS, ST_IN_RESET | ST_PENDING | case.status_sticky)
    case.read(DROPS_LAST, 0)
    case.poll_ready()
    case.at(k + 30, 12)
    case.read_status(ST_READY, settled=True)
    case.read(DROPS_LAST, 0)
    k += 31

    steady(case, k0 + 4, k + 2, pattern)
    case.final_counters(k + 2)
    return case


def fabric_reset(points=10):
    case = balanced_case("fabric_reset", 19, 2900, hot=True)
    case.table(0, 40, row(split(3, 3)))
    case.table(1, 41, row(split(4, 4)))
    k0 = case.init(threshold=3000, scale=2)
    pattern = steady_pattern(case)
    case.fill(k0, pattern)
    hot_crossing(case, k0 + 1)
    case.patterns[k0 + 2] = [[None, None] for _ in range(CYCLES)]
    case.patterns[k0 + 3] = [[None, None] for _ in range(CYCLES)]
    settle = math.ceil(CONFIG_LAG / CYCLES) + 1

    # An address phase in the first cycles after the fabric reset ends. The
    # error, the staged word and the scale must all be gone afterwards.
    k = k0 + 8
    thresholds = [6000, 1000, 8000, 2000]
    for gap, threshold in enumerate(thresholds):
        case.at(k, 7 + 5 * gap)
        case.mark()
        case.read(0x020)
        case.write(TABLE_BASE[0] + 8 * 40, 0x12345678)
        case.write(SCALE, 5)
        case.drain()
        case.fabric_reset(0.7 + 0.9 * gap, FABRIC_RESET_MIN)
        case.wait_fabric()
        if gap:
            case.idle(gap)
        case.write(THRESHOLD, threshold, kept=True)
        case.read(THRESHOLD, threshold)
        case.read(SCALE, 3)
        case.read_status()
        case.read_counter(DROPS_TOTAL, or_zero=True)
        case.write(TABLE_BASE[0] + 8 * 40 + 4, 0x1)
        case.at(case.now() + 2, 2)
        case.read_counter(DROPS_TOTAL)
        case.read_counter(OVERFLOW_COUNT)
        case.read(CROSSINGS, check=CHECK_CROSSINGS)
        case.read_table(0, 40)
        k = max(k + settle + 1, case.now() + 1)

    # Fabric reset in each hclk cycle of a configuration copy and of a
    # readback, which start together, and of the repeating status snapshot.
    # Three thresholds take turns, so that a copy that survives its reset is
    # seen once the reset values must have replaced it.
    for point in range(points):
        case.at(k, 12)
        case.mark()
        case.write(THRESHOLD, (2500, 6500, 9500)[point % 3])
        case.read_table(1, 41, may_abort=True, words=(False,))
        case.fabric_reset(0.3 + HCLK_NS * point, FABRIC_RESET_MIN)
        case.wait_fabric()
        case.idle(2)
        case.read(THRESHOLD, 0)
        case.read_table(1, 41, words=(False,))
        case.read_counter(DROPS_TOTAL, or_zero=True)
        case.at(case.now() + 2, 2)
        case.read_counter(DROPS_TOTAL)
        case.read(CROSSINGS, check=CHECK_CROSSINGS)
        k = case.now() + 1

    # hrdata stays zero through a reset with haddr parked at ID, and an ID
    # read held through the reset takes its own address
    case.at(k, 12)
    case.mark()
    case.read(ID, ID_VALUE)
    case.drain()
    case.fabric_reset(0.5, FABRIC_RESET_MIN, park=ID)
    case.wait_fabric()
    case.idle(4)
    case.read(CROSSINGS, trans=IDLE, held=True)
    case.drain()
    case.fabric_reset(0.5, FABRIC_RESET_MIN)
    case.wait_fabric()
    case.read(ID, ID_VALUE, exact=False)
    case.read(THRESHOLD, 0)
    case.read(ID, ID_VALUE)

    # Bit 4 reads zero from a fabric reset to the next snapshot, while the
    # last crossing has dropped shares
    case.poll_pending()
    k = case.now() + 2
    for n in range(20):
        hot_crossing(case, k + n)
    case.at(k + 5, 12)
    case.mark()
    case.read_status(ST_READY, settled=True)
    case.drain()
    case.fabric_reset(0.5, FABRIC_RESET_MIN)
    case.wait_fabric()
    case.read(STATUS, ST_PENDING, exact=False)
    case.poll_pending()
    case.at(k + 18, 12)
    case.read_status(ST_READY, settled=True)
    k += 20

    k += settle
    steady(case, k0 + 4, k + 4, pattern)
    case.final_counters(k + 2)
    return case


def resets(points=24, step_ns=1.0, spacing=8):
    case = balanced_case("resets", 20, 500, hot=True)
    case.table(0, 40, row(split(3, 3)))
    case.table(1, 41, row(split(4, 4)))
    k0 = case.init(threshold=3000, scale=2)
    pattern = steady_pattern(case)
    case.fill(k0, pattern)
    hot_crossing(case, k0 + 1)
    case.patterns[k0 + 2] = [[None, None] for _ in range(CYCLES)]
    case.patterns[k0 + 3] = [[None, None] for _ in range(CYCLES)]

    # Both resets together at their minimum lengths
    k = k0 + 8
    case.at(k, 8)
    case.mark()
    case.core_reset(0.5, CORE_RESET_MIN)
    case.fabric_reset(0.5, FABRIC_RESET_MIN)
    case.wait_fabric()
    case.idle(4)
    case.read(THRESHOLD, 0)
    case.read(SCALE, 3)
    case.poll_ready()
    case.poll_counter(DROPS_TOTAL)

    # Core released first: it must wait for the fabric to serve its load
    k = case.now() + 2
    case.at(k, 8)
    case.mark()
    case.write(THRESHOLD, 5000)
    case.drain()
    case.core_reset(0.5, CORE_RESET_MIN)
    case.fabric_reset(0.5, 12)
    case.wait_fabric()
    case.idle(4)
    case.read(THRESHOLD, 0)
    case.poll_ready()

    # Fabric released first, configuration written while the core is in reset
    k = case.now() + 2
    case.at(k, 8)
    case.mark()
    case.core_reset(0.5, 120)
    case.fabric_reset(0.5, FABRIC_RESET_MIN)
    case.wait_fabric()
    case.idle(4)
    case.write(THRESHOLD, 7000)
    case.write(SCALE, 1)
    case.poll_ready()
    case.read(CROSSINGS, check=CHECK_CROSSINGS)
    k = case.now() + 2

    # Core reset in each cycle of a configuration copy and of a readback,
    # which start together and run while the status snapshot repeats. Each
    # point leaves room for one whole accepted crossing before the next reset.
    for point in range(points):
        case.at(k, 12)
        case.mark()
        case.write(THRESHOLD, 2500 if point % 2 else 6500)
        case.read_table(1, 41, resp=EITHER, words=(False,))
        case.core_reset(0.3 + step_ns * point, CORE_RESET_MIN)
        case.at(k + spacing - 3, 2)
        case.read_table(1, 41, words=(True,))
        case.read(DROPS_TOTAL, 0)
        case.read(CROSSINGS, check=CHECK_CROSSINGS)
        k += spacing
    case.write(STATUS, ST_BUS_ERROR | ST_RB_ERROR)
    steady(case, k0 + 4, k + 4, pattern)
    case.final_counters(k + 2)
    return case


# WITHIN THE RATE
# Crossings of the workload generator at other seeds that are within the rate
# and drop shares with release 1.0's held share, by seed and stream crossing
OTHER_SEEDS = {12: (134,), 21: (216,), 29: (244, 249, 255, 314, 353)}
SETTLE = 5    # crossings from the last one with towers to a rate read

# Shares written into one bank in cycles 0 to 6 of a crossing. Each crossing
# writes 23, so the bank's tail column moves back by one from each round to the
# next, and over six rounds every count of 1 to 6 meets every column, with
# later writes of the same crossing behind it.
BURST_COUNTS = (1, 2, 3, 4, 5, 6, 2)
BURST_ROUNDS = 6


def three_columns(eta, phi):
    return row(*(split(eta, phi + column, fraction)
                 for column, fraction in enumerate((0x40, 0x80, 0x40))))


def three_columns_apart(eta, phi):
    return row(*(split(eta, phi + 2 * column, fraction)
                 for column, fraction in enumerate((0x40, 0x80, 0x40))))


def fill_to_rate(sent):
    # Link 0 sends three shares a cycle to banks 1 to 7, from cycle 24 down to
    # cycle 4. A share goes to the bank nearest to its rate that is not yet at
    # it, and once all are, to the least loaded bank that still fits.
    late = [[0] * 8 for _ in range(CYCLES)]
    for cycle, banks in sent.items():
        for bank in banks:
            for earlier in range(cycle + 1):
                late[earlier][bank] += 1

    def room(bank, cycle):
        return min(CYCLES - earlier - late[earlier][bank] for earlier in range(cycle + 1))

    picks = {}
    for cycle in range(CYCLES - 1, 3, -1):
        chosen = []
        for _ in range(3):
            open_banks = [bank for bank in range(1, 8) if room(bank, CYCLES - 1) > 0]
            if open_banks:
                bank = min(open_banks, key=lambda b: (CYCLES - cycle - late[cycle][b], b))
            else:
                fitting = [bank for bank in range(1, 8) if room(bank, cycle) > 0 and bank not in chosen]
                if not fitting:
                    break
                bank = min(fitting, key=lambda b: (late[0][b], b))
            chosen.append(bank)
            for earlier in range(cycle + 1):
                late[earlier][bank] += 1
        picks[cycle] = tuple(sorted(chosen))
    return picks


def check_bursts(case, patterns, banks):
    # The bank's tail column is the count of its writes modulo 6, so positions
    # relative to the first crossing hold wherever earlier cases left it
    tables = case.table_version(0)
    written = dict.fromkeys(range(8), 0)
    met = {bank: set() for bank in range(8)}
    for pattern, bank in zip(patterns, banks):
        counts = []
        for pair in pattern:
            shares = [share for link, word in enumerate(pair) if word is not None
                      for share in jet_model.tower_shares(word, tables[link][word >> 26], SPLITS)]
            if any(share[0] != bank for share in shares):
                raise RuntimeError(f"{case.name}: a burst crossing of bank {bank} writes another bank")
            counts.append(len(shares))
        for cycle, count in enumerate(counts):
            if count and any(counts[cycle + 1:]):
                met[bank].add((count, written[bank] % 6))
            written[bank] += count
    for bank in range(8):
        missing = {(count, column) for count in range(1, 7) for column in range(6)} - met[bank]
        if missing:
            raise RuntimeError(f"{case.name}: bank {bank} never writes {sorted(missing)[0]} "
                               f"(count, tail column) with writes behind it")


def rate_block(case, k, patterns, labels):
    # Back-to-back crossings from k, then quiet ones until the counters settle
    if isinstance(labels, str):
        labels = [labels] * len(patterns)
    for n, (pattern, label) in enumerate(zip(patterns, labels)):
        case.patterns[k + n] = pattern
        case.labels[k + n] = label
    last = k + len(patterns) - 1
    case.at(last + SETTLE, 8)
    case.mark()
    case.rate_counters()
    return last + SETTLE


def within_rate():
    case = Case("within_rate", 22, 1900)
    rng = case.rng

    # HAND-MADE ROWS
    # Slots 8 to 15 hold one cell of bank 0 to 7
    fillers = [8 + bank for bank in range(8)]
    for link in (0, 1):
        for bank in range(8):
            case.table(link, fillers[bank], row(split(8 + (bank >> 1), bank & 1)))
    case.table(0, 1, three_columns(4, 1))                # banks 1, 0, 1
    case.table(0, 2, three_columns(0, 0))                # banks 0, 1, 0
    case.table(1, 2, three_columns(1, 0))                # banks 2, 3, 2
    case.table(0, 3, row(split(2, 2)))                   # bank 4
    case.table(1, 3, row(split(6, 4)))
    case.table(0, 4, three_columns(6, 0))                # banks 4, 5, 4
    case.table(1, 4, three_columns(2, 4))
    case.table(0, 5, row(split(1, 1)))                   # bank 3
    case.table(1, 5, row(split(5, 3)))
    case.table(0, 6, row(split(13, 3, 0x80), split(13, 4, 0x80)))    # banks 3, 2
    case.table(1, 6, row(split(17, 5, 0x80), split(17, 6, 0x80)))
    case.table(0, 7, row(split(0, 0), split(0, 2), split(0, 4)))     # bank 0 three times
    case.table(1, 7, row(split(4, 0), split(4, 2), split(4, 4)))

    # Rows that name one bank two or three times, all inside the 5 x 5 box
    # around eta 10 + bank / 2, phi 2 + bank % 2, so every share of a burst
    # crossing adds to one jet. The fillers give one share.
    burst_slots = []
    for bank in range(8):
        eta, phi = 8 + (bank >> 1), bank & 1
        burst_slots.append({1: fillers[bank], 2: 27 + 2 * bank, 3: 28 + 2 * bank})
        case.table(0, 27 + 2 * bank, row(split(eta, phi + 2, 0x80), split(eta, phi + 4, 0x80)))
        case.table(0, 28 + 2 * bank, three_columns_apart(eta, phi))
        case.table(1, 27 + 2 * bank, row(split(eta + 4, phi, 0x80), split(eta + 4, phi + 4, 0x80)))
        case.table(1, 28 + 2 * bank, three_columns_apart(eta + 4, phi))

    # Link 0 rows that load banks 1 to 7 to the rate beside the S3 pattern
    sent = {cycle: [0] * 6 for cycle in range(4)}
    for cycle in range(4, 24):
        sent[cycle] = [1 + (cycle - 4) % 7]
    loads = fill_to_rate(sent)
    load_slots = {}
    for banks in loads.values():
        if banks and banks not in load_slots:
            load_slots[banks] = 16 + len(load_slots)
            parts = [256 // len(banks)] * len(banks)
            parts[len(banks) // 2] += 256 - sum(parts)
            case.table(0, load_slots[banks],
                       row(*(split(12 + (bank >> 1), (bank & 1) + 2 * n, part)
                             for n, (bank, part) in enumerate(zip(banks, parts)))))
    k = case.init(threshold=100)

    def blank():
        return [[None, None] for _ in range(CYCLES)]

    def send(pattern, cycle, link, slot):
        pattern[cycle][link] = tower(slot, *random_et(rng))

    # W2: a held share for bank 1, then a tower for banks 0, 1 and 0, which
    # sets a link that issues from its oldest group a cycle late from cycle
    # 15 on. Bank 4 has no spare cycle: 9 shares from towers in cycles 16 to
    # 19, the first on link 0.
    others = [fillers[bank] for bank in (0, 1, 2, 3, 5, 6, 7)]
    pattern = blank()
    for cycle in range(14):
        send(pattern, cycle, 0, others[cycle % 7])
    for cycle in range(17):
        send(pattern, cycle, 1, others[(cycle + 3) % 7])
    send(pattern, 14, 0, 1)
    send(pattern, 15, 0, 2)
    for cycle in range(16, 20):
        send(pattern, cycle, 0, 3)
    send(pattern, 17, 1, 3)
    send(pattern, 18, 1, 4)
    send(pattern, 19, 1, 4)
    k = rate_block(case, k, [pattern], "W2, held share")

    # Twelve towers for banks 0, 1 and 0 on link 0 and for banks 2, 3 and 2 on
    # link 1 keep a link that issues in tower order busy to cycle 29. The
    # tower for banks 4, 5 and 4 in cycle 20 is then its third group.
    pattern = blank()
    for cycle in range(12):
        send(pattern, cycle, 0, 2)
        send(pattern, cycle, 1, 2)
    send(pattern, 20, 0, 4)
    send(pattern, 20, 1, 4)
    k = rate_block(case, k, [pattern], "two oldest groups")

    # S2: bank 3 takes one share from every cycle, the one of cycle 24 too,
    # in three back-to-back crossings
    patterns = []
    for n in range(3):
        pattern = blank()
        for cycle in range(CYCLES):
            send(pattern, cycle, cycle % 2, 5 if cycle % 4 < 2 else 6)
            send(pattern, cycle, 1 - cycle % 2, fillers[(0, 1, 2, 4, 5, 6, 7)[(cycle + n) % 7]])
        patterns.append(pattern)
    k = rate_block(case, k, patterns, "S2, bank 3 without a spare cycle")

    # S3: both links name bank 0 three times in cycles 0 to 3, link 1 sends
    # one-share towers to banks 1 to 7 in cycles 4 to 23, and link 0 loads
    # banks 1 to 7 to the rate. It runs alone, then after a crossing that
    # sends 150 shares to bank 0.
    def loaded():
        pattern = blank()
        for cycle in range(4):
            send(pattern, cycle, 0, 7)
            send(pattern, cycle, 1, 7)
        for cycle in range(4, 24):
            send(pattern, cycle, 1, fillers[1 + (cycle - 4) % 7])
        for cycle, banks in loads.items():
            if banks:
                send(pattern, cycle, 0, load_slots[banks])
        return pattern

    alone = loaded()
    k = rate_block(case, k, [alone], "S3")
    flood = blank()
    for cycle in range(CYCLES):
        send(flood, cycle, 0, 7)
        send(flood, cycle, 1, 7)
    case.same_as = {k + 1: k - SETTLE}
    k = rate_block(case, k, [flood, [list(pair) for pair in alone]],
                   ["150 shares to bank 0", "S3 after an overflow"])

    # Bursts of 1 to 6 shares into one bank in one cycle, link 0 first. Each
    # round has one crossing per bank, and each bank keeps its own rotation of
    # the counts. Every tower has its own Et, so that a share served from a
    # wrong queue entry moves the jet.
    patterns = []
    labels = []
    banks = []
    for round_index in range(BURST_ROUNDS):
        for bank in range(8):
            counts = BURST_COUNTS[bank % 6:6] + BURST_COUNTS[:bank % 6] + BURST_COUNTS[6:]
            ets = iter(zip(rng.sample(range(200, 2800), 2 * len(counts)),
                           rng.sample(range(100, 2800), 2 * len(counts))))
            pattern = blank()
            for cycle, count in enumerate(counts):
                for link, part in enumerate((min(count, 3), count - min(count, 3))):
                    if part:
                        pattern[cycle][link] = tower(burst_slots[bank][part], *next(ets))
            patterns.append(pattern)
            labels.append(f"bursts into bank {bank}, round {round_index}")
            banks.append(bank)
    check_bursts(case, patterns, banks)
    case.drop_free = list(range(k, k + len(patterns)))
    k = rate_block(case, k, patterns, labels)

    # The generator of the sustained workload at other seeds, each crossing
    # with its own seed's tables
    for seed, picked in OTHER_SEEDS.items():
        seed_rng = random.Random(seed)
        tables = forward_tables(seed_rng, f"seed {seed}")
        stream = [forward_crossing(seed_rng, tables) for _ in range(max(picked) + 1)]
        case.mark()
        case.load_tables(tables)
        k = case.now() + 1
        for index in picked:
            if jet_model.over_rate(tables, stream[index], SPLITS) is not None:
                raise RuntimeError(f"within_rate: seed {seed} crossing {index} is over the rate")
            k = rate_block(case, k, [stream[index]], f"seed {seed}, crossing {index}")
    case.final_counters(k)
    return case


CASES = {
    "workload": workload,
    "balanced": balanced,
    "random_order": random_order,
    "overflow": overflow,
    "queues": queues,
    "jets": jets,
    "ahb": ahb,
    "readback": readback,
    "core_reset": core_reset,
    "fabric_reset": fabric_reset,
    "resets": resets,
    "within_rate": within_rate,
}

# Runs whose every crossing must be free of drops
DROP_FREE = {"balanced", "random_order", "jets", "ahb", "readback"}


def main():
    parser = argparse.ArgumentParser(description="Build the testbench cases from the reference model")
    parser.add_argument("names", nargs="*", help="cases to build (default: all)")
    args = parser.parse_args()
    os.makedirs(CASE_DIR, exist_ok=True)
    names = args.names or list(CASES)
    for name in names:
        case = CASES[name]()
        summary, records = case.finish()
        print(f"{name}: {len(records)} crossings, {len(case.ops)} ops, "
              f"{summary['drops']} drops in {summary['overflows']} crossings, "
              f"bank queue {summary['max_bank_queue']}")
        if case.rate:
            print(f"{name}: most shares per bank in a crossing {summary['bank_loads']}, "
                  f"{summary['over_rate']} crossings over the rate")
            for k, drops, loads in summary["within_rate_drops"]:
                origin = case.labels.get(k, f"crossing {k - case.window[0]} of the stream")
                print(f"{name}: case crossing {k} ({origin}) "
                      f"is within the rate and drops {drops}, shares per bank {loads}")
        if name in DROP_FREE and summary["drops"]:
            raise RuntimeError(f"{name}: the model drops {summary['drops']} shares")
        for k in getattr(case, "drop_free", []):
            if records[k][2]:
                raise RuntimeError(f"{name}: crossing {k} drops {records[k][2]} shares")
        for k, count in getattr(case, "drop_counts", {}).items():
            if records[k][2] != count:
                raise RuntimeError(f"{name}: crossing {k} drops {records[k][2]} shares, not {count}")
        for k, earlier in getattr(case, "same_as", {}).items():
            if records[k][1:3] != records[earlier][1:3]:
                raise RuntimeError(f"{name}: crossing {k} differs from crossing {earlier}")


if __name__ == "__main__":
    main()
