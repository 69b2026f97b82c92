#!/usr/bin/env python3
"""Cut the fan-in cones of named registers out of a unit's gate netlist.

The cone runs from the D pins of the target registers back to register
outputs and unit input ports. It is written as a Tcl file that the ECO stage
reads: the cells with their connections, the boundary nets with the register
pin or port that drives them, and the net at each target's D pin.
"""

import argparse
import glob
import os
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")


def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions[master] = {}
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return directions


def read_netlist(path, top):
    text = open(path).read()
    match = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(top), text, re.S)
    if not match:
        sys.exit(f"eco_cone: no module {top} in {path}")
    body = match.group(1)

    inputs = set()
    for width, names in re.findall(r"^\s*input\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in (part.strip() for part in names.split(",")):
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    inputs.add(f"{name}[{bit}]")
            else:
                inputs.add(name)

    cells = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
    for master, name, connections in statement.findall(body):
        if master in ("input", "output", "wire", "module", "assign"):
            continue
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections))
        cells[name.lstrip("\\")] = (master, {pin: net.lstrip("\\").strip() for pin, net in pins.items()})
    if re.search(r"^\s*assign\b", body, re.M):
        sys.exit("eco_cone: the netlist has assign statements, which this cut does not follow")
    return inputs, cells


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--targets", required=True, help="regular expression of the target registers")
    parser.add_argument("--expect", type=int, required=True, help="number of target registers")
    parser.add_argument("--site", required=True, help="name of the edit site, a prefix of new names")
    parser.add_argument("--prefix", default="", help="instance path of the unit in the design")
    parser.add_argument("--port", action="append", default=[],
                        help="PORT=INSTANCE/PIN: a unit input that the design drives from that pin")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    lef_files = [path for pattern in args.lef for path in sorted(glob.glob(pattern))]
    directions = read_directions(lef_files)
    inputs, cells = read_netlist(args.netlist, args.top)

    # DRIVERS
    driver = {}
    for name, (master, pins) in cells.items():
        if master not in directions:
            sys.exit(f"eco_cone: no LEF view of {master}")
        for pin, net in pins.items():
            if directions[master].get(pin) == "output" and net:
                if net in driver:
                    sys.exit(f"eco_cone: net {net} has two drivers")
                driver[net] = (name, pin)

    targets = sorted(name for name, (master, _) in cells.items()
                     if re.fullmatch(args.targets, name) and SEQUENTIAL.match(master))
    if len(targets) != args.expect:
        sys.exit(f"eco_cone: {len(targets)} registers match {args.targets}, expected {args.expect}")

    # WALK BACK FROM THE D PINS
    cone = set()
    boundary = {}
    target_nets = {}
    pending = []
    for target in targets:
        net = cells[target][1]["D"]
        target_nets[target] = net
        pending.append(net)
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in inputs:
            boundary[net] = ("port", net, "")
            continue
        if net not in driver:
            sys.exit(f"eco_cone: net {net} has no driver and is no input")
        name, pin = driver[net]
        master, pins = cells[name]
        if SEQUENTIAL.match(master):
            boundary[net] = ("register", name, pin)
            continue
        cone.add(name)
        for other_pin, other_net in pins.items():
            if directions[master].get(other_pin) == "input":
                pending.append(other_net)

    # TCL DESCRIPTION
    site = args.site
    internal = {}
    for name in sorted(cone):
        for pin, net in cells[name][1].items():
            if net not in boundary and net not in internal:
                internal[net] = f"eco_{site}_net{len(internal)}"

    # Unit inputs driven by a pin inside the design; the rest are design ports
    port_pins = {}
    for entry in args.port:
        port, pin = entry.split("=", 1)
        port_pins[port] = pin.rsplit("/", 1)

    def net_name(net):
        if net in boundary:
            kind, reference, pin = boundary[net]
            if kind == "register":
                return f"boundary:register:{args.prefix}{reference}:{pin}"
            if reference in port_pins:
                instance, pin = port_pins[reference]
                return f"boundary:pin:{instance}:{pin}"
            return f"boundary:port:{reference}:"
        return internal[net]

    lines = [f"# generated by scripts/eco_cone.py from {os.path.basename(args.netlist)}, top {args.top}"]
    lines.append(f"set cone_site {site}")
    lines.append("set cone_cells {")
    for name in sorted(cone):
        master, pins = cells[name]
        connections = " ".join(f"{pin} {tcl_word(net_name(net))}" for pin, net in sorted(pins.items()) if net)
        new_name = f"eco_{site}_" + re.sub(r"[^A-Za-z0-9]", "", name)
        lines.append(f"    {{{new_name} {master} {{{connections}}}}}")
    lines.append("}")
    lines.append("set cone_targets {")
    for target in targets:
        lines.append(f"    {{{tcl_word(args.prefix + target)} {tcl_word(net_name(target_nets[target]))}}}")
    lines.append("}")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    registers = sum(1 for kind, _, _ in boundary.values() if kind == "register")
    ports = sum(1 for kind, _, _ in boundary.values() if kind == "port")
    print(f"eco_cone {site}: {len(targets)} targets, {len(cone)} cells, "
          f"{registers} register and {ports} port inputs")


if __name__ == "__main__":
    main()
