#!/usr/bin/env python3

import argparse
import csv
import os
import re
import subprocess
import sys
import tomllib
from decimal import Decimal

import pin_tables

SETTINGS = [
    "utilization", "aspect", "macro_free_top", "pin_band", "macro_halo",
    "signal_layers", "clock_layers", "scan_chains", "pin_layer_side",
    "pin_layer_end", "table_macro", "bank_macro", "tech_lef", "cell_lefs",
    "macro_lefs",
]

# DEF orientation names
R0, MY = "N", "FN"

EDGE_PORTS = {
    "west": r"tower_bx|tower[01]_valid|tower[01]_data\[\d+\]",
    "east": r"jet_valid|jet_data\[\d+\]",
    "north": r"hclk|hresetn|hsel|haddr\[\d+\]|htrans\[\d+\]|hwrite|hsize\[\d+\]"
             r"|hwdata\[\d+\]|hready|hreadyout|hresp|hrdata\[\d+\]",
    "south": r"clk|rst_n|test_mode|scan_en|scan_in\[\d+\]|scan_out\[\d+\]",
}

ASYNC_PORTS = {"rst_n", "hresetn"}
FILL = re.compile(r"^(FILLER|DECAP)")
SPARE = re.compile(r"^spare_")
PLANNED_UTILIZATION = {"reva": 0.50, "revb": 0.55}
ROUTED_BAND = 0.005  # routed utilization lies at most this far below the plan
# Timing repair may take a scan hop through a pair of inverters, so the
# chain trace passes inverters as well as buffers
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
CLOCK_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV|ICG)")
PIN_KINDS = ("west", "north", "east", "south", "supply")
REVISION_NAMES = {"reva": "A", "revb": "B"}


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, good, detail):
        print(f"{'PASS' if good else 'FAIL'} {name}: {detail}")
        if not good:
            self.failures += 1


def read_settings(path, variant):
    """Source the flow's settings in tclsh and return the values checked here."""
    script = f"source {path}\n" + "".join(
        f'puts "{name}\\t[set {name}]"\n' for name in SETTINGS)
    output = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True,
                            env={**os.environ, "VARIANT": variant}).stdout
    values = {}
    for line in output.splitlines():
        name, value = line.split("\t", 1)
        values[name] = value
    return values


