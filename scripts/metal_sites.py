#!/usr/bin/env python3
"""Find the nets of a metal-only edit by their logic function.

The gate netlist is simulated on random words with every register output,
input port and macro output cut, and each net in the fan-in of the chosen
pins is compared, bit for bit, with functions written from the RTL. A net
that matches a function or its complement on every word is reported. The
random words only nominate nets: the sign-off equivalence check decides.
"""

import argparse
import gzip
import random
import re
import sys
from pathlib import Path

WORD_BITS = 16384
MASK = (1 << WORD_BITS) - 1

# Odds of a 1 on the bus signals, so that register reads are frequent:
# a uniform draw would almost never give a word read of the first 32 bytes.
BIASED = [
    (r"(held_|\bh)addr\[(1[01]|[5-9])\]$", 4),
    (r"(held_|\bh)addr\[[01]\]$", 3),
    (r"(held_|\bh)size\[[02]\]$", 3),
    (r"(held_|\bh)size\[1\]$", -3),
    (r"(held_|\bh)write$", 2),
]

LIBERTY_FAMILIES = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
LIBERTY_FLAVOURS = ("RVT", "LVT", "SLVT")


# LIBERTY FUNCTIONS
def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def liberty_functions(paths):
    """Output pins of every cell: (pin, Python expression or None for state)."""
    cells = {}
    for path in paths:
        text = read_text(path)
        starts = [(m.start(), m.group(1)) for m in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            pins = {}
            inputs = []
            for pin, pin_body in re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", body, re.S):
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    inputs.append(pin)
                    continue
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                expression = function.group(1) if function else None
                if expression is not None and re.search(r"\bIQN?\b", expression):
                    expression = None
                pins[pin] = to_python(expression) if expression else None
            cells[name] = (pins, inputs)
    return cells


def to_python(expression):
    """Liberty Boolean syntax to an expression over words named v['PIN']."""
    text = expression.replace("*", " & ").replace("+", " | ").replace("!", " ~")
    text = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
    text = re.sub(r"\)\s*(?=[v(~])", ") & ", text)
    text = re.sub(r"(v\['\w+'\])\s+(?=[v(~])", r"\1 & ", text)
    return compile(text.strip(), expression, "eval")


# NETLIST
def read_netlist(path):
    """Instances as (name, master, {pin: net}) of a flat structural netlist."""
    text = Path(path).read_text()
    body = text[text.index(";", text.index("module")) + 1:]
    instances = []
    assigns = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "wire", "inout", "endmodule")):
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=")
            assigns.append((net_name(left), net_name(right)))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        master, name, ports = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", ports):
            if net.strip():
                pins[pin] = net_name(net)
        instances.append((net_name(name), master, pins))
    return instances, assigns


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def register_name(instance):
    return instance.split("$")[0]


