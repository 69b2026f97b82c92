#!/usr/bin/env python3

import os
import random
import sys
from multiprocessing import Pool

from jet_model import BANKS, LINKS, SharePath, deque, over_rate, run_share_path

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests"))
import make_cases  # noqa: E402

SEEDS = range(1, 65)
CROSSINGS = 400
SPLITS = 3
WORKERS = 8


# TWO-GROUP CROSSBAR
class TwoGroupPath(SharePath):
    """Each bank takes the lowest-numbered pending share of the two oldest groups of a link."""

    def step(self, flush_banks=None, flush_towers=None):
        served = []
        for queue in self.banks:
            if queue:
                share = queue.popleft()
                self.served[share[0]] = self.served.get(share[0], 0) + 1
                served.append(share)

        if flush_banks is not None:
            for bank in range(BANKS):
                kept = deque(share for share in self.banks[bank] if share[0] != flush_banks)
                self.drop(flush_banks, len(self.banks[bank]) - len(kept))
                self.banks[bank] = kept

        for link, queue in enumerate(self.towers):
            taken = set()
            for group in list(queue)[:2]:
                crossing, pending = group
                remaining = []
                for share in pending:
                    if share[0] in taken:
                        remaining.append(share)
                        continue
                    taken.add(share[0])
                    self.issue(crossing, share)
                group[1] = remaining
            self.towers[link] = deque(group for group in queue if group[1])

        if flush_towers is not None:
            for link in range(LINKS):
                kept = deque()
                for group in self.towers[link]:
                    if group[0] == flush_towers:
                        self.drop(flush_towers, len(group[1]))
                    else:
                        kept.append(group)
                self.towers[link] = kept

        for link, crossing, shares in self.arriving.pop(self.cycle, []):
            if len(self.towers[link]) < self.tower_depth:
                self.towers[link].append([crossing, shares])
            else:
                self.drop(crossing, len(shares))
        self.cycle += 1
        return served


# WORKLOAD
# The towers and the traffic of the sustained workload case, drawn in the
# same order from one generator
def workload(seed):
    rng = random.Random(seed)
    towers = [make_cases.forward_towers(rng, 5 * link) for link in range(LINKS)]
    if max(len(shapes) for shapes in towers) > 64:
        return None
    tables = [[0] * 64 for _ in range(LINKS)]
    for link in range(LINKS):
        for slot, shape in enumerate(towers[link]):
            tables[link][slot] = make_cases.overlap_row(*shape)
    crossings = []
    for _ in range(CROSSINGS):
        pattern = [[None] * LINKS for _ in range(25)]
        for link in range(LINKS):
            slots = sorted(rng.sample(range(len(towers[link])), 20))
            for cycle, slot in enumerate(slots):
                pattern[cycle][link] = make_cases.tower(slot, *make_cases.falling_et(rng))
        crossings.append([tuple(pair) for pair in pattern])
    return tables, crossings


def study(seed):
    drawn = workload(seed)
    if drawn is None:
        return seed, None
    tables, crossings = drawn
    over = {k for k, crossing in enumerate(crossings) if over_rate(tables, crossing, SPLITS)}
    counts = [len(over)]
    for path in (SharePath(), TwoGroupPath()):
        results = run_share_path(path, tables, crossings, SPLITS)
        dropping = {k for k, result in enumerate(results) if result["drops"]}
        if over - dropping:
            raise AssertionError(f"seed {seed}: a crossing over the rate drops nothing")
        counts.append(len(dropping - over))
    return seed, counts


def main():
    with Pool(WORKERS) as pool:
        results = pool.map(study, SEEDS)
    header = ("seed", "over the rate", "within, held share", "within, two groups")
    print("  ".join(header))
    totals = [0, 0, 0]
    seeds = crossings = 0
    for seed, counts in results:
        if counts is None:
            print(f"{seed:4d}  more than 64 towers on a link, not run")
            continue
        seeds += 1
        crossings += CROSSINGS
        totals = [total + count for total, count in zip(totals, counts)]
        if any(counts):
            print(f"{seed:4d}  {counts[0]:13d}  {counts[1]:18d}  {counts[2]:18d}")
    print(f"{seeds} seeds, {crossings} crossings: {totals[0]} over the rate, {totals[1]} within the rate "
          f"that drop with the held share, {totals[2]} with two groups")


if __name__ == "__main__":
    main()
