import argparse
import sys
from pathlib import Path

import klayout.db as db


def find_component(def_path, name):
    units = None
    in_components = False
    entry = []
    with open(def_path) as stream:
        for line in stream:
            tokens = line.split()
            if not tokens:
                continue
            if tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(tokens[3])
            elif tokens[0] == "COMPONENTS":
                in_components = True
            elif tokens[:2] == ["END", "COMPONENTS"]:
                break
            elif in_components:
                entry += tokens
                if entry[-1] != ";":
                    continue
                if entry[1] == name:
                    place = next(i for i, token in enumerate(entry) if token in ("PLACED", "FIXED"))
                    x, y = int(entry[place + 2]), int(entry[place + 3])
                    return entry[2], x / units, y / units
                entry = []
    sys.exit(f"{def_path}: no placed component {name}")


def main():
    parser = argparse.ArgumentParser(
        description="Copy a GDS with one top-level cell instance, found by its DEF name, moved.")
    parser.add_argument("gds", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--def", dest="def_file", type=Path, required=True,
                        help="the DEF the GDS was streamed from")
    parser.add_argument("--instance", required=True)
    parser.add_argument("--dx", type=float, default=0.0, help="um")
    parser.add_argument("--dy", type=float, default=0.0, help="um")
    args = parser.parse_args()

    master, x, y = find_component(args.def_file, args.instance)
    layout = db.Layout()
    layout.read(str(args.gds))
    top = layout.top_cell()
    cell = layout.cell(master)
    if cell is None:
        sys.exit(f"{args.gds}: no cell {master}")

    # The DEF gives the lower left corner of the placed cell boundary
    boundary = layout.find_layer(100, 0)
    if boundary is None or cell.bbox(boundary).empty():
        boundary = None
    corner = db.Point(round(x / layout.dbu), round(y / layout.dbu))
    matches = [instance for instance in top.each_inst()
               if instance.cell_index == cell.cell_index()
               and (instance.bbox(boundary) if boundary is not None else instance.bbox()).p1 == corner]
    if len(matches) != 1:
        sys.exit(f"{args.gds}: {len(matches)} instances of {master} at ({x}, {y}) um")

    matches[0].transform(db.DTrans(db.DVector(args.dx, args.dy)))
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    args.output.parent.mkdir(parents=True, exist_ok=True)
    layout.write(str(args.output), options)
    print(f"{args.instance} ({master}) at ({x}, {y}) moved by ({args.dx}, {args.dy}) um in {args.output}")


if __name__ == "__main__":
    main()
