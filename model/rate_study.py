#!/usr/bin/env python3

import argparse
import os
import random
import sys
import time
from multiprocessing import Pool

from jet_model import (BANKS, CYCLES, LINKS, SharePath, cell_of, empty_grid, over_rate,
                       run_share_path, table_row, tower_shares, tower_word)

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests"))
import make_cases  # noqa: E402

CROSSINGS = 400
WORKLOAD_SPLITS = 3
WORKERS = 8
QUEUE_BOUND = {3: 21, 4: 22}  # largest backlog within the rate
SEQUENCE = 3
SHOWN = 10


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
        pattern = [[None] * LINKS for _ in range(CYCLES)]
        for link in range(LINKS):
            slots = sorted(rng.sample(range(len(towers[link])), 20))
            for cycle, slot in enumerate(slots):
                pattern[cycle][link] = make_cases.tower(slot, *make_cases.falling_et(rng))
        crossings.append([tuple(pair) for pair in pattern])
    return tables, crossings


# CHECKS
def all_shares(tables, crossing, splits):
    long_grid = empty_grid()
    short_grid = empty_grid()
    count = 0
    for pair in crossing:
        for link, word in enumerate(pair):
            if word is None:
                continue
            for bank, addr, long_share, short_share in tower_shares(word, tables[link][word >> 26], splits):
                eta, phi = cell_of(bank, addr)
                long_grid[eta][phi] += long_share
                short_grid[eta][phi] += short_share
                count += 1
    return long_grid, short_grid, count


def describe(tables, crossing, splits):
    lines = []
    for first in range(0, CYCLES, 8):
        towers = []
        for cycle in range(first, min(first + 8, CYCLES)):
            for link, word in enumerate(crossing[cycle]):
                if word is not None:
                    banks = "".join(str(share[0]) for share in tower_shares(word, tables[link][word >> 26], splits))
                    towers.append(f"{cycle}/{link}:{banks or '-'}")
        if towers:
            lines.append("        " + " ".join(towers))
    return "\n".join(["      towers (cycle/link:banks)"] + lines)


def new_figures():
    return {"crossings": 0, "within": 0, "over": 0, "after_overflow": 0,
            "queue_within": 0, "queue_within_at": "", "queue_over": 0}


def merge(total, figures):
    for key in ("crossings", "within", "over", "after_overflow"):
        total[key] += figures[key]
    if figures["queue_within"] > total["queue_within"]:
        total["queue_within"] = figures["queue_within"]
        total["queue_within_at"] = figures["queue_within_at"]
    total["queue_over"] = max(total["queue_over"], figures["queue_over"])


def check_run(tables, crossings, splits, bank_depth, label):
    """Runs the crossings back to back and returns the failures and figures."""
    results = run_share_path(SharePath(bank_depth=bank_depth), tables, crossings, splits)
    figures = new_figures()
    failures = []

    def fail(k, text):
        failures.append(f"{label} crossing {k}: {text}\n{describe(tables, crossings[k], splits)}")

    for k, (crossing, result) in enumerate(zip(crossings, results)):
        figures["crossings"] += 1
        queue = result["max_bank_queue"]
        over = over_rate(tables, crossing, splits)
        if over is None:
            figures["within"] += 1
            long_grid, short_grid, count = all_shares(tables, crossing, splits)
            if result["drops"]:
                fail(k, f"within the rate, drops {result['drops']} of {count} shares")
            elif (result["long"], result["short"], result["served"]) != (long_grid, short_grid, count):
                fail(k, "within the rate, cell sums differ from the sum of its shares")
            if queue > QUEUE_BOUND[splits]:
                fail(k, f"within the rate, a bank queue holds {queue} shares (bound {QUEUE_BOUND[splits]})")
            if queue > figures["queue_within"]:
                figures["queue_within"] = queue
                figures["queue_within_at"] = f"{label} crossing {k}"
        else:
            figures["over"] += 1
            figures["queue_over"] = max(figures["queue_over"], queue)
            if not result["drops"]:
                bank, cycle, shares = over
                fail(k, f"over the rate (bank {bank}, {shares} shares from cycle {cycle} on) and drops nothing")

        if k and results[k - 1]["drops"]:
            figures["after_overflow"] += 1
            alone = run_share_path(SharePath(bank_depth=bank_depth), tables, [crossing], splits)[0]
            keys = ("long", "short", "drops", "served", "max_bank_queue")
            if any(alone[key] != result[key] for key in keys):
                fail(k, f"differs from the same crossing alone, after crossing {k - 1} "
                        f"dropped {results[k - 1]['drops']}")
    return failures, figures


def study_seed(task):
    seed, bank_depth = task
    drawn = workload(seed)
    if drawn is None:
        return seed, None, None
    tables, crossings = drawn
    failures, figures = check_run(tables, crossings, WORKLOAD_SPLITS, bank_depth, f"seed {seed}")
    return seed, failures, figures


