#!/usr/bin/env python3

import sys
from collections import deque

# GRID AND TIMING
ETA_CELLS = 20
PHI_CELLS = 10
BANKS = 8
ADDRESSES = 25
LINKS = 2
MAX_SPLITS = 4
CYCLES = 25
ARRIVAL_DELAY = 6
BANK_FLUSH_CYCLE = 31
BANK_DEPTH = 24
LAST_JET_CYCLE = 74
JETS = 6
ET_LIMIT = 4095
CELL_BITS = 21
THRESHOLD_BITS = 22
NO_SPLIT = 0x1F00  # address 31: the split makes no share

# REGISTERS
ID_VALUE = 0x4A460003  # version 3: STATUS bit 4, drops_last

# STATUS bits
ST_OVERFLOW = 1 << 0
ST_CORE_READY = 1 << 1
ST_CFG_PENDING = 1 << 2
ST_CORE_IN_RESET = 1 << 3
ST_DROPS_LAST = 1 << 4
ST_BUS_ERROR = 1 << 8
ST_READBACK_ERROR = 1 << 9


# FORMATS
def tower_shares(word, row, splits=4):
    long_et = (word >> 13) & 0x1FFF
    short_et = word & 0x1FFF
    shares = []
    for split in range(min(splits, MAX_SPLITS)):
        field = (row >> (16 * split)) & 0xFFFF
        bank = field >> 13
        addr = (field >> 8) & 0x1F
        if addr >= ADDRESSES:
            continue
        fraction = field & 0xFF or 256
        shares.append((bank, addr, (long_et * fraction) >> 8, (short_et * fraction) >> 8))
    return shares


