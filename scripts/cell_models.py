#!/usr/bin/env python3

import argparse
import gzip
import re
import subprocess
import sys
from pathlib import Path


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def liberty_cells(text):
    """Cell name and body of every cell group in a Liberty file."""
    starts = [(match.start(), match.group(1)) for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        yield name, text[start:end]


def gate_pins(body):
    """Pins of an integrated clock gate by their clock_gate_* attribute."""
    pins = {}
    for name, pin_body in re.findall(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", body, re.S):
        for role in ("clock", "enable", "test", "out"):
            if re.search(rf"clock_gate_{role}_pin\s*:\s*true", pin_body):
                pins[role] = name
    return pins


def clock_gate_model(name, pins):
    clock, enable, out = pins["clock"], pins["enable"], pins["out"]
    test = pins.get("test")
    ports = [out, clock, enable] + ([test] if test else [])
    lines = [f"module {name} ({', '.join(ports)});",
             f"  output {out};",
             f"  input {', '.join(ports[1:])};",
             "  reg enable_latch;",
             f"  always @({' or '.join(ports[1:])})",
             f"    if (!{clock}) enable_latch = {enable}{' | ' + test if test else ''};",
             f"  assign {out} = {clock} & enable_latch;",
             "endmodule", ""]
    return "\n".join(lines)


def physical_cells(lef_text):
    """LEF macros without signal pins (taps, fillers, decaps)."""
    names = []
    for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", lef_text, re.S | re.M):
        uses = []
        for _pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.S | re.M):
            use = re.search(r"USE (\w+)", pin_body)
            uses.append(use.group(1) if use else "SIGNAL")
        if all(use in ("POWER", "GROUND") for use in uses):
            names.append(name)
    return names


def main():
    parser = argparse.ArgumentParser(
        description="Write simulation models of the standard cells from their Liberty and LEF views.")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    output = Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    functional = output.with_suffix(".functions.v")

    # FUNCTIONAL MODELS
    # read_liberty turns ff, latch and function groups into logic, and leaves
    # out the clock gates, whose behaviour is only in a statetable.
    script = "".join(f"read_liberty -ignore_miss_func -ignore_miss_dir {path}; " for path in args.liberty)
    script += f"write_verilog -noattr {functional}"
    subprocess.run([args.yosys, "-q", "-p", script], check=True)
    modelled = set(re.findall(r"^module\s+(\S+?)\s*\(", functional.read_text(), re.M))

    # CLOCK GATES
    extra = []
    missing = []
    seen = set(modelled)
    for path in args.liberty:
        for name, body in liberty_cells(read_text(path)):
            if name in seen:
                continue
            seen.add(name)
            kind = re.search(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)", body)
            if kind and kind.group(1) == "latch_posedge_precontrol":
                pins = gate_pins(body)
                if not {"clock", "enable", "out"} <= set(pins):
                    sys.exit(f"cell_models: {name} lacks a clock, enable or output pin")
                extra.append(clock_gate_model(name, pins))
            else:
                missing.append(name)
    if missing:
        sys.exit(f"cell_models: no model for {len(missing)} cells: {' '.join(missing[:10])}")

    # PHYSICAL CELLS
    physical = 0
    for path in args.lef:
        for name in physical_cells(read_text(path)):
            if name not in seen:
                seen.add(name)
                extra.append(f"module {name} ();\nendmodule\n")
                physical += 1

    output.write_text(functional.read_text() + "\n" + "\n".join(extra))
    functional.unlink()
    print(f"cell_models: {len(modelled)} cells from Liberty, {len(extra) - physical} clock gates, "
          f"{physical} physical cells into {output}")


if __name__ == "__main__":
    main()
