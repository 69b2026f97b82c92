#!/usr/bin/env python3

import argparse
import csv
import io
import re
import shlex
import subprocess
import sys
from decimal import Decimal, InvalidOperation

import pin_tables

REVISIONS = ("reva", "revb")
VIEW = "views/{revision}/jet_finder.lef"
KINDS = ("west", "north", "east", "south", "supply")
SUPPLY_USES = {"POWER", "GROUND"}
COLUMNS = ["revision", "kind", "name", "direction", "layer", "x1", "y1", "x2", "y2"]


class PinError(Exception):
    pass


# READING THE ABSTRACT
def number(text, units, line):
    try:
        value = Decimal(text)
    except InvalidOperation:
        raise PinError(f"line {line}: expected a number, found '{text}'") from None
    if value * units != (value * units).to_integral_value():
        raise PinError(f"line {line}: {text} um is off the {units} per um grid")
    return value


def read_abstract(text):
    units, size, pins = None, None, []
    pin, port, layer = None, False, None
    for line, raw in enumerate(text.splitlines(), 1):
        words = raw.split("#", 1)[0].split()
        if not words:
            continue
        keyword = words[0]

        if pin is not None and port:
            if keyword == "END":
                port, layer = False, None
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT" and layer:
                values = [word for word in words[1:] if word != ";"]
                if values[:1] == ["MASK"]:
                    values = values[2:]
                if len(values) != 4:
                    raise PinError(f"line {line}: cannot read '{raw.strip()}'")
                x1, y1, x2, y2 = (number(value, units, line) for value in values)
                pin["rects"].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            else:
                raise PinError(f"line {line}: pin {pin['name']}: cannot read '{raw.strip()}'")
        elif pin is not None:
            if keyword == "END" and words[1:] == [pin["name"]]:
                pins.append(pin)
                pin = None
            elif keyword == "DIRECTION":
                pin["direction"] = words[1]
            elif keyword == "USE":
                pin["use"] = words[1]
            elif keyword == "PORT":
                port = True
            elif keyword == "SHAPE" or keyword.startswith("ANTENNA"):
                pass
            else:
                raise PinError(f"line {line}: pin {pin['name']}: cannot read '{raw.strip()}'")
        elif keyword == "DATABASE" and words[1] == "MICRONS":
            units = int(words[2])
        elif keyword == "ORIGIN":
            if any(Decimal(value) != 0 for value in words[1:3]):
                raise PinError(f"line {line}: only ORIGIN 0 0 is handled")
        elif keyword == "SIZE":
            if units is None:
                raise PinError(f"line {line}: SIZE before the UNITS section")
            size = (number(words[1], units, line), number(words[3], units, line))
        elif keyword == "PIN":
            if units is None:
                raise PinError(f"line {line}: PIN before the UNITS section")
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "rects": [], "line": line}

    if size is None:
        raise PinError("no SIZE statement")
    if pin is not None:
        raise PinError(f"pin {pin['name']} has no END")
    for pin in pins:
        if not pin["rects"]:
            raise PinError(f"line {pin['line']}: pin {pin['name']} has no RECT")
        if pin["direction"] is None:
            raise PinError(f"line {pin['line']}: pin {pin['name']} has no DIRECTION")
    return size, pins


def edge_of(pin, size):
    if pin["use"] in SUPPLY_USES:
        return "supply"
    width, height = size
    x1 = min(rect[1] for rect in pin["rects"])
    y1 = min(rect[2] for rect in pin["rects"])
    x2 = max(rect[3] for rect in pin["rects"])
    y2 = max(rect[4] for rect in pin["rects"])
    touched = [edge for edge, touches in (
        ("west", x1 == 0), ("east", x2 == width), ("south", y1 == 0), ("north", y2 == height)) if touches]
    if len(touched) != 1:
        raise PinError(f"line {pin['line']}: pin {pin['name']} touches {len(touched)} edges of the outline")
    return touched[0]


# WRITING
def microns(value):
    fixed = value.quantize(Decimal("0.001"))
    return f"{fixed:.3f}" if fixed == value else str(value)


