#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter

STANDARD_CELL = re.compile(r"^(\w+?)_ASAP7_75t_([A-Z]+)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VERILOG_KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
                    "supply0", "supply1", "tri", "parameter", "localparam"}
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def masters_of_def(text):
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise SystemExit("vt_share: no COMPONENTS section in the DEF")
    return Counter(re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M))


def masters_of_verilog(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    masters = Counter()
    for statement in text.split(";"):
        match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if match and match.group(1) not in VERILOG_KEYWORDS:
            masters[match.group(1)] += 1
    return masters


def main():
    parser = argparse.ArgumentParser(
        description="Count the cells of a netlist or DEF by threshold voltage and check the SLVT share.")
    parser.add_argument("design", help="gate-level Verilog netlist or DEF")
    parser.add_argument("--max-slvt", type=float, default=0.28,
                        help="largest allowed SLVT share of the counted cells (default 0.28)")
    args = parser.parse_args()

    text = open(args.design).read()
    if re.search(r"^COMPONENTS \d+ ;", text, re.M):
        masters = masters_of_def(text)
    else:
        masters = masters_of_verilog(text)

    by_vt = Counter()
    physical = Counter()
    macros = Counter()
    other = Counter()
    for master, count in masters.items():
        match = STANDARD_CELL.match(master)
        if not match:
            macros[master] += count
        elif PHYSICAL.match(master):
            physical[master] += count
        elif match.group(2) in VT_NAMES:
            by_vt[match.group(2)] += count
        else:
            other[master] += count

    counted = sum(by_vt.values())
    if counted == 0:
        print("FAIL no standard cells counted")
        return 1
    print(f"{'Vt':<6} {'cells':>7} {'share':>7}")
    for suffix, name in VT_NAMES.items():
        print(f"{name:<6} {by_vt[suffix]:>7} {100 * by_vt[suffix] / counted:>6.1f}%")
    print(f"{'total':<6} {counted:>7}")
    print(f"not counted: {sum(physical.values())} tap, fill and decap cells, "
          f"{sum(macros.values())} macros ({', '.join(f'{count} {name}' for name, count in sorted(macros.items()))})")
    if other:
        print(f"not counted: {sum(other.values())} cells of another Vt "
              f"({', '.join(f'{count} {name}' for name, count in sorted(other.items()))})")

    share = by_vt["SL"] / counted
    good = share <= args.max_slvt
    print(f"{'PASS' if good else 'FAIL'} SLVT share {100 * share:.1f}%, at most {100 * args.max_slvt:.1f}%")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