# SEARCH
# Tables lean on three banks, so towers name one bank two or three times and
# banks fill up. A crossing is filled tower by tower as far as the rate
# allows, so that banks have no spare cycle, and may then be pushed over it.
def draw_row(rng, splits, hot):
    def pick():
        return rng.choice(hot) if rng.random() < 0.7 else rng.randrange(BANKS)

    shape = rng.random()
    if shape < 0.2:
        banks = [pick()] * rng.randint(2, splits)
    elif shape < 0.4:
        first = pick()
        banks = [first, pick(), first]
    else:
        banks = [pick() for _ in range(rng.randint(1, splits))]
    return table_row([(bank << 13) | (rng.randrange(25) << 8) | rng.randrange(256) for bank in banks])


class Filler:
    def __init__(self, rng, tables, splits):
        self.rng = rng
        self.tables = tables
        self.splits = splits
        self.crossing = [[None] * LINKS for _ in range(CYCLES)]
        self.late = [[0] * BANKS for _ in range(CYCLES)]  # shares from towers in cycles c to 24

    def counts(self, link, slot):
        counts = {}
        for share in tower_shares(tower_word(slot, 0, 0), self.tables[link][slot], self.splits):
            counts[share[0]] = counts.get(share[0], 0) + 1
        return counts

    def fits(self, cycle, counts):
        return all(self.late[c][bank] + count <= CYCLES - c
                   for c in range(cycle + 1) for bank, count in counts.items())

    def place(self, cycle, towers, within):
        """Places (link, slot) towers in one cycle if their links are free and, if asked, within the rate."""
        if any(self.crossing[cycle][link] is not None for link, _ in towers):
            return False
        total = {}
        for link, slot in towers:
            for bank, count in self.counts(link, slot).items():
                total[bank] = total.get(bank, 0) + count
        if within and not self.fits(cycle, total):
            return False
        for link, slot in towers:
            self.crossing[cycle][link] = tower_word(slot, self.rng.randrange(8192), self.rng.randrange(8192))
        for c in range(cycle + 1):
            for bank, count in total.items():
                self.late[c][bank] += count
        return True

    def over(self):
        return any(self.late[c][bank] > CYCLES - c for c in range(CYCLES) for bank in range(BANKS))


def draw_crossing(rng, tables, splits, in_step, kind):
    filler = Filler(rng, tables, splits)
    links = range(LINKS) if rng.random() < 0.7 else [rng.randrange(LINKS)]

    # burst of towers naming the first hot bank SPLITS times
    for cycle in range(rng.choice([0, 0, 1, 2, 3, 4])):
        filler.place(cycle, [(link, 0) for link in links], True)

    cycles = list(range(CYCLES))
    order = rng.random()
    if order < 0.3:
        cycles.reverse()
    elif order < 0.6:
        rng.shuffle(cycles)
    if rng.random() < 0.5:
        cycles.remove(24)
        cycles.insert(0, 24)
    density = rng.choice([0.5, 0.8, 1.0])
    for cycle in cycles:
        for _ in range(4):
            if rng.random() > density:
                break
            if in_step:
                slot = rng.randrange(64)
                placed = filler.place(cycle, [(link, slot) for link in links], True)
            else:
                link = rng.choice(links)
                placed = filler.place(cycle, [(link, rng.randrange(64))], True)
            if placed and all(filler.crossing[cycle][link] is not None for link in links):
                break

    # A marginal overflow adds towers until the crossing just passes the rate.
    # A flood fills every free place of its first cycles with the burst tower.
    if kind == "marginal":
        for _ in range(50):
            if filler.place(rng.randrange(CYCLES), [(rng.randrange(LINKS), rng.randrange(64))], False) \
                    and filler.over():
                break
    elif kind == "flood":
        for cycle in range(rng.randint(12, CYCLES)):
            for link in range(LINKS):
                filler.place(cycle, [(link, 0)], False)
    return [tuple(pair) for pair in filler.crossing], filler.over()


def features(tables, crossing, splits, in_step):
    found = set()
    for cycle, pair in enumerate(crossing):
        for link, word in enumerate(pair):
            if word is None:
                continue
            banks = [share[0] for share in tower_shares(word, tables[link][word >> 26], splits)]
            repeat = max((banks.count(bank) for bank in banks), default=0)
            if repeat >= 2:
                found.add("a tower naming one bank twice")
            if repeat >= 3:
                found.add("a tower naming one bank three or more times")
            if banks and cycle == 24:
                found.add("a tower in cycle 24")
    if in_step and any(None not in pair and pair[0] >> 26 == pair[1] >> 26 for pair in crossing):
        found.add("both links in step")
    late = [[0] * BANKS for _ in range(CYCLES + 1)]
    for cycle in reversed(range(CYCLES)):
        late[cycle] = list(late[cycle + 1])
        for link, word in enumerate(crossing[cycle]):
            if word is not None:
                for share in tower_shares(word, tables[link][word >> 26], splits):
                    late[cycle][share[0]] += 1
    tight = [cycle for cycle in range(CYCLES) for bank in range(BANKS) if late[cycle][bank] == CYCLES - cycle]
    if tight and over_rate(tables, crossing, splits) is None:
        found.add("a bank with no spare cycle (within the rate)")
        if max(tight) >= 16:
            found.add("a bank with no spare cycle from cycle 16 or later")
    return found