def rows_of(revision, size, pins):
    rows = [[revision, "die", "jet_finder", "", "", "0.000", "0.000", microns(size[0]), microns(size[1])]]
    placed = []
    for pin in pins:
        kind = edge_of(pin, size)
        x1 = min(rect[1] for rect in pin["rects"])
        y1 = min(rect[2] for rect in pin["rects"])
        along = y1 if kind in ("west", "east") else x1
        placed.append((KINDS.index(kind), along, pin["name"], kind, pin))
    for _, _, name, kind, pin in sorted(placed, key=lambda item: item[:3]):
        for layer, x1, y1, x2, y2 in sorted(pin["rects"]):
            rows.append([revision, kind, name, pin["direction"], layer] + [microns(v) for v in (x1, y1, x2, y2)])
    return rows


def resolved(commit):
    shown = subprocess.run(["git", "rev-parse", "--short=7", "--verify", "--quiet", f"{commit}^{{commit}}"],
                           capture_output=True, text=True)
    if shown.returncode != 0:
        raise PinError(f"{commit} names no commit")
    return shown.stdout.strip()


def view_text(commit, path):
    shown = subprocess.run(["git", "show", f"{commit}:{path}"], capture_output=True, text=True)
    if shown.returncode != 0:
        raise PinError(f"git show {commit}:{path}: {shown.stderr.strip()}")
    return shown.stdout


def write_reference(args):
    # The first line names the release and the commit as a hash, which the pin
    # check reads back, so a name such as HEAD is resolved here
    if not re.fullmatch(r"\d+(\.\d+)*", args.release):
        raise PinError(f"release {args.release}: a number such as 2.0 is expected")
    args.commit = resolved(args.commit)
    command = shlex.join(["python3", "scripts/pin_reference.py"] + sys.argv[1:])
    views = " and ".join(VIEW.format(revision=revision) for revision in REVISIONS)
    stream = io.StringIO()
    stream.write(f"# Generated by {command} from {views} of release {args.release} "
                 f"(commit {args.commit}); do not edit.\n")
    table = csv.writer(stream, lineterminator="\n")
    table.writerow(COLUMNS)
    for revision in REVISIONS:
        path = VIEW.format(revision=revision)
        try:
            size, pins = read_abstract(view_text(args.commit, path))
        except PinError as error:
            raise PinError(f"{args.commit}:{path}: {error}") from None
        table.writerows(rows_of(revision, size, pins))
        print(f"pin_reference: {revision} {microns(size[0])} x {microns(size[1])} um, {len(pins)} pins")
        if subprocess.run(["git", "diff", "--quiet", args.commit, "--", path]).returncode != 0:
            print(f"pin_reference: note that {path} in the working tree differs from commit {args.commit}'s")

    with open(args.output, "w") as output:
        output.write(stream.getvalue())
    print(f"pin_reference: written to {args.output}")


# SPOILED COPY
# A copy of a layout's DEF with one pin moved along its edge by whole tracks
# of its layer, put on another layer, or swapped with its neighbour on the
# edge, to show that the pin checks fail.
def spoil(args):
    tracks, die = {}, None
    in_pins, item, name = False, None, None
    wanted = {args.pin, args.swap} - {None}
    swaps = swapped_places(args) if args.swap else {}
    done = set()
    with open(args.def_file) as source, open(args.output, "w") as output:
        for line in source:
            words = line.split()
            if words[:1] == ["TRACKS"] and words[-3:-1] and words[-3] == "LAYER":
                tracks.setdefault((words[1], words[-2]), int(words[6]))
            elif words[:1] == ["DIEAREA"]:
                die = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            elif words[:1] == ["PINS"]:
                in_pins = True
            elif words[:2] == ["END", "PINS"]:
                in_pins = False
            elif in_pins and item is None and words[:1] == ["-"] and words[1:2] and words[1] in wanted - done:
                item, name = [], words[1]
            if item is None:
                output.write(line)
                continue
            item.append(line)
            if line.rstrip().endswith(";"):
                output.writelines(change(name, item, args, tracks, die, swaps))
                item = None
                done.add(name)
    if wanted - done:
        raise PinError(f"no pin {' or '.join(sorted(wanted - done))} in {args.def_file}")


