#!/usr/bin/env python3

import argparse
import re
import sys

from scan_chains import SCAN_FLOP, Netlist, trace


def main():
    parser = argparse.ArgumentParser(
        description="Copy a netlist with the scan input of one flop tied low, which cuts its chain.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", default="jet_finder")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, help="flop index along the chain (default: the middle)")
    args = parser.parse_args()

    netlist = Netlist(args.netlist, args.top)
    chains, problems = trace(netlist, args.chain + 1)
    cells = chains[args.chain][0]
    flops = [cell for cell in cells if SCAN_FLOP.match(netlist.masters[cell])]
    if not flops:
        sys.exit(f"cut_scan_chain: chain {args.chain} has no flops ({'; '.join(problems)})")
    position = len(flops) // 2 if args.position is None else args.position
    victim = flops[position]

    text = open(args.netlist).read()
    name = ("\\" + victim + " ") if re.search(r"[^\w$]", victim) else victim
    start = text.find(f" {name}")
    while start >= 0 and not re.match(r"\s*\(", text[start + 1 + len(name):]):
        start = text.find(f" {name}", start + 1)
    if start < 0:
        sys.exit(f"cut_scan_chain: instance {victim} not found in the text")
    end = text.index(";", start)
    statement, count = re.subn(r"\.SI\s*\([^)]*\)", ".SI(1'b0)", text[start:end])
    if count != 1:
        sys.exit(f"cut_scan_chain: {victim} has {count} SI connections")

    with open(args.output, "w") as copy:
        copy.write(text[:start] + statement + text[end:])
    print(f"cut_scan_chain: chain {args.chain} cut at flop {position} of {len(flops)} ({victim}), SI tied low")


if __name__ == "__main__":
    main()
