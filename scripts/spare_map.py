#!/usr/bin/env python3

import argparse
import math
import os
import re
import sys

# CLUSTER MIX
# The kit has no 2:1 multiplexer, so AO22 takes its place: with one of the
# cluster's inverters on the select it gives Y = S ? B : A.
MIX = [
    ("nand0", "NAND2x1"), ("nand1", "NAND2x1"),
    ("nor0", "NOR2x1"), ("nor1", "NOR2x1"),
    ("inv0", "INVx1"), ("inv1", "INVx1"),
    ("aoi22", "AOI22x1"), ("oai22", "OAI22x1"),
    ("xor", "XOR2x1"),
    ("buf0", "BUFx2"), ("buf1", "BUFx2"),
    ("mux", "AO22x1"),
    ("flop", "SDFHx1"),
]
TIE = ("tie", "TIELOx1")
FLAVOR = "_ASAP7_75t_R"

GRID = (10, 5)          # columns and rows, 1% of release 1.2's placed cells
PIN_BAND = 4.32         # um along every core edge, where the port buffers sit
FOOTPRINT = (5.4, 4)    # cluster width in um and height in rows
SEARCH = 40.0           # um around a grid point for a free footprint

FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def read_lef(paths):
    """Width and height of every cell and macro by master name."""
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            match = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_def(path):
    """Core, rows, macro keep-outs, placement blockages and placed cells of a DEF."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = []
    for x, y, count, step in re.findall(
            r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        rows.append((int(y) / units, int(x) / units, (int(x) + int(count) * int(step)) / units))
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    keepouts, cells = [], 0
    for item in components.split(";"):
        fields = item.split()
        if len(fields) < 3 or fields[0] != "-":
            continue
        halo = re.search(r"\+ HALO (?:SOFT )?(\d+) (\d+) (\d+) (\d+)", item)
        if halo:
            place = re.search(r"\( (-?\d+) (-?\d+) \) (\w+)", item)
            keepouts.append((fields[1], fields[2], int(place.group(1)) / units, int(place.group(2)) / units,
                             place.group(3), [int(value) / units for value in halo.groups()]))
        elif not FILL.match(fields[2]):
            cells += 1
    blockages = [tuple(int(value) / units for value in box) for box in re.findall(
        r"- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)]
    return rows, keepouts, blockages, cells


class Floor:
    """Row intervals that can take a spare cluster, clear of macros, halos, blockages and the pin band."""

    def __init__(self, rows, keepouts, blockages, sizes, row_height):
        self.row_height = row_height
        self.x1 = min(row[1] for row in rows)
        self.x2 = max(row[2] for row in rows)
        self.y1 = min(row[0] for row in rows)
        self.y2 = max(row[0] for row in rows) + row_height
        boxes = list(blockages)
        for name, master, x, y, orient, halo in keepouts:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append((x - halo[0], y - halo[1], x + width + halo[2], y + height + halo[3]))
        self.lines = {}
        for y, x1, x2 in rows:
            if y < self.y1 + PIN_BAND - 1e-6 or y + row_height > self.y2 - PIN_BAND + 1e-6:
                continue
            pieces = [(max(x1, self.x1 + PIN_BAND), min(x2, self.x2 - PIN_BAND))]
            for bx1, by1, bx2, by2 in boxes:
                if by1 < y + row_height - 1e-6 and by2 > y + 1e-6:
                    pieces = [part for a, b in pieces for part in ((a, min(b, bx1)), (max(a, bx2), b))
                              if part[1] - part[0] > 1e-6]
            self.lines.setdefault(round(y / row_height), []).extend(pieces)

    def free(self, x, line):
        """True if the footprint from x to x + width on rows line to line + height fits."""
        width, height = FOOTPRINT
        return all(any(a <= x + 1e-6 and x + width <= b + 1e-6 for a, b in self.lines.get(line + k, []))
                   for k in range(height))

    def place(self, x, y, site_width):
        """The free footprint nearest to centre (x, y): lower left corner, distance in um, and whether it moved."""
        width, height = FOOTPRINT
        centre_x = site_width * round((x - width / 2) / site_width)
        centre_line = round((y - height * self.row_height / 2) / self.row_height)
        if self.free(centre_x, centre_line):
            return centre_x, centre_line * self.row_height, math.hypot(
                centre_x + width / 2 - x, centre_line * self.row_height + height * self.row_height / 2 - y), False
        best = None
        lines = range(round((y - SEARCH) / self.row_height), round((y + SEARCH) / self.row_height) + 1)
        steps = int(SEARCH / site_width)
        for line in lines:
            corner_y = line * self.row_height
            dy = corner_y + height * self.row_height / 2 - y
            for step in range(-steps, steps + 1):
                corner_x = centre_x + step * site_width
                distance = math.hypot(corner_x + width / 2 - x, dy)
                if best and distance >= best[0] - 1e-9:
                    continue
                if self.free(corner_x, line):
                    best = (distance, corner_x, corner_y)
        if best is None:
            raise SystemExit(f"spare_map: no free footprint within {SEARCH} um of ({x:.2f}, {y:.2f})")
        return best[1], best[2], best[0], True


def cluster_cells(widths, corner_x, corner_y, row_height):
    """Target points of the cluster's cells, dealt over the footprint's rows with a cell width between them."""
    width, height = FOOTPRINT
    cursors = [corner_x] * height
    points = []
    for role, master in [TIE] + MIX:
        row = min(range(height), key=lambda k: cursors[k])
        points.append((role, master + FLAVOR, cursors[row], corner_y + row * row_height))
        cursors[row] += 2 * widths[master + FLAVOR]
    if max(cursors) > corner_x + width + 2 * max(widths.values()):
        raise SystemExit("spare_map: the cluster does not fit its footprint")
    return points


def write_map(args):
    """The map itself: cluster names on a fixed grid, the mix and the tie of each cell."""
    columns, rows = GRID
    with open(args.output, "w") as stream:
        stream.write("# Generated by scripts/spare_map.py map\n")
        stream.write("cluster,row,column,instance,master,tie\n")
        for row in range(rows):
            for column in range(columns):
                name = f"r{row}c{column}"
                for role, master in [TIE] + MIX:
                    tie = "" if role == TIE[0] else f"spare_{name}_{TIE[0]}"
                    stream.write(f"{name},{row},{column},spare_{name}_{role},{master}{FLAVOR},{tie}\n")
    print(f"wrote {rows * columns} clusters of {len(MIX) + 1} cells to {args.output}")
    return 0


def read_map(path):
    lines = [line for line in open(path).read().splitlines() if line and not line.startswith("#")]
    header = lines[0].split(",")
    for column in ("cluster", "row", "column", "instance", "master", "tie"):
        if column not in header:
            raise SystemExit(f"spare_map: {path} has no column {column}")
    return [dict(zip(header, line.split(","))) for line in lines[1:]]


def place_map(args):
    """Target points of every spare cell on one layout's floor, from its rows, macros and blockages."""
    sizes = read_lef(args.lef)
    widths = {name: size[0] for name, size in sizes.items()}
    site_width, row_height = 0.054, 0.27
    rows, keepouts, blockages, _ = read_def(args.floor)
    floor = Floor(rows, keepouts, blockages, sizes, row_height)
    entries = read_map(args.map)
    grid_rows = 1 + max(int(entry["row"]) for entry in entries)
    grid_columns = 1 + max(int(entry["column"]) for entry in entries)
    pitch_x = (floor.x2 - floor.x1) / grid_columns
    pitch_y = (floor.y2 - floor.y1) / grid_rows
    print(f"core {floor.x2 - floor.x1:.2f} x {floor.y2 - floor.y1:.2f} um, {len(keepouts)} macros, "
          f"grid {grid_columns} x {grid_rows}, pitch {pitch_x:.2f} x {pitch_y:.2f} um")

    places, moves = {}, []
    for entry in entries:
        name = entry["cluster"]
        if name in places:
            continue
        x = floor.x1 + (int(entry["column"]) + 0.5) * pitch_x
        y = floor.y1 + (int(entry["row"]) + 0.5) * pitch_y
        corner_x, corner_y, moved, blocked = floor.place(x, y, site_width)
        if blocked:
            moves.append(f"{name} {moved:.1f} um")
        points = {f"spare_{name}_{role}": (master, cell_x, cell_y)
                  for role, master, cell_x, cell_y in cluster_cells(widths, corner_x, corner_y, row_height)}
        places[name] = (points, moved)
    print(f"{len(moves)} clusters moved off a macro, halo, blockage or pin band: {', '.join(moves)}")

    with open(args.output, "w") as stream:
        stream.write(f"# Generated by scripts/spare_map.py place from {args.map} and {args.floor}\n")
        stream.write("cluster,instance,master,tie,x_um,y_um,moved_um\n")
        for entry in entries:
            points, moved = places[entry["cluster"]]
            if entry["instance"] not in points or points[entry["instance"]][0] != entry["master"]:
                raise SystemExit(f"spare_map: {entry['instance']} {entry['master']} is not in the cluster mix")
            _, x, y = points[entry["instance"]]
            stream.write(f"{entry['cluster']},{entry['instance']},{entry['master']},{entry['tie']},"
                         f"{x:.3f},{y:.3f},{moved:.2f}\n")
    print(f"wrote {len(entries)} cells in {len(places)} clusters to {args.output}")
    return 0


def main():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
    parser = argparse.ArgumentParser(description="Write the spare cell map, or place it on one layout's floor.")
    commands = parser.add_subparsers(dest="command", required=True)
    mapping = commands.add_parser("map", help="write the map: clusters, mix and ties")
    mapping.add_argument("--output", default="eco/spare_cells.csv")
    placing = commands.add_parser("place", help="target points of the map's cells on a floorplan DEF")
    placing.add_argument("--map", default="eco/spare_cells.csv")
    placing.add_argument("--floor", required=True, help="DEF with the rows, macros and blockages")
    placing.add_argument("--output", required=True)
    placing.add_argument("--lef", nargs="+", default=[
        f"{platform}/lef/asap7sc7p5t_28_R_1x_220121a.lef",
        f"{platform}/lef/fakeregfile_64x64.lef", f"{platform}/lef/fakeregfile_32x46.lef"])
    args = parser.parse_args()
    return write_map(args) if args.command == "map" else place_map(args)


if __name__ == "__main__":
    sys.exit(main())