def swapped_places(args):
    """Each pin's new origin, the other's, for two like pins next to each other on one edge."""
    if args.swap == args.pin:
        raise PinError(f"pin {args.pin} cannot be swapped with itself")
    _, die, pins = pin_tables.read_def(args.def_file)
    signals = {pin.name: pin for pin in pins if pin.use not in pin_tables.SUPPLY_USES}
    missing = [name for name in (args.pin, args.swap) if name not in signals]
    if missing:
        raise PinError(f"no signal pin {' or '.join(missing)} in {args.def_file}")
    for pin in signals.values():
        pin_tables.place_on_edge(pin, die)
    first, second = signals[args.pin], signals[args.swap]
    if first.edge != second.edge:
        raise PinError(f"{first.name} is on the {first.edge} edge and {second.name} on the {second.edge} edge")

    # A swap of unlike pins would also change their shapes
    (_, origin_first, turn_first), (_, origin_second, turn_second) = (
        pin.ports[0]["placement"] for pin in (first, second))
    if (first.ports[0]["shapes"], turn_first) != (second.ports[0]["shapes"], turn_second):
        raise PinError(f"{first.name} and {second.name} differ in shape or orientation")

    low, high = sorted((pin_tables.along(first)[0], pin_tables.along(second)[0]))
    between = sorted(pin.name for pin in signals.values()
                     if pin.edge == first.edge and low < pin_tables.along(pin)[0] < high)
    if between:
        raise PinError(f"{first.name} and {second.name} are not neighbours, {', '.join(between[:3])} lie between")
    return {first.name: origin_second, second.name: origin_first}


def change(name, item, args, tracks, die, swaps):
    text = "".join(item)
    layers = re.findall(r"\+ LAYER (\S+)", text)
    places = re.findall(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \)", text)
    if len(set(layers)) != 1 or len(places) != 1:
        raise PinError(f"pin {name}: {len(set(layers))} layers and {len(places)} places, one of each handled")
    layer = layers[0]
    x, y = (int(value) for value in places[0])

    if args.swap:
        moved = swaps[name]
        print(f"spoil: {name} moved from ({x} {y}) to ({moved[0]} {moved[1]}), the place of "
              f"{args.swap if name == args.pin else args.pin}")
        return [re.sub(rf"\( {x} {y} \)", f"( {moved[0]} {moved[1]} )", line)
                if re.search(r"\+ (FIXED|PLACED|COVER) ", line) else line for line in item]

    if args.layer:
        if args.layer == layer:
            raise PinError(f"pin {args.pin} is on {layer} already")
        print(f"spoil: {args.pin} moved from {layer} to {args.layer}")
        return [re.sub(rf"\+ LAYER {re.escape(layer)}\b", f"+ LAYER {args.layer}", line) for line in item]

    # Along the edge that the pin's origin is nearest to
    distances = {"west": x - die[0], "south": y - die[1], "east": die[2] - x, "north": die[3] - y}
    edge = min(distances, key=distances.get)
    axis = "Y" if edge in ("west", "east") else "X"
    if (axis, layer) not in tracks:
        raise PinError(f"no {axis} tracks of {layer} for pin {args.pin}")
    if args.tracks == 0:
        raise PinError("a move of 0 tracks leaves the pin where it is")
    step = args.tracks * tracks[axis, layer]
    moved = (x, y + step) if axis == "Y" else (x + step, y)
    print(f"spoil: {args.pin} on the {edge} edge moved from ({x} {y}) to ({moved[0]} {moved[1]}), "
          f"{args.tracks} {layer} tracks of {tracks[axis, layer]}")
    return [re.sub(rf"\( {x} {y} \)", f"( {moved[0]} {moved[1]} )", line)
            if re.search(r"\+ (FIXED|PLACED|COVER) ", line) else line for line in item]


def main():
    parser = argparse.ArgumentParser(description="The pin reference of a release, and spoiled layout copies for its check.")
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write", help="die size and pins of a release's committed LEF abstracts")
    write.add_argument("--commit", default="HEAD", help="the commit whose abstracts are read (default HEAD)")
    write.add_argument("--release", required=True, help="release name, as in the release notes")
    write.add_argument("--output", required=True)
    spoiled = commands.add_parser("spoil", help="copy a DEF with one pin moved, on another layer or swapped")
    spoiled.add_argument("def_file")
    spoiled.add_argument("output")
    spoiled.add_argument("--pin", required=True)
    change_of = spoiled.add_mutually_exclusive_group(required=True)
    change_of.add_argument("--tracks", type=int, help="tracks to move the pin along its edge")
    change_of.add_argument("--layer", help="layer to put the pin on")
    change_of.add_argument("--swap", metavar="PIN", help="neighbouring pin on the same edge to swap places with")
    args = parser.parse_args()

    try:
        if args.command == "write":
            write_reference(args)
        else:
            spoil(args)
    except (PinError, pin_tables.DefError, OSError) as error:
        print(f"pin_reference: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