def search_case(task):
    number, splits, bank_depth = task
    rng = random.Random(number * 10 + splits)
    hot = rng.sample(range(BANKS), 3)
    rows = [table_row([(hot[0] << 13) | (address << 8) for address in range(splits)])]
    rows += [draw_row(rng, splits, hot) for _ in range(63)]
    in_step = rng.random() < 0.5
    tables = [rows, rows if in_step else [rows[0]] + [draw_row(rng, splits, hot) for _ in range(63)]]

    crossings = []
    generated_over = []
    for position in range(SEQUENCE):
        kind = rng.choice(["flood", "marginal", "within"] if position == 0 else
                          ["within", "within", "marginal", "flood"])
        crossing, over = draw_crossing(rng, tables, splits, in_step, kind)
        crossings.append(crossing)
        generated_over.append(over)

    label = f"case {number} (SPLITS {splits})"
    failures, figures = check_run(tables, crossings, splits, bank_depth, label)
    found = {}
    for k, crossing in enumerate(crossings):
        if generated_over[k] != (over_rate(tables, crossing, splits) is not None):
            failures.append(f"{label} crossing {k}: the rate function says "
                            f"{'within' if generated_over[k] else 'over'} the rate, the generator's count not")
        for feature in features(tables, crossing, splits, in_step):
            found[feature] = found.get(feature, 0) + 1
    return number, failures, figures, found


# REPORT
def show_failures(failures):
    for failure in failures[:SHOWN]:
        print(f"FAIL  {failure}")
    if len(failures) > SHOWN:
        print(f"      and {len(failures) - SHOWN} more failures")


def show_figures(name, figures, splits):
    print(f"{name}: {figures['crossings']} crossings, {figures['within']} within the rate, "
          f"{figures['over']} over it, {figures['after_overflow']} right after one that dropped")
    print(f"{name}: largest bank queue within the rate {figures['queue_within']} of {QUEUE_BOUND[splits]} "
          f"({figures['queue_within_at']}), over the rate {figures['queue_over']}")


def run_workload(pool, seeds, bank_depth):
    start = time.time()
    total = new_figures()
    failures = []
    skipped = []
    for seed, seed_failures, figures in pool.imap(study_seed, [(seed, bank_depth) for seed in seeds]):
        if figures is None:
            skipped.append(seed)
            continue
        failures += seed_failures
        merge(total, figures)
    show_failures(failures)
    print(f"workload: seeds {seeds[0]} to {seeds[-1]}, {len(seeds) - len(skipped)} run, "
          f"{len(skipped)} skipped with more than 64 towers on a link")
    show_figures("workload", total, WORKLOAD_SPLITS)
    print(f"workload: {len(failures)} failures, {time.time() - start:.0f} s")
    return len(failures)


def run_search(pool, cases, splits, bank_depth):
    start = time.time()
    total = new_figures()
    failures = []
    found = {}
    tasks = [(number, splits, bank_depth) for number in range(cases)]
    for number, case_failures, figures, case_found in pool.imap(search_case, tasks, chunksize=64):
        failures += case_failures
        merge(total, figures)
        for feature, count in case_found.items():
            found[feature] = found.get(feature, 0) + count
    name = f"search, SPLITS {splits}"
    show_failures(failures)
    print(f"{name}: {cases} cases tried, {SEQUENCE} crossings back to back in each")
    show_figures(name, total, splits)
    for feature in sorted(found):
        print(f"{name}: {found[feature]} crossings with {feature}")
    print(f"{name}: {len(failures)} failures, {time.time() - start:.0f} s")
    return len(failures)


def main():
    parser = argparse.ArgumentParser(description="Share path rule on the workload generator and a search")
    parser.add_argument("--seeds", type=int, default=1020, help="workload seeds 1 to N")
    parser.add_argument("--cases", type=int, default=200000, help="search cases per SPLITS value")
    parser.add_argument("--bank-depth", type=int, default=24)
    parser.add_argument("--workers", type=int, default=WORKERS, choices=range(1, WORKERS + 1))
    args = parser.parse_args()

    failed = 0
    with Pool(args.workers) as pool:
        if args.seeds:
            failed += run_workload(pool, list(range(1, args.seeds + 1)), args.bank_depth)
        for splits in (3, 4):
            if args.cases:
                failed += run_search(pool, args.cases, splits, args.bank_depth)
    print(f"{failed} failures" if failed else "no failures")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