def read_lef(paths):
    """Cell sizes, pin directions and the site size from LEF files."""
    sizes, directions, sites = {}, {}, {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^SITE (\S+)(.*?)^END \1", text, re.S | re.M):
            match = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            sites[name] = (float(match.group(1)), float(match.group(2)))
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            match = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            sizes[name] = (float(match.group(1)), float(match.group(2)))
            pins = {}
            for pin, pin_body in re.findall(r"PIN (\S+)(.*?)END \1", body, re.S):
                match = re.search(r"DIRECTION (\w+)", pin_body)
                pins[pin] = match.group(1) if match else "INPUT"
            directions[name] = pins
    return sizes, directions, sites


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [item.strip() for item in match.group(1).split(";") if item.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    rows = []
    for site, x, y, count_x, count_y, step_x, step_y in re.findall(
            r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        rows.append((site, int(x) / units, int(y) / units, int(count_x), int(count_y),
                     int(step_x) / units))

    components = {}
    for item in statements(text, "COMPONENTS"):
        fields = item.split()
        name, master = fields[1], fields[2]
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", item)
        halo = re.search(r"\+ HALO (?:SOFT )?(\d+) (\d+) (\d+) (\d+)", item)
        components[name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
            "halo": [int(v) / units for v in halo.groups()] if halo else None,
        }

    pins = {}
    for item in statements(text, "PINS"):
        name = item.split()[1]
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", item)
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        special = "+ SPECIAL" in item
        direction = re.search(r"\+ DIRECTION (\w+)", item)
        pins[name] = {
            "direction": direction.group(1) if direction else "INPUT",
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "layers": sorted({layer[0] for layer in layers}),
            "shapes": [(int(a) / units, int(b) / units, int(c) / units, int(d) / units)
                       for _, a, b, c, d in layers],
            "special": special,
        }

    nets = {}
    routed_layers = {}
    for item in statements(text, "NETS"):
        name = item.split()[1]
        head = item.split("+")[0]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", head)
        routed_layers[name] = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", item))
    return die, rows, components, pins, nets, routed_layers


def read_release_pins(path):
    """Die and pin shapes of each revision of a release, in um as written."""
    with open(path) as stream:
        first = stream.readline()
        match = re.match(r"# Generated by .* of release (\S+) \(commit \w+\)", first)
        if not match:
            raise ValueError(f"{path} does not say which release it was generated from")
        outlines, pins = {}, {}
        for row in csv.DictReader(stream):
            box = tuple(Decimal(row[key]) for key in ("x1", "y1", "x2", "y2"))
            if row["kind"] == "die":
                outlines[row["revision"]] = box
                continue
            pin = pins.setdefault(row["revision"], {}).setdefault(
                row["name"], {"kind": row["kind"], "direction": row["direction"], "rects": []})
            pin["rects"].append((row["layer"],) + box)
    return match.group(1), outlines, pins


def in_units(value, units):
    scaled = value * units
    if scaled != scaled.to_integral_value():
        raise ValueError(f"{value} um is off the DEF's grid of {units} per um")
    return int(scaled)


def layout_pins(path):
    """Every pin of a DEF with its shapes from the die's lower left corner, in DEF units."""
    units, die, pins = pin_tables.read_def(path)
    table = {}
    for pin in pins:
        if pin.name in table:
            raise ValueError(f"pin {pin.name} is in the DEF twice")
        table[pin.name] = {
            "direction": pin.direction,
            "supply": pin.use in pin_tables.SUPPLY_USES,
            "rects": sorted((layer, x1 - die[0], y1 - die[1], x2 - die[0], y2 - die[1])
                            for layer, (x1, y1, x2, y2) in pin_tables.absolute_shapes(pin)),
        }
    return units, die, table


def shapes_text(rects):
    text = " ".join(f"{layer} ({x1} {y1}) ({x2} {y2})" for layer, x1, y1, x2, y2 in rects[:2])
    return text + (f" and {len(rects) - 2} more" if len(rects) > 2 else "")


def pin_difference(name, mine, theirs):
    if mine is None:
        return f"{name} missing here"
    if theirs is None:
        return f"{name} not in the release"
    if mine["direction"] != theirs["direction"]:
        return f"{name} {mine['direction']}, release {theirs['direction']}"
    if mine["rects"] != theirs["rects"]:
        return f"{name} {shapes_text(mine['rects'])}, release {shapes_text(theirs['rects'])}"
    return None


def check_release_pins(report, reference_path, def_file, variant):
    """Hold a layout's die and pins to a release's, in DEF units exactly."""
    try:
        release, outlines, reference = read_release_pins(reference_path)
        units, die, layout = layout_pins(def_file)
        outline = {revision: tuple(in_units(value, units) for value in box) for revision, box in outlines.items()}
        wanted = {}
        for revision, pins in reference.items():
            wanted[revision] = {name: {
                "kind": pin["kind"],
                "direction": pin_tables.DIRECTIONS.get(pin["direction"], pin["direction"]),
                "rects": sorted((rect[0],) + tuple(in_units(value, units) for value in rect[1:])
                                for rect in pin["rects"]),
            } for name, pin in pins.items()}
        if variant not in outline or variant not in wanted or "reva" not in wanted:
            raise ValueError(f"{reference_path} holds no pins of {variant} or of reva")
    except (OSError, ValueError, KeyError, TypeError, ArithmeticError, pin_tables.DefError) as error:
        report.check("release pins", False, f"cannot compare: {error}")
        return
    label = f"release {release}"
    revision = REVISION_NAMES[variant]

    width, height = die[2] - die[0], die[3] - die[1]
    x1, y1, x2, y2 = outline[variant]
    report.check(f"{label} die", (width, height) == (x2 - x1, y2 - y1),
                 f"{width} x {height} DEF units, {x2 - x1} x {y2 - y1} in revision {revision} of release {release}")

    # Pins of either side, by the release's edge or else by name
    own = wanted[variant]
    groups = {}
    for name in sorted(set(layout) | set(own)):
        if name in own:
            kind = own[name]["kind"]
        elif layout[name]["supply"]:
            kind = "supply"
        else:
            kind = next((edge for edge, pattern in EDGE_PORTS.items() if re.fullmatch(pattern, name)), "unknown")
        groups.setdefault(kind, []).append(name)

    def compare(names, reference_pins):
        return [difference for difference in (pin_difference(name, layout.get(name), reference_pins.get(name))
                                              for name in names) if difference]

    def detail(count, differences, what):
        text = f"{count - len(differences)} of {count} {what}"
        return text + (f", {len(differences)} differ: {'; '.join(differences[:3])}" if differences else "")

    for kind in PIN_KINDS + tuple(sorted(set(groups) - set(PIN_KINDS))):
        names = groups.get(kind, [])
        differences = compare(names, own)
        report.check(f"{label} {kind} pins", bool(names) and not differences,
                     detail(len(names), differences, f"with the direction, layer and shapes of revision {revision}"))

    # Revision B's kept edges against revision A, and its north pins in order
    if variant == "revb":
        kept = {name: pin for name, pin in wanted["reva"].items() if pin["kind"] in ("west", "east", "south")}
        differences = compare(sorted(kept), kept)
        report.check(f"{label} kept pins", bool(kept) and not differences,
                     detail(len(kept), differences, "west, east and south pins where revision A has them"))

        def north_order(table):
            return [name for _, name in sorted((min(rect[1] for rect in table[name]["rects"]), name)
                                               for name in groups.get("north", []) if name in table)]
        order, reference_order = north_order(layout), north_order(own)
        first = next(((index, mine, theirs) for index, (mine, theirs) in enumerate(zip(order, reference_order))
                      if mine != theirs), None)
        report.check(f"{label} north pin order", bool(order) and order == reference_order,
                     f"{len(order)} north pins from west to east, {len(reference_order)} in revision B"
                     + (f", slot {first[0] + 1} holds {first[1]}, not {first[2]}" if first else ""))


def edge_orders(positions):
    """Names on each edge in order along it, from (edge, centre, name) entries."""
    orders = {edge: [] for edge in pin_tables.EDGES}
    for edge, centre, name in sorted(positions, key=lambda entry: entry[1:]):
        orders[edge].append((name, centre))
    return orders


def check_pin_order(report, order_path, def_file, variant):
    """Hold each edge's pin order to the same revision's order in a release's table."""
    try:
        release, _, reference = read_release_pins(order_path)
        if variant not in reference:
            raise ValueError(f"{order_path} holds no pins of {variant}")
        entries = []
        for name, pin in reference[variant].items():
            if pin["kind"] not in pin_tables.EDGES:
                continue
            low = min(rect[2] if pin["kind"] in ("west", "east") else rect[1] for rect in pin["rects"])
            high = max(rect[4] if pin["kind"] in ("west", "east") else rect[3] for rect in pin["rects"])
            entries.append((pin["kind"], (low + high) / 2, name))
        wanted = edge_orders(entries)

        units, die, pins = pin_tables.read_def(def_file)
        entries = []
        for pin in pins:
            if pin.use in pin_tables.SUPPLY_USES:
                continue
            try:
                pin_tables.place_on_edge(pin, die)
            except pin_tables.DefError as error:
                print(f"INFO order: {error}")
                continue
            entries.append((pin.edge, Decimal(pin_tables.along(pin)[0]) / units, pin.name))
        found = edge_orders(entries)
    except (OSError, ValueError, KeyError, TypeError, ArithmeticError, pin_tables.DefError) as error:
        for edge in pin_tables.EDGES:
            report.check(f"order {edge}", False, f"cannot compare: {error}")
        return

    counting = {"west": "y", "east": "y", "north": "x", "south": "x"}
    for edge in pin_tables.EDGES:
        mine, theirs = found[edge], wanted[edge]
        names, reference_names = [name for name, _ in mine], [name for name, _ in theirs]
        if not names or not reference_names:
            report.check(f"order {edge}", False,
                         f"{len(names)} pins here and {len(reference_names)} in release {release}, "
                         f"an edge without pins cannot be compared")
            continue
        missing = [name for name in reference_names if name not in names]
        extra = [name for name in names if name not in reference_names]
        if missing or extra:
            report.check(f"order {edge}", False,
                         f"{len(names)} pins here, {len(reference_names)} in release {release}, "
                         f"{len(missing)} missing here {missing[:3]}, {len(extra)} not on this edge "
                         f"in release {release} {extra[:3]}")
            continue
        slot = next((index for index, (mine_name, their_name) in enumerate(zip(names, reference_names))
                     if mine_name != their_name), None)
        if slot is None:
            report.check(f"order {edge}", True, f"{len(names)} pins in release {release}'s order")
        else:
            name, centre = mine[slot]
            report.check(f"order {edge}", False,
                         f"slot {slot + 1} of {len(names)} ({counting[edge]} = {centre:.3f} um) holds {name}, "
                         f"release {release} has {reference_names[slot]} there")


def layer_number(name):
    return int(re.match(r"M(\d+)$", name).group(1))


def main():
    parser = argparse.ArgumentParser(
        description="Hold a placed layout and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--limits", default="signoff/jet_finder.limits.toml")
    parser.add_argument("--variant", default="reva", choices=["reva", "revb"])
    parser.add_argument("--reference", help="revision A's DEF, which revision B is held to")
    parser.add_argument("--release-pins", default="views/release_1_0_pins.csv",
                        help="die and pins of the release that chip integration holds")
    parser.add_argument("--order-pins", default="views/release_1_0_pins.csv",
                        help="release table whose pin order along each edge is kept")
    parser.add_argument("--routed", action="store_true",
                        help="the DEF is the routed layout, held to the utilization band")
    args = parser.parse_args()
    if (args.variant == "revb") != (args.reference is not None):
        parser.error("revision B, and only revision B, is checked against --reference")

    report = Report()
    settings = read_settings(args.settings, args.variant)
    limits = tomllib.load(open(args.limits, "rb"))
    lef_files = [settings["tech_lef"]] + settings["cell_lefs"].split() + settings["macro_lefs"].split()
    sizes, directions, sites = read_lef(lef_files)
    die, rows, components, pins, nets, routed_layers = read_def(args.def_file)

    # OUTLINE
    site_width, row_height = next(iter(sites.values()))
    core_x1 = min(row[1] for row in rows)
    core_y1 = min(row[2] for row in rows)
    core_x2 = max(row[1] + row[3] * row[5] for row in rows)
    core_y2 = max(row[2] + row[4] * row_height for row in rows)
    core_width, core_height = core_x2 - core_x1, core_y2 - core_y1
    core_area = core_width * core_height

    macros = {name: c for name, c in components.items() if c["master"] in (
        settings["table_macro"], settings["bank_macro"])}
    cells = {name: c for name, c in components.items()
             if name not in macros and not FILL.match(c["master"])}
    def area(master):
        width, height = sizes[master]
        return width * height
    macro_area = sum(area(c["master"]) for c in macros.values())
    tap_area = sum(area(c["master"]) for c in cells.values() if c["master"].startswith("TAPCELL"))
    cell_area = sum(area(c["master"]) for c in cells.values()) - tap_area
    utilization = (cell_area + tap_area + macro_area) / core_area
    print(f"INFO core {core_width:.2f} x {core_height:.2f} um, {core_area:.0f} um2")
    print(f"INFO cells {cell_area:.0f} um2 in {len(cells)} instances (taps {tap_area:.0f} um2), "
          f"macros {macro_area:.0f} um2")
    print(f"INFO utilization {100 * (cell_area + macro_area) / core_area:.2f}% without taps, "
          f"{100 * utilization:.2f}% with taps")
    target = float(settings["utilization"])
    planned = PLANNED_UTILIZATION[args.variant]
    in_plan = utilization <= target + 1e-9 and abs(target - planned) < 1e-9

    # Repair, hold buffers and the clock tree add cells after placement, so
    # only the routed layout is held to the lower bound
    if args.routed:
        wired = sum(1 for layers in routed_layers.values() if layers)
        report.check("routed wiring", wired > 0, f"{wired} nets with wires in a layout checked as routed")
        lowest = target - ROUTED_BAND
        report.check("utilization", in_plan and utilization >= lowest - 1e-9,
                     f"{100 * utilization:.2f}% routed, {100 * lowest:.2f}% to the planned {100 * planned:.2f}% required")
    else:
        report.check("utilization", in_plan, f"{100 * utilization:.2f}%, at most the planned {100 * planned:.2f}%")

    # Revision B keeps revision A's core origin and width and is lower, so
    # its pin band and macro zone are those of revision A's core.
    band_height = core_height
    if args.reference:
        reference = read_def(args.reference)
        reference_rows = reference[1]
        reference_x1 = min(row[1] for row in reference_rows)
        reference_y1 = min(row[2] for row in reference_rows)
        reference_x2 = max(row[1] + row[3] * row[5] for row in reference_rows)
        reference_y2 = max(row[2] + row[4] * row_height for row in reference_rows)
        band_height = reference_y2 - reference_y1
        report.check("core origin and width", abs(core_x1 - reference_x1) < 1e-6 and abs(core_y1 - reference_y1) < 1e-6
                     and abs(core_x2 - reference_x2) < 1e-6 and core_y2 < reference_y2,
                     f"core ({core_x1:.3f}, {core_y1:.3f}) to ({core_x2:.3f}, {core_y2:.3f}), revision A's "
                     f"({reference_x1:.3f}, {reference_y1:.3f}) to ({reference_x2:.3f}, {reference_y2:.3f})")
        print(f"INFO north strip {reference_y2 - core_y2:.2f} um, "
              f"{100 * (1 - core_height / band_height):.1f}% of revision A's core height")
    else:
        aspect = core_width / core_height
        report.check("aspect", abs(aspect - 2.0) < 0.005 and abs(float(settings["aspect"]) - 2.0) < 1e-9,
                     f"core width over height {aspect:.3f}, 2:1 required")

    # MACROS
    report.check("macro count", len(macros) == 18, f"{len(macros)} register files, 18 expected")
    zone_top = core_y1 + (1.0 - float(settings["macro_free_top"])) * band_height
    halo = float(settings["macro_halo"])
    boxes = {}
    for name, macro in sorted(macros.items()):
        width, height = sizes[macro["master"]]
        if macro["orient"] in ("N", "S", "FN", "FS"):
            box = (macro["x"], macro["y"], macro["x"] + width, macro["y"] + height)
        else:
            box = (macro["x"], macro["y"], macro["x"] + height, macro["y"] + width)
        boxes[name] = box
        report.check(f"macro {name} placed", macro["status"] in ("FIXED", "FIRM"),
                     f"status {macro['status']}")
        report.check(f"macro {name} inside core", box[0] >= core_x1 - 1e-6 and box[1] >= core_y1 - 1e-6
                     and box[2] <= core_x2 + 1e-6 and box[3] <= core_y2 + 1e-6, f"box {box}")
        report.check(f"macro {name} below the north strip", box[3] <= zone_top + 1e-6,
                     f"top at {box[3] - core_y1:.2f} um, limit {zone_top - core_y1:.2f} um")
        # pins are on the west edge in R0: tables face east, set 0 east, set 1 west
        if macro["master"] == settings["table_macro"] or re.search(r"u_set0\b", name):
            wanted = MY
        else:
            wanted = R0
        report.check(f"macro {name} orientation", macro["orient"] == wanted,
                     f"{macro['orient']}, {wanted} required (R0 is N, MY is FN)")
        given = macro["halo"] or [0, 0, 0, 0]
        report.check(f"macro {name} halo", min(given) >= halo - 1e-6,
                     f"{given}, at least {halo} um on every side")

    names = sorted(boxes)
    overlaps = [(a, b) for i, a in enumerate(names) for b in names[i + 1:]
                if boxes[a][0] < boxes[b][2] and boxes[b][0] < boxes[a][2]
                and boxes[a][1] < boxes[b][3] and boxes[b][1] < boxes[a][3]]
    report.check("macro overlaps", not overlaps, f"{len(overlaps)} overlapping pairs")

    intruders = []
    for name, cell in cells.items():
        if cell["x"] is None:
            continue
        width, height = sizes[cell["master"]]
        if cell["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        for macro, box in boxes.items():
            if (cell["x"] < box[2] + halo - 1e-6 and cell["x"] + width > box[0] - halo + 1e-6
                    and cell["y"] < box[3] + halo - 1e-6 and cell["y"] + height > box[1] - halo + 1e-6):
                intruders.append((name, macro))
    report.check("macro keep-outs", not intruders,
                 f"{len(intruders)} cells within {halo} um of a macro"
                 + (f", first {intruders[0][0]} at {intruders[0][1]}" if intruders else ""))

    unplaced = [name for name, cell in cells.items() if cell["status"] == "UNPLACED"]
    report.check("placement", not unplaced, f"{len(unplaced)} unplaced cells")

    # PINS
    top_layer = limits["routing"]["top_layer"]
    pin_top = core_y1 + float(settings["pin_band"]) * band_height
    side_layer = settings["pin_layer_side"]
    end_layer = settings["pin_layer_end"]
    signal_pins = {name: pin for name, pin in pins.items() if not pin["special"]}
    wrong_edge, too_high, wrong_layer, unknown = [], [], [], []
    for name, pin in sorted(signal_pins.items()):
        edges = [edge for edge, pattern in EDGE_PORTS.items() if re.fullmatch(pattern, name)]
        if not edges:
            unknown.append(name)
            continue
        edge = edges[0]
        x, y = pin["x"], pin["y"]
        at = {"west": abs(x - die[0]) < 0.5, "east": abs(x - die[2]) < 0.5,
              "south": abs(y - die[1]) < 0.5, "north": abs(y - die[3]) < 0.5}
        if not at[edge]:
            wrong_edge.append(f"{name} ({x:.2f}, {y:.2f})")
        if edge != "north":
            top = y + max(shape[3] for shape in pin["shapes"])
            if top > pin_top + 1e-6:
                too_high.append(f"{name} at {top - core_y1:.2f} um")
        wanted = side_layer if edge in ("west", "east") else end_layer
        if pin["layers"] != [wanted]:
            wrong_layer.append(f"{name} on {pin['layers']}")
    report.check("pin names", not unknown, f"{len(unknown)} ports with no edge: {unknown[:5]}")
    report.check("pin edges", not wrong_edge, f"{len(wrong_edge)} pins off their edge {wrong_edge[:5]}")
    report.check("pin band", not too_high,
                 f"{len(too_high)} west, east or south pins above {float(settings['pin_band']):.0%} "
                 f"of the core height {too_high[:5]}")
    report.check("pin layers", not wrong_layer,
                 f"{len(wrong_layer)} pins off {side_layer} (west, east) or {end_layer} (north, south) "
                 f"{wrong_layer[:5]}")

    # REVISION B
    # Every west, east and south pin has revision A's layer, place and shape,
    # the north pins keep their order along the edge, and no macro moved.
    if args.reference:
        _, _, reference_components, reference_pins, _, _ = reference
        def edge_of(name):
            return next((edge for edge, pattern in EDGE_PORTS.items() if re.fullmatch(pattern, name)), None)

        kept, moved_pins = 0, []
        for name, pin in sorted(reference_pins.items()):
            if pin["special"] or edge_of(name) in (None, "north"):
                continue
            mine = pins.get(name)
            if mine and all(mine[key] == pin[key] for key in ("x", "y", "layers", "shapes")):
                kept += 1
            else:
                moved_pins.append(f"{name} ({pin['x']:.3f}, {pin['y']:.3f}) -> "
                                  + (f"({mine['x']:.3f}, {mine['y']:.3f})" if mine else "missing"))
        report.check("revision A's pins kept", kept > 0 and not moved_pins,
                     f"{kept} west, east and south pins where revision A has them, "
                     f"{len(moved_pins)} moved {moved_pins[:3]}")

        def north_order(pin_table):
            north = [(pin["x"], name) for name, pin in pin_table.items()
                     if not pin["special"] and edge_of(name) == "north"]
            return [name for _, name in sorted(north)]
        reference_order, order = north_order(reference_pins), north_order(pins)
        report.check("north pin order", order == reference_order and len(order) > 0,
                     f"{len(order)} north pins, in revision A's order" if order == reference_order
                     else f"order differs from revision A's at {next((a, b) for a, b in zip(reference_order, order) if a != b)}")

        moved_macros = []
        for name, macro in sorted(reference_components.items()):
            if macro["master"] not in (settings["table_macro"], settings["bank_macro"]):
                continue
            mine = components.get(name)
            if not mine or (mine["x"], mine["y"], mine["orient"]) != (macro["x"], macro["y"], macro["orient"]):
                moved_macros.append(name)
        report.check("macros unmoved", not moved_macros and len(macros) == 18,
                     f"{len(moved_macros)} of 18 macros away from revision A's place {moved_macros[:3]}")

    # RELEASE PINS
    check_release_pins(report, args.release_pins, args.def_file, args.variant)
    check_pin_order(report, args.order_pins, args.def_file, args.variant)

    # ROUTING LAYERS
    limit = layer_number(top_layer)
    for kind in ("signal_layers", "clock_layers"):
        low, high = settings[kind].split("-")
        report.check(f"flow {kind}", layer_number(high) <= limit,
                     f"{settings[kind]}, signals at most {top_layer}")
    high_pins = [name for name, pin in signal_pins.items()
                 if any(layer_number(layer) > limit for layer in pin["layers"])]
    high_wires = [name for name, layers in routed_layers.items()
                  if name in nets and any(layer_number(layer) > limit for layer in layers)]
    report.check("signal layers in the layout", not high_pins and not high_wires,
                 f"{len(high_pins)} pins and {len(high_wires)} nets above {top_layer}")

    # SCAN CHAINS
    pins_of_net = nets
    net_of = {}
    for net, members in nets.items():
        for owner, pin in members:
            net_of[(owner, pin)] = net

    def direction(owner, pin):
        if owner == "PIN":
            return "PORT"
        return directions[components[owner]["master"]].get(pin, "INPUT")

    def driver(net):
        for owner, pin in pins_of_net.get(net, []):
            if owner == "PIN":
                if pin in signal_pins and signal_pins[pin]["direction"] == "INPUT":
                    return ("PIN", pin)
            elif direction(owner, pin) == "OUTPUT":
                return (owner, pin)
        return None

    def source(net, through):
        """Walk back from a net through buffers (and clock cells) to its source."""
        for _ in range(1000):
            found = driver(net)
            if found is None or found[0] == "PIN":
                return found
            owner = found[0]
            master = components[owner]["master"]
            match = through.match(master)
            if not match:
                return found
            net = net_of.get((owner, "CLK" if match.group(1) == "ICG" else "A"))
        return None

    # Spare flops have their clock and inputs tied and stay off the chains,
    # so they are counted apart from the chained flops
    scan_flops = {name for name, c in components.items() if c["master"].startswith("SDFH")}
    spares = {name for name in scan_flops if SPARE.match(name)}
    flops = scan_flops - spares
    plain = [name for name, c in components.items() if re.match(r"DFF|DHL|DLL", c["master"])
             and not name.startswith("scan_lockup")]
    report.check("scan flops", not plain and flops,
                 f"{len(flops)} scan flops, {len(plain)} non-scan flops or latches {plain[:3]}")

    domain = {}
    for flop in flops:
        root = source(net_of.get((flop, "CLK")), CLOCK_THROUGH)
        domain[flop] = root[1] if root and root[0] == "PIN" else None
    undetermined = [flop for flop, root in domain.items() if root not in ("clk", "hclk")]
    report.check("flop clocks", not undetermined,
                 f"{len(undetermined)} scan flops not clocked from clk or hclk {undetermined[:3]}")

    def first_stage(flop):
        """A flop with the other domain's flop or an asynchronous port within three gates of D."""
        nets = [net_of.get((flop, "D"))]
        for _ in range(3):
            inputs = []
            for net in nets:
                found = driver(net)
                if found is None:
                    continue
                owner, _pin = found
                if owner == "PIN":
                    if _pin in ASYNC_PORTS:
                        return True
                    continue
                if owner in domain:
                    if domain[owner] != domain[flop]:
                        return True
                    continue
                master = components[owner]["master"]
                if master in (settings["table_macro"], settings["bank_macro"]) or re.match(
                        r"DLL|DHL|ICG|SDF|DFF", master):
                    continue
                inputs += [net_of.get((owner, pin)) for pin, kind in directions[master].items()
                           if kind == "INPUT" and (owner, pin) in net_of]
            nets = inputs
        return False

    def next_links(net):
        """Scan inputs, lockup latches and scan outputs that a net reaches through buffers."""
        links, queue, seen = [], [net], set()
        while queue:
            current = queue.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            for owner, pin in pins_of_net.get(current, []):
                if owner == "PIN":
                    if pin.startswith("scan_out"):
                        links.append(("PIN", pin))
                    continue
                master = components[owner]["master"]
                if pin == "SI" and owner in scan_flops:
                    links.append((owner, pin))
                elif pin == "D" and master.startswith("DLL"):
                    links.append((owner, pin))
                elif pin == "A" and PASS_THROUGH.match(master):
                    queue.append(net_of.get((owner, "Y")))
        return links

    count = int(settings["scan_chains"])
    lengths, lockups, visited, problems = [], 0, set(), []
    for chain in range(count):
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        length, order, ended = 0, [], None
        for _ in range(len(components) + 10):
            links = next_links(net)
            if len(links) != 1:
                problems.append(f"chain {chain} forks or stops after {length} flops ({len(links)} links)")
                break
            owner, pin = links[0]
            if owner == "PIN":
                ended = pin
                break
            if owner in visited:
                problems.append(f"chain {chain} meets {owner} twice")
                break
            visited.add(owner)
            if components[owner]["master"].startswith("DLL"):
                order.append(("lockup", owner))
                lockups += 1
                net = net_of.get((owner, "Q"))
                continue
            order.append(("flop", owner))
            length += 1
            net = net_of.get((owner, "QN"))
        lengths.append(length)
        if ended != f"scan_out[{chain}]":
            problems.append(f"chain {chain} ends at {ended}, not scan_out[{chain}]")

        # hclk flops first, then one lockup latch, then clk flops
        kinds = []
        for kind, owner in order:
            label = "lockup" if kind == "lockup" else domain.get(owner)
            if not kinds or kinds[-1] != label:
                kinds.append(label)
        if kinds not in (["clk"], ["hclk"], ["hclk", "lockup", "clk"]):
            problems.append(f"chain {chain} runs through {' > '.join(map(str, kinds))}")
        flops_in_order = [owner for kind, owner in order if kind == "flop"]
        if flops_in_order and first_stage(flops_in_order[-1]):
            problems.append(f"chain {chain} ends on synchronizer first stage {flops_in_order[-1]}")
        print(f"INFO chain {chain}: {length} flops, "
              f"{sum(1 for k, o in order if k == 'flop' and domain.get(o) == 'hclk')} on hclk, "
              f"{sum(1 for k, o in order if k == 'lockup')} lockup")

    # SPARE FLOPS
    tied = []
    for flop in sorted(spares):
        found = driver(net_of.get((flop, "CLK")))
        if found and found[0] != "PIN" and components[found[0]]["master"].startswith("TIE"):
            tied.append(flop)
    report.check("spare flops", len(tied) == len(spares) and not spares & visited,
                 f"{len(spares)} spare flops, {len(tied)} with a tied clock, {len(spares & visited)} on a chain")

    missing = flops - visited
    report.check("scan chain count", len(lengths) == count == 8, f"{len(lengths)} chains, 8 required")
    report.check("scan chain balance", lengths and max(lengths) - min(lengths) <= 1,
                 f"lengths {min(lengths)} to {max(lengths)}")
    report.check("scan coverage", not missing, f"{len(missing)} scan flops on no chain")
    report.check("scan chain structure", not problems, "; ".join(problems[:5]) or
                 f"{lockups} lockup latches, every chain from scan_in[i] to scan_out[i]")

    print(f"{report.failures} failed" if report.failures else "floorplan and scan checks passed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