def cell_of(bank, addr):
    if not 0 <= bank < BANKS or not 0 <= addr < ADDRESSES:
        raise ValueError(f"no cell for bank {bank} address {addr}")
    return 4 * (addr // 5) + (bank >> 1), 2 * (addr % 5) + (bank & 1)


def bank_of(eta, phi):
    return ((eta & 3) << 1) | (phi & 1), 5 * (eta >> 2) + (phi >> 1)


def split_code(eta, phi, fraction=0):
    bank, addr = bank_of(eta, phi)
    return (bank << 13) | (addr << 8) | (fraction & 0xFF)


def table_row(codes):
    codes = list(codes) + [NO_SPLIT] * (MAX_SPLITS - len(codes))
    return sum(code << (16 * split) for split, code in enumerate(codes))


def tower_word(slot, long_et, short_et):
    return (slot << 26) | (long_et << 13) | short_et


def jet_word(eta, column, long_et, short_et):
    return (eta << 27) | (column << 24) | (long_et << 12) | short_et


def scaled_et(box, scale):
    # Halves round up, and the rounded value saturates
    half = (1 << scale) >> 1
    return min(ET_LIMIT, (box + half) >> scale)


def status_word(snapshot, cfg_pending=False, core_in_reset=False, bus_error=False, readback_error=False):
    # Bits 0, 1 and 4 come from one snapshot, {"overflow", "ready", "drops_last"}, or
    # None when there is none since the last fabric reset or while the core is in reset
    word = 0
    if snapshot is not None and not core_in_reset:
        word |= ST_OVERFLOW if snapshot["overflow"] else 0
        word |= ST_CORE_READY if snapshot["ready"] else 0
        word |= ST_DROPS_LAST if snapshot["drops_last"] & 0xFF else 0
    word |= ST_CFG_PENDING if cfg_pending else 0
    word |= ST_CORE_IN_RESET if core_in_reset else 0
    word |= ST_BUS_ERROR if bus_error else 0
    word |= ST_READBACK_ERROR if readback_error else 0
    return word


def empty_grid():
    return [[0] * PHI_CELLS for _ in range(ETA_CELLS)]


# SHARE PATH
class SharePath:
    def __init__(self, bank_depth=BANK_DEPTH):
        self.bank_depth = bank_depth
        self.cycle = 0
        self.banks = [deque() for _ in range(BANKS)]  # (crossing, bank, addr, long, short)
        self.arriving = {}
        self.drops = {}
        self.served = {}

    def tower(self, link, crossing, cycle, shares):
        if cycle + ARRIVAL_DELAY < self.cycle:
            raise ValueError(f"tower of cycle {cycle} is too late for cycle {self.cycle}")
        self.drops.setdefault(crossing, 0)
        self.served.setdefault(crossing, 0)
        if shares:
            self.arriving.setdefault(cycle + ARRIVAL_DELAY, []).append((link, crossing, list(shares)))

    def drop(self, crossing, count=1):
        self.drops[crossing] = self.drops.get(crossing, 0) + count

    def step(self, flush_banks=None):
        served = []

        # a. service
        for queue in self.banks:
            if queue:
                share = queue.popleft()
                self.served[share[0]] = self.served.get(share[0], 0) + 1
                served.append(share)

        # b. bank flush
        if flush_banks is not None:
            for bank in range(BANKS):
                kept = deque(share for share in self.banks[bank] if share[0] != flush_banks)
                self.drop(flush_banks, len(self.banks[bank]) - len(kept))
                self.banks[bank] = kept

        # c. write, link 0 then link 1, each in split order
        for link, crossing, shares in sorted(self.arriving.pop(self.cycle, []), key=lambda group: group[0]):
            for share in shares:
                queue = self.banks[share[0]]
                if len(queue) < self.bank_depth:
                    queue.append((crossing,) + tuple(share))
                else:
                    self.drop(crossing)

        self.cycle += 1
        return served

    def bank_occupancy(self):
        return max(len(queue) for queue in self.banks)


def over_rate(tables, crossing, splits=4):
    """First (bank, cycle, shares) whose shares from towers in cycles c to 24 exceed 25 - c."""
    late = [[0] * BANKS for _ in range(CYCLES + 1)]
    for cycle in reversed(range(CYCLES)):
        late[cycle] = list(late[cycle + 1])
        for link, word in enumerate(crossing[cycle]):
            if word is not None:
                for bank, *_ in tower_shares(word, tables[link][word >> 26], splits):
                    late[cycle][bank] += 1
    for cycle in range(CYCLES):
        for bank in range(BANKS):
            if late[cycle][bank] > CYCLES - cycle:
                return bank, cycle, late[cycle][bank]
    return None


def per_crossing(value, count, name):
    values = list(value) if isinstance(value, (list, tuple)) else [value] * count
    if len(values) != count:
        raise ValueError(f"{name} has {len(values)} values for {count} crossings")
    return values


def run_share_path(path, tables, crossings, splits=4):
    count = len(crossings)
    if not count:
        return []
    results = [{"long": empty_grid(), "short": empty_grid(), "max_bank_queue": 0} for _ in range(count)]
    for crossing in crossings:
        if len(crossing) != CYCLES:
            raise ValueError(f"a crossing has {len(crossing)} cycles, not {CYCLES}")

    last = CYCLES * (count - 1) + BANK_FLUSH_CYCLE
    for cycle in range(last + 1):
        crossing, offset = divmod(cycle, CYCLES)
        if crossing < count:
            for link, word in enumerate(crossings[crossing][offset]):
                if word is not None:
                    row = tables[link][word >> 26]
                    path.tower(link, crossing, cycle, tower_shares(word, row, splits))

        flush_banks = None
        if cycle >= BANK_FLUSH_CYCLE and (cycle - BANK_FLUSH_CYCLE) % CYCLES == 0:
            flush_banks = (cycle - BANK_FLUSH_CYCLE) // CYCLES

        for owner, bank, addr, long_share, short_share in path.step(flush_banks):
            eta, phi = cell_of(bank, addr)
            results[owner]["long"][eta][phi] += long_share
            results[owner]["short"][eta][phi] += short_share

        # After the write of cycle 6 + j the queues hold only shares of the
        # crossing that writes in it, because the one before was flushed.
        window = min(max((cycle - ARRIVAL_DELAY) // CYCLES, 0), count - 1)
        result = results[window]
        result["max_bank_queue"] = max(result["max_bank_queue"], path.bank_occupancy())

    for crossing, result in enumerate(results):
        result["drops"] = path.drops.get(crossing, 0)
        result["served"] = path.served.get(crossing, 0)
        for grid in (result["long"], result["short"]):
            if max(max(row) for row in grid) >= 1 << CELL_BITS:
                raise AssertionError(f"cell sum of crossing {crossing} exceeds {CELL_BITS} bits")
    return results


# JETS
def box_sum(grid, eta, phi):
    return sum(grid[row][column]
               for row in range(max(eta - 2, 0), min(eta + 3, ETA_CELLS))
               for column in range(max(phi - 2, 0), min(phi + 3, PHI_CELLS)))


def find_jets(long_grid, short_grid, threshold, scale):
    if not 0 <= threshold < 1 << THRESHOLD_BITS:
        raise ValueError(f"threshold {threshold} is outside {THRESHOLD_BITS} bits")
    if not 0 <= scale < 16:
        raise ValueError(f"scale {scale} is outside 0 to 15")

    long_box = {}
    short_box = {}
    for eta in range(ETA_CELLS):
        for phi in range(1, PHI_CELLS - 1):
            long_box[eta, phi] = box_sum(long_grid, eta, phi)
            short_box[eta, phi] = box_sum(short_grid, eta, phi)

    # Strict order: total, then eta, then phi
    def rank(centre):
        return (long_box[centre] + short_box[centre],) + centre

    jets = []
    for eta in range(ETA_CELLS):
        for phi in range(2, PHI_CELLS - 2):
            centre = (eta, phi)
            neighbours = [(eta + d_eta, phi + d_phi)
                          for d_eta in (-1, 0, 1) for d_phi in (-1, 0, 1)
                          if (d_eta or d_phi) and 0 <= eta + d_eta < ETA_CELLS]
            if all(rank(centre) > rank(other) for other in neighbours):
                if rank(centre)[0] > threshold:
                    jets.append(centre)

    jets.sort(key=rank, reverse=True)
    words = [jet_word(eta, phi - 2,
                      scaled_et(long_box[eta, phi], scale),
                      scaled_et(short_box[eta, phi], scale))
             for eta, phi in jets[:JETS]]
    return words + [0] * (JETS - len(words))


# CROSSINGS
def run_crossings(tables, crossings, threshold=0, scale=3, splits=4, bank_depth=BANK_DEPTH):
    thresholds = per_crossing(threshold, len(crossings), "threshold")
    scales = per_crossing(scale, len(crossings), "scale")
    path = SharePath(bank_depth)
    results = run_share_path(path, tables, crossings, splits)
    for result, crossing_threshold, crossing_scale in zip(results, thresholds, scales):
        result["jets"] = find_jets(result["long"], result["short"],
                                   crossing_threshold, crossing_scale)
        result["last_jet_cycle"] = LAST_JET_CYCLE
    return results


# SELF-CHECKS
def blank_table():
    return [table_row([])] * 64


def quiet_crossing():
    return [(None, None)] * CYCLES


def one_cell(eta, phi, long_et, short_et=0):
    long_grid = empty_grid()
    short_grid = empty_grid()
    long_grid[eta][phi] = long_et
    short_grid[eta][phi] = short_et
    return long_grid, short_grid


def with_towers(towers):
    crossing = quiet_crossing()
    for cycle, link, word in towers:
        pair = list(crossing[cycle])
        pair[link] = word
        crossing[cycle] = tuple(pair)
    return crossing


def zeros(count):
    return [0] * count


def check_isolated():
    grids = one_cell(10, 5, 1000, 200)
    yield "grid", find_jets(*grids, 0, 3), [jet_word(12, 5, 125, 25)] + zeros(5)

    table = blank_table()
    table[9] = table_row([split_code(10, 5)])
    crossing = with_towers([(3, 0, tower_word(9, 1000, 200))])
    result = run_crossings([table, blank_table()], [crossing])[0]
    yield "towers", (result["jets"], result["drops"], result["served"]), \
        ([jet_word(12, 5, 125, 25)] + zeros(5), 0, 1)


def check_spread():
    table = blank_table()
    table[4] = table_row([split_code(10, 4, 64), split_code(10, 5, 64),
                          split_code(11, 4, 64), split_code(11, 5, 64)])
    crossing = with_towers([(0, 1, tower_word(4, 4000, 1000))])
    result = run_crossings([blank_table(), table], [crossing])[0]
    yield "jets", result["jets"], [jet_word(12, 4, 500, 125)] + zeros(5)
    yield "cells", [result["long"][11][5], result["short"][10][4]], [1000, 250]
    yield "one cycle", result["max_bank_queue"], 1


def check_plateau():
    yield "column 8", find_jets(*one_cell(4, 6, 800), 0, 3), zeros(6)
    yield "column 2", find_jets(*one_cell(4, 0, 800), 0, 3), [jet_word(6, 0, 100, 0)] + zeros(5)


def check_ties():
    long_grid = empty_grid()
    long_grid[3][3] = 400
    long_grid[15][3] = 400
    yield "eta", find_jets(long_grid, empty_grid(), 0, 3), \
        [jet_word(17, 3, 50, 0), jet_word(5, 3, 50, 0)] + zeros(4)

    long_grid = empty_grid()
    long_grid[10][0] = 200
    long_grid[10][5] = 100
    long_grid[10][9] = 100
    yield "phi", find_jets(long_grid, empty_grid(), 0, 3), \
        [jet_word(12, 5, 25, 0), jet_word(12, 0, 25, 0)] + zeros(4)


def check_saturation():
    grids = one_cell(10, 5, 40000, 32759)
    yield "4095", find_jets(*grids, 0, 3), [jet_word(12, 5, 4095, 4095)] + zeros(5)


def check_scale():
    grids = one_cell(10, 5, 1000, 300)
    yield "0", find_jets(*grids, 0, 0), [jet_word(12, 5, 1000, 300)] + zeros(5)
    yield "3", find_jets(*grids, 0, 3), [jet_word(12, 5, 125, 38)] + zeros(5)
    yield "15", find_jets(*grids, 0, 15), [jet_word(12, 5, 0, 0)] + zeros(5)


def check_rounding():
    yield "S = 0", [scaled_et(box, 0) for box in (0, 1, 1001, 4095, 4096, 32768 + 5)], \
        [0, 1, 1001, 4095, 4095, 4095]
    for scale in (1, 3, 15):
        step = 1 << scale
        half = step >> 1
        yield f"S = {scale} halves", [scaled_et(box, scale) for box in (37 * step + half, 37 * step + half - 1,
                                                                          half, half - 1)], [38, 37, 1, 0]

    # Truncated to 4095 and rounded up, truncated to 4094 and rounded up or down
    yield "4095 rounded up", [scaled_et(box, 3) for box in (4095 * 8 + 4, 4094 * 8 + 4, 4094 * 8 + 3)], \
        [4095, 4095, 4094]
    yield "4095 rounded up at S = 1", [scaled_et(box, 1) for box in (8191, 8189, 8188)], [4095, 4095, 4094]
    yield "jet word", find_jets(*one_cell(10, 5, 4095 * 8 + 4, 4094 * 8 + 4), 0, 3), \
        [jet_word(12, 5, 4095, 4095)] + zeros(5)
    yield "jet word halves", find_jets(*one_cell(10, 5, 8004, 5603), 0, 3), \
        [jet_word(12, 5, 1001, 700)] + zeros(5)

    # Widest box sum of the specification, and of SPLITS 3 (150 shares of 8191)
    yield "widest", [scaled_et(1638200, 0), scaled_et(1638200, 15), scaled_et(1228650, 15)], [4095, 50, 37]


def check_status():
    def snapshot(drops_last, overflow=True, ready=True):
        return {"overflow": overflow, "ready": ready, "drops_last": drops_last}

    yield "drops in the last crossing", [status_word(snapshot(1 << bit)) for bit in range(8)], [0x13] * 8
    yield "none in the last crossing", [status_word(snapshot(0)), status_word(snapshot(0, False))], [0x03, 0x02]
    yield "most drops", status_word(snapshot(255)), 0x13
    yield "no snapshot", [status_word(None), status_word(None, cfg_pending=True)], [0x00, 0x04]
    yield "core in reset", status_word(snapshot(7), cfg_pending=True, core_in_reset=True), 0x0C
    yield "sticky bits", status_word(snapshot(9, False), bus_error=True, readback_error=True), 0x312
    yield "ID", ID_VALUE, 0x4A460003


def check_threshold():
    grids = one_cell(10, 5, 1000, 300)
    yield "below", find_jets(*grids, 1299, 3), [jet_word(12, 5, 125, 38)] + zeros(5)
    yield "equal", find_jets(*grids, 1300, 3), zeros(6)


def check_bank_twice():
    # Splits 0 and 2 both go to bank 4
    row = table_row([split_code(2, 2, 0x10), split_code(2, 3, 0x20),
                     split_code(6, 2, 0x30), split_code(3, 2, 0x40)])
    path = SharePath()
    path.tower(0, 0, 0, tower_shares(tower_word(0, 2560, 0), row))
    served = {}
    for cycle in range(12):
        for share in path.step():
            served.setdefault(cycle, []).append(share)
    yield "cycles", served, {7: [(0, 4, 1, 160, 0), (0, 5, 1, 320, 0), (0, 6, 1, 640, 0)],
                             8: [(0, 4, 6, 480, 0)]}
    yield "drops", path.drops, {0: 0}


def hot_bank_crossing(slot, cycles, links=(0, 1), long_et=100, short_et=10):
    return with_towers([(cycle, link, tower_word(slot, long_et, short_et))
                        for cycle in cycles for link in links])


def check_hot_bank():
    table = blank_table()
    table[1] = table_row([split_code(0, 0)])
    crossing = hot_bank_crossing(1, range(12))
    for depth, drops, peak in ((24, 0, 13), (12, 1, 12), (8, 5, 8)):
        result = run_crossings([table, table], [crossing], bank_depth=depth)[0]
        yield f"depth {depth}", \
            (result["drops"], result["served"], result["max_bank_queue"], result["long"][0][0]), \
            (drops, 24 - drops, peak, 100 * (24 - drops))


def check_overflow():
    table = blank_table()
    table[1] = table_row([split_code(0, 0)] * 4)
    crossing = hot_bank_crossing(1, range(20), long_et=8191, short_et=8191)
    result = run_crossings([table, table], [crossing])[0]
    yield "counts", (result["drops"], result["served"], result["max_bank_queue"]), (135, 25, 24)
    yield "cell", result["long"][0][0], 25 * 8191
    yield "jets", result["jets"], [jet_word(2, 0, 4095, 4095)] + zeros(5)


def check_four_shares():
    # Slot 1 names bank 0 four times, slot 2 banks 0 to 3
    table = blank_table()
    table[1] = table_row([split_code(0, 0), split_code(0, 2), split_code(0, 4), split_code(0, 6)])
    table[2] = table_row([split_code(4, 2), split_code(4, 3), split_code(5, 2), split_code(5, 3)])
    towers = [(cycle, 0, tower_word(1, 80, 8)) for cycle in range(4)]
    towers += [(cycle, 0, tower_word(2, 80, 8)) for cycle in range(4, 12)]
    crossing = with_towers(towers)
    for depth, drops, peak in ((24, 0, 13), (13, 0, 13), (12, 1, 12)):
        result = run_crossings([table, blank_table()], [crossing], bank_depth=depth)[0]
        yield f"depth {depth}", (result["drops"], result["served"], result["max_bank_queue"]), \
            (drops, 48 - drops, peak)


def check_late_tower():
    # Two shares for bank 0 from a tower in cycle 23 are served in cycles 30
    # and 31. From cycle 24 the second is still queued at the bank flush.
    table = blank_table()
    table[1] = table_row([split_code(0, 0, 0x80), split_code(0, 2, 0x80)])
    for cycle, drops in ((23, 0), (24, 1)):
        first = with_towers([(cycle, 0, tower_word(1, 100, 10))])
        second = with_towers([(0, 0, tower_word(1, 60, 6))])
        results = run_crossings([table, table], [first, second])
        yield f"cycle {cycle}", (results[0]["drops"], results[0]["served"], results[1]["drops"],
                                 results[1]["served"], results[1]["long"][0][2]), (drops, 2 - drops, 0, 2, 30)


def check_flush():
    # Link 1 floods bank 0 through the flush, link 0 helps fill it early
    table = blank_table()
    table[1] = table_row([split_code(0, 0)] * 4)
    table[2] = table_row([split_code(0, 0)])
    first = with_towers([(cycle, 0, tower_word(1, 100, 10)) for cycle in range(5)]
                        + [(cycle, 1, tower_word(1, 100, 10)) for cycle in range(20)])
    second = with_towers([(0, 0, tower_word(2, 7, 3)), (0, 1, tower_word(2, 11, 5))])
    results = run_crossings([table, table], [first, second, quiet_crossing()])
    yield "flooded", (results[0]["drops"], results[0]["served"], results[0]["long"][0][0]), \
        (75, 25, 2500)
    yield "next", (results[1]["drops"], results[1]["served"], results[1]["long"][0][0],
                   results[1]["short"][0][0]), (0, 2, 18, 8)
    yield "after", (results[2]["drops"], results[2]["served"], results[2]["jets"]), (0, 0, zeros(6))


def check_leftovers():
    # Leftovers leave the bank queues in cycle 31 before the next crossing's
    # first writes, so they never refuse them.
    table = blank_table()
    table[1] = table_row([split_code(0, 0)] * 4)
    table[2] = table_row([split_code(0, 0)])
    table[3] = table_row([split_code(19, 9)])
    first = with_towers([(cycle, 1, tower_word(1, 100, 10)) for cycle in range(5)]
                        + [(cycle, 0, tower_word(1, 100, 10)) for cycle in range(20)])
    second = with_towers([(0, 1, tower_word(2, 7, 3))])
    results = run_crossings([table, table], [first, second])
    yield "both links", (results[0]["drops"], results[1]["drops"], results[1]["served"],
                         results[1]["max_bank_queue"]), (75, 0, 1, 1)

    first = with_towers([(cycle, 0, tower_word(1, 100, 10)) for cycle in range(25)])
    second = with_towers([(0, 0, tower_word(3, 7, 3)), (1, 0, tower_word(3, 9, 4))])
    results = run_crossings([table, table], [first, second])
    yield "link 0 in every cycle", (results[0]["drops"], results[0]["max_bank_queue"], results[1]["drops"],
                                    results[1]["served"], results[1]["long"][19][9]), (75, 24, 0, 2, 16)


def check_rate():
    # Bank 0 alone, one share a tower
    table = blank_table()
    table[1] = table_row([split_code(0, 0)])

    def towers(first, last):
        return [(cycle, link, tower_word(1, 100, 10)) for cycle in range(first, last + 1) for link in (0, 1)]

    on_time = with_towers(towers(0, 11) + [(12, 0, tower_word(1, 100, 10))])
    late = with_towers(towers(1, 12) + [(13, 0, tower_word(1, 100, 10))])
    yield "25 from cycle 0", (over_rate([table, table], on_time), run_crossings([table, table], [on_time])[0]["drops"]), \
        (None, 0)
    yield "25 from cycle 1", (over_rate([table, table], late), run_crossings([table, table], [late])[0]["drops"]), \
        ((0, 1, 25), 1)
    yield "26 from cycle 0", over_rate([table, table], with_towers(towers(0, 12))), (0, 0, 26)


def bank_split(bank, addr=0, fraction=0):
    return split_code(*cell_of(bank, addr), fraction)


def check_w2():
    # Link 0 names bank 1 twice, then banks 0, 1 and 0, and keeps a tower in
    # every cycle to 19. Bank 4 gets 9 shares from cycles 16 to 24, one of them
    # from link 0's tower of cycle 16, so it has no spare cycle.
    link0 = blank_table()
    link0[1] = table_row([bank_split(1, 0), bank_split(2, 0), bank_split(1, 1)])
    link0[2] = table_row([bank_split(0, 0), bank_split(1, 2), bank_split(0, 1)])
    link0[3] = table_row([bank_split(6, 0)])
    link0[4] = table_row([bank_split(4, 0)])
    link1 = blank_table()
    link1[4] = table_row([bank_split(4, 1)])
    towers = [(0, 0, tower_word(1, 100, 10)), (1, 0, tower_word(2, 100, 10)),
              (16, 0, tower_word(4, 100, 10))]
    towers += [(cycle, 0, tower_word(3, 100, 10)) for cycle in list(range(2, 16)) + [17, 18, 19]]
    towers += [(cycle, 1, tower_word(4, 100 + cycle, 10)) for cycle in range(17, 25)]
    crossing = with_towers(towers)
    result = run_crossings([link0, link1], [crossing], splits=3)[0]
    late_bank = [result["long"][eta][phi] for eta, phi in (cell_of(4, 0), cell_of(4, 1))]
    yield "late bank", (over_rate([link0, link1], crossing, 3), result["drops"], result["served"], late_bank), \
        (None, 0, 32, [100, 964])


def check_s2():
    # Bank 3 takes a share from link 1 in cycles 0 to 23 and from link 0 in
    # cycle 24, so it serves in every cycle 7 to 31. Link 0's tower of cycle 22
    # names bank 5 three times.
    link0 = blank_table()
    link0[5] = table_row([bank_split(5, 0), bank_split(5, 1), bank_split(5, 2)])
    link0[6] = table_row([bank_split(6, 0)])
    link0[7] = table_row([bank_split(3, 1)])
    link1 = blank_table()
    link1[7] = table_row([bank_split(3, 0)])
    towers = [(22, 0, tower_word(5, 100, 10)), (23, 0, tower_word(6, 100, 10)), (24, 0, tower_word(7, 100, 10))]
    towers += [(cycle, 1, tower_word(7, 10, 1)) for cycle in range(24)]
    crossing = with_towers(towers)
    results = run_crossings([link0, link1], [crossing] * 3, splits=3)
    eta, phi = cell_of(3, 1)
    yield "rate", over_rate([link0, link1], crossing, 3), None
    yield "back to back", [(result["drops"], result["served"], result["long"][eta][phi]) for result in results], \
        [(0, 29, 100)] * 3


def check_s3():
    # Both links name bank 0 three times in cycles 0 to 3 (24 shares), and
    # banks 1 to 6 take one share a cycle in cycles 4 to 24, their limit. The
    # overflow before it sends 120 shares to bank 0 in cycles 0 to 19.
    table = blank_table()
    table[1] = table_row([bank_split(0, 0), bank_split(0, 1), bank_split(0, 2)])
    link0 = list(table)
    link0[2] = table_row([bank_split(1, 0), bank_split(2, 0), bank_split(3, 0)])
    link1 = list(table)
    link1[2] = table_row([bank_split(4, 0), bank_split(5, 0), bank_split(6, 0)])
    tables = [link0, link1]
    burst = with_towers([(cycle, link, tower_word(1 if cycle < 4 else 2, 100, 10))
                         for cycle in range(CYCLES) for link in (0, 1)])
    overflow = hot_bank_crossing(1, range(20))
    hot_cells = [cell_of(0, addr) for addr in range(3)]

    def summary(result):
        return (result["drops"], result["served"], result["max_bank_queue"],
                [result["long"][eta][phi] for eta, phi in hot_cells])

    alone = run_crossings(tables, [burst], splits=3)[0]
    yield "rate", over_rate(tables, burst, 3), None
    yield "alone", summary(alone), (0, 150, 21, [800, 800, 800])
    after = run_crossings(tables, [overflow, burst], splits=3)
    yield "after an overflow", [summary(result) for result in after], \
        [(95, 25, 24, [900, 800, 800]), (0, 150, 21, [800, 800, 800])]


def check_s4():
    # Link 0 names bank 0 three times in cycles 0 to 9, link 1 once. The write
    # order fills the queue in cycle 13, and the queue order decides what is
    # summed: towers 0 to 5 of both links and split 0 of link 0's tower 6.
    link0 = blank_table()
    link0[1] = table_row([bank_split(0, 0), bank_split(0, 1), bank_split(0, 2)])
    link1 = blank_table()
    link1[1] = table_row([bank_split(0, 3)])
    crossing = with_towers([(cycle, link, tower_word(1, 1 << cycle, 0))
                            for cycle in range(10) for link in (0, 1)])
    result = run_crossings([link0, link1], [crossing], splits=3)[0]
    yield "rate", over_rate([link0, link1], crossing, 3), (0, 0, 40)
    yield "summed", (result["drops"], result["served"],
                     [result["long"][eta][phi] for eta, phi in map(cell_of, [0] * 4, range(4))]), \
        (15, 25, [127, 63, 63, 63])


CHECKS = [
    ("isolated tower", check_isolated),
    ("tower over four cells", check_spread),
    ("plateau", check_plateau),
    ("tie rule", check_ties),
    ("saturation", check_saturation),
    ("scale", check_scale),
    ("rounding", check_rounding),
    ("status word", check_status),
    ("threshold", check_threshold),
    ("one bank twice", check_bank_twice),
    ("24 shares to one bank", check_hot_bank),
    ("160 shares to one bank", check_overflow),
    ("one bank four times", check_four_shares),
    ("two shares of a late tower", check_late_tower),
    ("flush with next crossing queued", check_flush),
    ("leftovers at the window end", check_leftovers),
    ("rate with late towers", check_rate),
    ("W2 repeated banks before a late bank", check_w2),
    ("S2 tower in cycle 24", check_s2),
    ("S3 burst to one bank", check_s3),
    ("S4 over the rate", check_s4),
]


def selftest():
    failed = 0
    total = 0
    for name, check in CHECKS:
        for label, got, expected in check():
            total += 1
            if got == expected:
                print(f"ok    {name}: {label}")
            else:
                failed += 1
                print(f"FAIL  {name}: {label}\n      got      {got}\n      expected {expected}")
    print(f"{total} checks, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    if sys.argv[1:] != ["--selftest"]:
        print("usage: jet_model.py --selftest", file=sys.stderr)
        sys.exit(2)
    sys.exit(selftest())
