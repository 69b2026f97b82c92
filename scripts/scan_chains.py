#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict

# Cell roles by master name
SCAN_FLOP = re.compile(r"^SDFH")
LOCKUP = re.compile(r"^DLL")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SPARE = re.compile(r"^spare_")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")


class Netlist:
    """Single-bit connections of one flat module of a gate-level netlist."""

    def __init__(self, path, top=None):
        self.masters = {}
        self.pins = defaultdict(dict)  # instance: pin -> net
        self.loads = defaultdict(list)  # net: (instance, pin)
        self.aliases = {}  # assign target -> source
        self.read(open(path).read(), top)

    def read(self, text, top):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        tokens = TOKEN.findall(text)
        position = 0
        found = False
        while position < len(tokens):
            if tokens[position] == "module" and (top is None or tokens[position + 1] == top):
                found = True
                position = self.read_module(tokens, position + 1)
                break
            position += 1
        if not found:
            raise SystemExit(f"scan_chains: no module {top or ''} in the netlist")

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    def expression(self, tokens, position):
        """A net reference from position: a name with an optional bit, a constant or a concatenation."""
        token = tokens[position]
        if token == "{":
            depth, position = 1, position + 1
            while depth:
                depth += {"{": 1, "}": -1}.get(tokens[position], 0)
                position += 1
            return None, position
        if "'" in token:
            return token, position + 1
        net = self.name(token)
        position += 1
        if position < len(tokens) and tokens[position] == "[" and tokens[position + 2] == "]":
            net += f"[{tokens[position + 1]}]"
            position += 3
        return net, position

    def read_module(self, tokens, position):
        while tokens[position] != ";":
            position += 1
        position += 1
        while tokens[position] != "endmodule":
            keyword = tokens[position]
            if keyword in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
                position = tokens.index(";", position) + 1
            elif keyword == "assign":
                target, position = self.expression(tokens, position + 1)
                source, position = self.expression(tokens, position + 1)
                if target and source:
                    self.aliases[target] = source
                position = tokens.index(";", position) + 1
            else:
                master, instance = tokens[position], self.name(tokens[position + 1])
                position += 2
                if tokens[position] == "#":
                    raise SystemExit(f"scan_chains: parameters on {instance} are not supported")
                self.masters[instance] = master
                position += 1
                while tokens[position] != ")":
                    if tokens[position] == ".":
                        pin = tokens[position + 1]
                        position += 3
                        if tokens[position] == ")":
                            position += 1
                        else:
                            net, position = self.expression(tokens, position)
                            position += 1
                            if net is not None:
                                self.pins[instance][pin] = net
                                self.loads[net].append((instance, pin))
                    else:
                        position += 1
                position = tokens.index(";", position) + 1
        for target, source in self.aliases.items():
            self.loads[source].append(("assign", target))
        return position


def successor(netlist, net, outputs):
    """The scan cell or scan output that a net reaches through buffers and inverters.

    Returns a list of (instance, pin, inversions); the chain is sound where
    the list has exactly one entry.
    """
    found = []
    queue = [(net, 0)]
    seen = set()
    while queue:
        current, inversions = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        if outputs.fullmatch(current):
            found.append(("port", current, inversions))
        for instance, pin in netlist.loads.get(current, []):
            if instance == "assign":
                queue.append((pin, inversions))
                continue
            master = netlist.masters[instance]
            if pin == "SI" and SCAN_FLOP.match(master):
                found.append((instance, pin, inversions))
            elif pin == "D" and LOCKUP.match(master):
                found.append((instance, pin, inversions))
            elif pin == "A" and BUFFER.match(master) and "Y" in netlist.pins[instance]:
                queue.append((netlist.pins[instance]["Y"], inversions))
            elif pin == "A" and INVERTER.match(master) and "Y" in netlist.pins[instance]:
                queue.append((netlist.pins[instance]["Y"], inversions + 1))
    return found


def trace(netlist, count):
    """Each chain from scan_in[i] to scan_out[i]: its cells in order and its inversions."""
    outputs = re.compile(r"scan_out\[\d+\]")
    chains = []
    problems = []
    visited = set()
    for chain in range(count):
        net = f"scan_in[{chain}]"
        cells, inversions, end = [], 0, None
        while True:
            links = successor(netlist, net, outputs)
            if len(links) != 1:
                problems.append(f"chain {chain}: {len(links)} successors after {len(cells)} cells on net {net}")
                break
            instance, pin, inverted = links[0]
            inversions += inverted
            if instance == "port":
                end = pin
                break
            if instance in visited:
                problems.append(f"chain {chain}: {instance} reached twice")
                break
            visited.add(instance)
            cells.append(instance)
            if SCAN_FLOP.match(netlist.masters[instance]):
                inversions += 1
                net = netlist.pins[instance].get("QN")
            else:
                net = netlist.pins[instance].get("Q")
        if end is not None and end != f"scan_out[{chain}]":
            problems.append(f"chain {chain} ends at {end}")
        chains.append((cells, inversions))

    # Spare flops are tied off and stay out of the chains
    flops = {instance for instance, master in netlist.masters.items() if SCAN_FLOP.match(master)}
    spares = {instance for instance in flops if SPARE.match(instance)}
    unchained = flops - spares - visited
    if unchained:
        problems.append(f"{len(unchained)} scan flops on no chain, first {sorted(unchained)[0]}")
    chained_spares = spares & visited
    if chained_spares:
        problems.append(f"{len(chained_spares)} spare flops on a chain, first {sorted(chained_spares)[0]}")
    return chains, problems


def main():
    parser = argparse.ArgumentParser(
        description="Trace the scan chains of a gate-level netlist and write their lengths and polarities.")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="jet_finder")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--output", help="table of chain, flop count and inversions for the testbench")
    args = parser.parse_args()

    netlist = Netlist(args.netlist, args.top)
    chains, problems = trace(netlist, args.chains)

    rows = []
    for chain, (cells, inversions) in enumerate(chains):
        flops = sum(1 for cell in cells if SCAN_FLOP.match(netlist.masters[cell]))
        lockups = len(cells) - flops
        polarity = "inverted" if inversions % 2 else "true"
        rows.append((chain, flops, inversions))
        print(f"chain {chain}: {flops} flops, {lockups} lockup latches, "
              f"{inversions} inverting stages, output {polarity}")
    total = sum(row[1] for row in rows)
    print(f"{total} scan flops on {len(chains)} chains")
    spares = [instance for instance, master in netlist.masters.items()
              if SCAN_FLOP.match(master) and SPARE.match(instance)]
    print(f"{len(spares)} spare flops (spare_*), kept off the chains")

    for problem in problems:
        print(f"ERROR {problem}")
    if problems:
        return 1

    if args.output:
        with open(args.output, "w") as table:
            table.write("chain length inversions\n")
            for row in rows:
                table.write("%d %d %d\n" % row)
    return 0


if __name__ == "__main__":
    sys.exit(main())
