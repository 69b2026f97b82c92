#!/usr/bin/env python3

import random
from collections import deque

from jet_model import (BANKS, CYCLES, LINKS, MAX_SPLITS, SharePath, blank_table,
                       quiet_crossing, run_share_path, split_code, table_row, tower_word)

TOWERS = 20
RANDOM_SEEDS = (1, 2, 3, 4, 5)
CROSSINGS = 4
HOT_SLOT = 63  # every split to cell (0, 0)
SINGLE_SLOT = 62  # one split to cell (0, 0)


# PER-LANE ALTERNATIVE
class LanePath:
    """One queue per link and split, and a round-robin arbiter per bank."""

    def __init__(self, lane_depth=16):
        self.lane_depth = lane_depth
        self.lanes = [deque() for _ in range(LINKS * MAX_SPLITS)]
        self.pointers = [0] * BANKS
        self.arriving = {}
        self.staged = []
        self.cycle = 0
        self.drops = {}
        self.served = {}

    def tower(self, link, crossing, cycle, shares):
        self.drops.setdefault(crossing, 0)
        self.served.setdefault(crossing, 0)
        if shares:
            self.arriving.setdefault(cycle + 5, []).append((link, crossing, list(shares)))

    def drop(self, crossing, count=1):
        self.drops[crossing] += count

    def step(self, flush_banks=None):
        served = []

        # round-robin grant per bank, the grant is the service
        for bank in range(BANKS):
            for offset in range(len(self.lanes)):
                lane = (self.pointers[bank] + offset) % len(self.lanes)
                queue = self.lanes[lane]
                if queue and queue[0][1] == bank:
                    share = queue.popleft()
                    self.served[share[0]] += 1
                    served.append(share)
                    self.pointers[bank] = (lane + 1) % len(self.lanes)
                    break

        # flush
        if flush_banks is not None:
            for lane, queue in enumerate(self.lanes):
                kept = deque(share for share in queue if share[0] != flush_banks)
                self.drop(flush_banks, len(queue) - len(kept))
                self.lanes[lane] = kept
            for link, crossing, shares in self.staged:
                if crossing == flush_banks:
                    self.drop(flush_banks, len(shares))
            self.staged = [group for group in self.staged if group[1] != flush_banks]

        # Groups that arrived last cycle enter their lanes now, so the first
        # service comes at tower cycle + 7 as in the bank queue design. Unused
        # splits are skipped by tower_shares, so a share's position is its lane
        # only for full rows, which is all this study uses.
        for link, crossing, shares in self.staged:
            for position, share in enumerate(shares):
                queue = self.lanes[link * MAX_SPLITS + position]
                if len(queue) < self.lane_depth:
                    queue.append((crossing,) + tuple(share))
                else:
                    self.drop(crossing)
        self.staged = self.arriving.pop(self.cycle, [])

        self.cycle += 1
        return served

    def bank_occupancy(self):
        return max(len(queue) for queue in self.lanes)


# TABLES AND TRAFFIC
def study_tables():
    tables = [blank_table(), blank_table()]
    for link in range(LINKS):
        for slot in range(TOWERS):
            eta = 2 * (slot // 2)
            phi = 2 * (2 * link + slot % 2)
            tables[link][slot] = table_row([split_code(eta, phi, 64), split_code(eta, phi + 1, 64),
                                            split_code(eta + 1, phi, 64),
                                            split_code(eta + 1, phi + 1, 64)])
        tables[link][HOT_SLOT] = table_row([split_code(0, 0)] * MAX_SPLITS)
        tables[link][SINGLE_SLOT] = table_row([split_code(0, 0)])
    return tables


def bank_load(tables):
    load = [0] * BANKS
    for link in range(LINKS):
        for slot in range(TOWERS):
            for split in range(MAX_SPLITS):
                load[(tables[link][slot] >> (16 * split + 13)) & 7] += 1
    return load


def crossing_of(orders):
    crossing = quiet_crossing()
    for cycle in range(TOWERS):
        crossing[cycle] = tuple(tower_word(order[cycle], 1000, 500) for order in orders)
    return crossing


def eta_order():
    return crossing_of([range(TOWERS), range(TOWERS)])


def random_order(rng):
    return crossing_of([rng.sample(range(TOWERS), TOWERS) for _ in range(LINKS)])


def hot_crossing(slot, cycles, links):
    crossing = quiet_crossing()
    for cycle in cycles:
        crossing[cycle] = tuple(tower_word(slot, 8191, 8191) if link in links else None
                                for link in range(LINKS))
    return crossing


# STUDY
def run(path, tables, crossings):
    results = run_share_path(path, tables, crossings)
    return tuple(" ".join(str(result[key]) for result in results)
                 for key in ("drops", "max_bank_queue"))


def main():
    tables = study_tables()
    load = bank_load(tables)
    assert load == [20] * BANKS, load

    rows = []
    rows.append(("balanced, same eta order", "bank 24", *run(SharePath(), tables, [eta_order()] * CROSSINGS)))
    for seed in RANDOM_SEEDS:
        rng = random.Random(seed)
        crossings = [random_order(rng) for _ in range(CROSSINGS)]
        rows.append((f"balanced, random order, seed {seed}", "bank 24", *run(SharePath(), tables, crossings)))

    overflow = hot_crossing(HOT_SLOT, range(TOWERS), (0, 1))
    rows.append(("160 shares to bank 0, then balanced", "bank 24",
                 *run(SharePath(), tables, [overflow] + [eta_order()] * (CROSSINGS - 1))))
    leftover = hot_crossing(HOT_SLOT, range(CYCLES), (0,))
    rows.append(("link 0 to bank 0 in 25 cycles, then balanced", "bank 24",
                 *run(SharePath(), tables, [leftover] + [eta_order()] * (CROSSINGS - 1))))

    rows.append(("per-lane round robin, same eta order", "lane 16",
                 *run(LanePath(), tables, [eta_order()] * CROSSINGS)))
    for seed in RANDOM_SEEDS:
        rng = random.Random(seed)
        rows.append((f"per-lane round robin, random order, seed {seed}", "lane 16",
                     *run(LanePath(), tables, [random_order(rng) for _ in range(CROSSINGS)])))

    hot = hot_crossing(SINGLE_SLOT, range(12), (0, 1))
    for depth in (8, 12, 24):
        rows.append(("24 shares to bank 0 in 12 cycles", f"bank {depth}",
                     *run(SharePath(bank_depth=depth), tables, [hot])))

    header = ("case", "queues", "drops", "bank queue")
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())


if __name__ == "__main__":
    main()
