#!/usr/bin/env python3
"""Assign the gates of a metal-only edit to spare cells.

Each gate goes to the nearest spare cluster that still has a cell of its
kind, by the distance from the cluster to the gate's site summed over both
revisions, so that both revisions use the same spare names. A NAND or NOR
may take an OAI22 or AOI22 with each input on both pins of its pair, since
the spares have only tie-low cells and a constant source is never built.
"""

import argparse
import csv
import re
import sys
from collections import Counter

# Spare masters that serve each kind, in order of preference, with the pins
# that each of the gate's inputs drives
SERVES = {
    "INV": [("INVx1", [["A"]])],
    "NAND": [("NAND2x1", [["A"], ["B"]]), ("OAI22x1", [["A1", "A2"], ["B1", "B2"]])],
    "NOR": [("NOR2x1", [["A"], ["B"]]), ("AOI22x1", [["A1", "A2"], ["B1", "B2"]])],
    "AO22": [("AO22x1", [["A1"], ["A2"], ["B1"], ["B2"]])],
    "BUF": [("BUFx2", [["A"]])],
}
OUTPUT_PIN = "Y"


def read_rows(path):
    with open(path) as handle:
        return list(csv.DictReader(line for line in handle if not line.startswith("#")))


def site_positions(def_path, registers):
    """Location in um of each named register in a DEF."""
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    positions = {}
    for site, register in registers.items():
        escaped = re.escape(register.replace("[", "\\[").replace("]", "\\]"))
        match = re.search(rf"^\s*- {escaped} \S+ \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M)
        if not match:
            raise SystemExit(f"spare_use: no placed register {register} in {def_path}")
        positions[site] = (int(match.group(1)) / units, int(match.group(2)) / units)
    return positions


def spare_positions(def_path):
    """Location in um of every spare cell in a DEF."""
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    return {name: (int(x) / units, int(y) / units) for name, x, y in re.findall(
        r"^\s*- (spare_\S+) \S+ \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M)}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("edit", help="gates of the edit: gate, kind, site, inputs, output")
    parser.add_argument("spares", help="spare cell map of both revisions")
    parser.add_argument("--site", action="append", required=True, metavar="SITE=REGISTER")
    parser.add_argument("--def-a", required=True)
    parser.add_argument("--def-b", required=True)
    parser.add_argument("--output", required=True, help="table of the spares used")
    parser.add_argument("--left", required=True, help="table of the spares placed, used and left by master")
    args = parser.parse_args()

    registers = dict(item.split("=", 1) for item in args.site)
    sides = {"a": site_positions(args.def_a, registers), "b": site_positions(args.def_b, registers)}
    places = {"a": spare_positions(args.def_a), "b": spare_positions(args.def_b)}

    spares = [row for row in read_rows(args.spares) if row["tie"]]
    clusters = {}
    for row in read_rows(args.spares):
        if not row["tie"]:
            clusters[row["cluster"]] = row
    free = {row["instance"]: row for row in spares}

    def distance(cluster, site):
        tie = clusters[cluster]
        total = 0.0
        for side, positions in sides.items():
            x, y = positions[site]
            if tie["instance"] not in places[side]:
                raise SystemExit(f"spare_use: no placed spare {tie['instance']} in revision {side.upper()}")
            spare_x, spare_y = places[side][tie["instance"]]
            total += abs(spare_x - x) + abs(spare_y - y)
        return total

    used = []
    for gate in read_rows(args.edit):
        site = gate["site"]
        if site not in registers:
            raise SystemExit(f"spare_use: gate {gate['gate']} has no site {site}")
        inputs = gate["inputs"].split()
        choice = None
        for cluster in sorted(clusters, key=lambda name: (distance(name, site), name)):
            for master, pins in SERVES[gate["kind"]]:
                if len(pins) != len(inputs):
                    raise SystemExit(f"spare_use: gate {gate['gate']} has {len(inputs)} inputs for {master}")
                candidates = sorted(name for name, row in free.items()
                                    if row["cluster"] == cluster and row["master"].startswith(master + "_"))
                if candidates:
                    choice = (cluster, candidates[0], pins)
                    break
            if choice:
                break
        if not choice:
            raise SystemExit(f"spare_use: no spare left for gate {gate['gate']} ({gate['kind']})")
        cluster, instance, pins = choice
        row = free.pop(instance)
        connections = [f"{pin}={net}" for net, group in zip(inputs, pins) for pin in group]
        connections.append(f"{OUTPUT_PIN}={gate['output']}")
        used.append({
            "gate": gate["gate"], "kind": gate["kind"], "site": site, "cluster": cluster,
            "instance": instance, "master": row["master"], "tie": row["tie"],
            "pins": " ".join(connections),
            "distance_a_um": f"{sum(abs(places['a'][instance][index] - sides['a'][site][index]) for index in (0, 1)):.1f}",
            "distance_b_um": f"{sum(abs(places['b'][instance][index] - sides['b'][site][index]) for index in (0, 1)):.1f}",
        })

    generator = f"# Generated by scripts/spare_use.py from {args.edit}, {args.spares}, {args.def_a} and {args.def_b}"
    with open(args.output, "w", newline="") as handle:
        handle.write(generator + "\n")
        writer = csv.DictWriter(handle, fieldnames=list(used[0].keys()), lineterminator="\n")
        writer.writeheader()
        writer.writerows(used)

    placed = Counter(row["master"] for row in spares)
    taken = Counter(row["master"] for row in used)
    with open(args.left, "w") as handle:
        handle.write(generator + "\n")
        handle.write("master,placed,used,left\n")
        for master in sorted(placed):
            handle.write(f"{master},{placed[master]},{taken[master]},{placed[master] - taken[master]}\n")
        handle.write(f"total,{sum(placed.values())},{sum(taken.values())},"
                     f"{sum(placed.values()) - sum(taken.values())}\n")
    for row in used:
        print(f"{row['gate']}: {row['instance']} ({row['master']}) {row['pins']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