# SIMULATION
class Simulation:
    def __init__(self, instances, assigns, cells, cuts, seed, fabric):
        self.random = random.Random(seed)
        self.fabric = fabric
        self.drivers = {}
        self.readers = {}
        self.values = {}
        self.registers = {}
        for name, master, pins in instances:
            outputs, inputs = cells.get(master, ({}, []))
            for pin, net in pins.items():
                if pin in outputs:
                    self.drivers[net] = (name, master, pin, outputs[pin], pins)
                else:
                    self.readers.setdefault(net, []).append((name, pin))
            if master in cells and any(function is None for function in outputs.values()):
                state = self.word(register_name(name))
                self.registers[register_name(name)] = state
                for pin, function in outputs.items():
                    if function is None and pin in pins:
                        self.values[pins[pin]] = state if "QN" not in pin else state ^ MASK
        for left, right in assigns:
            self.drivers[left] = ("assign", "assign", None, None, {"A": right})
        self.cuts = {}
        for net, variable in cuts.items():
            self.cuts[variable] = self.values[net] = self.word(variable, odds=2)
        for net in self.readers:
            if net not in self.drivers and net not in self.values:
                self.values[net] = self.word(net)

    def word(self, name="", odds=None):
        """Random word; a positive odds of k gives 1s with 1/2^k, a negative one 0s."""
        if odds is None:
            odds = 0
            for pattern, value in BIASED:
                if re.search(pattern, name):
                    odds = value
                    break
        word = self.random.getrandbits(WORD_BITS)
        for _ in range(abs(odds) - 1):
            word &= self.random.getrandbits(WORD_BITS)
        return word if odds >= 0 else word ^ MASK

    def value(self, net):
        """Value of a net, evaluated on demand without recursion."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if driver is None:
                self.values[current] = self.word()
                stack.pop()
                continue
            name, master, pin, function, pins = driver
            if master == "assign":
                inputs = {"A": pins["A"]}
            else:
                inputs = {p: n for p, n in pins.items() if n != current}
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            if master == "assign":
                self.values[current] = self.values[pins["A"]]
            elif function is None:
                self.values[current] = self.word()
            else:
                words = {p: self.values[n] for p, n in inputs.items()}
                self.values[current] = eval(function, {}, {"v": words}) & MASK
            stack.pop()
        return self.values[net]

    def fan_in(self, nets, stop):
        """Nets in the combinational fan-in of the given nets."""
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in stop or net not in self.drivers:
                continue
            name, master, pin, function, pins = self.drivers[net]
            if master != "assign" and function is None:
                continue
            stack.extend(n for p, n in pins.items() if n != net)
        return seen


# FUNCTIONS FROM THE RTL
def rtl_functions(sim, fabric, ports):
    def register(name):
        key = f"{fabric}.{name}"
        if key not in sim.registers:
            raise SystemExit(f"metal_sites: no register {key} in the netlist")
        return sim.registers[key]

    def port(name):
        if name not in ports:
            raise SystemExit(f"metal_sites: no input port {name}")
        return sim.value(name)

    def bits(name, width, source):
        return [source(f"{name}[{index}]") for index in range(width)]

    def equal(words, constant):
        result = MASK
        for index, word in enumerate(words):
            result &= word if (constant >> index) & 1 else word ^ MASK
        return result

    hrst = sim.cuts["hrst"]
    state = bits("state", 3, register)
    hold = equal(state, 4)
    release_hold = hold & (hrst ^ MASK)
    accept = port("hsel") & port("hready") & port("htrans[1]") & register("hreadyout")
    phase_valid = accept | release_hold
    haddr = bits("haddr", 12, port)
    held_addr = bits("held_addr", 12, register)
    phase_addr = [(release_hold & h) | ((release_hold ^ MASK) & a) for h, a in zip(held_addr, haddr)]
    hsize = bits("hsize", 3, port)
    held_size = bits("held_size", 3, register)
    phase_size = [(release_hold & h) | ((release_hold ^ MASK) & s) for h, s in zip(held_size, hsize)]
    phase_write = (release_hold & register("held_write")) | ((release_hold ^ MASK) & port("hwrite"))
    read_reg = (equal(phase_size, 2) & equal(phase_addr[0:2], 0) & equal(phase_addr[5:12], 0)
                & (phase_write ^ MASK))
    load_read = phase_valid & (hrst ^ MASK) & read_reg
    select0 = equal(phase_addr[2:5], 0)
    select1 = equal(phase_addr[2:5], 1)
    snap_valid = register("snap_valid")
    drops = bits("snap_drops_last", 8, register)
    drops_any = 0
    for word in drops:
        drops_any |= word
    functions = {
        "load_read": load_read,
        "phase_addr[2]": phase_addr[2],
        "phase_addr[3]": phase_addr[3],
        "phase_addr[4]": phase_addr[4],
        "select0": select0,
        "select1": select1,
        "release_hold": release_hold,
        "load_read&select0": load_read & select0,
        "load_read&select1": load_read & select1,
        "select1&snap_valid": select1 & snap_valid,
        "load_read&select1&snap_valid": load_read & select1 & snap_valid,
        "drops_any": drops_any,
        "snap_valid&drops_any": snap_valid & drops_any,
        "phase_addr[3]|phase_addr[4]": phase_addr[3] | phase_addr[4],
        "phase_addr[2]|phase_addr[3]|phase_addr[4]": phase_addr[2] | phase_addr[3] | phase_addr[4],
    }
    for index in range(3):
        functions[f"held_addr[{index + 2}]"] = held_addr[index + 2]
    for index, word in enumerate(drops):
        functions[f"snap_drops_last[{index}]"] = word
    functions["snap_valid"] = snap_valid
    return functions


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--liberty-dir", required=True, help="folder of the kit's Liberty files")
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--fabric", default="u_regs.u_fabric", help="instance path of the fabric registers")
    parser.add_argument("--reset", required=True, help="instance/pin that drives the fabric reset")
    parser.add_argument("--pins", nargs="+", required=True, help="instance/pin whose fan-in is searched")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", help="table of matches")
    parser.add_argument("--role", action="append", default=[], metavar="ROLE=FUNCTION:POLARITY",
                        help="a net that the edit reads; the first match in name order is taken")
    parser.add_argument("--tcl", help="Tcl file that sets metal_net(ROLE) for each role")
    args = parser.parse_args()

    libraries = sorted(path for path in Path(args.liberty_dir).glob(f"*_{args.corner}_nldm_*.lib*")
                       if any(f"_{family}_" in path.name for family in LIBERTY_FAMILIES)
                       and any(f"_{flavour}_" in path.name for flavour in LIBERTY_FLAVOURS))
    if not libraries:
        raise SystemExit(f"metal_sites: no Liberty files in {args.liberty_dir}")
    cells = liberty_functions(libraries)

    instances, assigns = read_netlist(args.netlist)
    by_name = {name: (master, pins) for name, master, pins in instances}
    unknown = sorted({master for _, master, _ in instances if master not in cells})

    reset_instance, reset_pin = args.reset.rsplit("/", 1)
    if reset_instance not in by_name or reset_pin not in by_name[reset_instance][1]:
        raise SystemExit(f"metal_sites: no pin {args.reset}")
    reset_net = by_name[reset_instance][1][reset_pin]

    sim = Simulation(instances, assigns, cells, {reset_net: "hrst"}, args.seed, args.fabric)
    ports = {net for net in sim.readers if net not in sim.drivers}

    targets = []
    for pin in args.pins:
        instance, name = pin.rsplit("/", 1)
        if instance not in by_name or name not in by_name[instance][1]:
            raise SystemExit(f"metal_sites: no pin {pin}")
        targets.append(by_name[instance][1][name])

    cone = sim.fan_in(targets, {reset_net})
    functions = rtl_functions(sim, args.fabric, ports)

    matches = {}
    lines = [f"# nets in the fan-in of {len(targets)} pins: {len(cone)}; random words of {WORD_BITS} bits, seed {args.seed}",
             f"# masters without a Liberty function (outputs cut): {' '.join(unknown) or 'none'}",
             "# ones of each function: " + " ".join(f"{name}={bin(word).count('1')}" for name, word in functions.items()),
             "function,polarity,net,driver,master,readers"]
    found = set()
    for net in sorted(cone):
        value = sim.value(net)
        for function, word in functions.items():
            for polarity, expected in (("true", word), ("inverted", word ^ MASK)):
                if value == expected:
                    driver = sim.drivers.get(net)
                    lines.append(f"{function},{polarity},{net},{driver[0] if driver else 'port'},"
                                 f"{driver[1] if driver else ''},{len(sim.readers.get(net, []))}")
                    found.add(function)
                    matches.setdefault((function, polarity), []).append(net)
    for function in functions:
        if function not in found:
            lines.append(f"{function},none,,,,")
    text = "\n".join(lines) + "\n"
    if args.output:
        Path(args.output).write_text(text)
    sys.stdout.write(text)

    chosen = []
    for role in args.role:
        name, target = role.split("=", 1)
        function, polarity = target.rsplit(":", 1)
        if function not in functions:
            raise SystemExit(f"metal_sites: no function {function}")
        nets = matches.get((function, polarity), [])
        if not nets:
            raise SystemExit(f"metal_sites: no net with the function {function} ({polarity}) for {name}")
        chosen.append(f"set metal_net({name}) {{{nets[0]}}}")
        print(f"role {name}: {nets[0]} ({function}, {polarity}; {len(nets)} candidates)")
    if args.tcl:
        if not args.role:
            raise SystemExit("metal_sites: --tcl needs at least one --role")
        Path(args.tcl).write_text("\n".join(chosen) + "\n")


if __name__ == "__main__":
    main()
