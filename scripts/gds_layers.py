import argparse
import re
import resource
import sys
import time
from pathlib import Path

import klayout.db as db


class Refusal(Exception):
    pass


# LAYER NAMES

def read_layer_names(path):
    names = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            if len(fields) != 4 or not (fields[2].isdigit() and fields[3].isdigit()):
                raise Refusal(f"layer map {path}: unparsed line: {line.strip()}")
            name, purpose, layer, datatype = fields
            names[(int(layer), int(datatype))] = f"{name}.{purpose}"
    if not names:
        raise Refusal(f"layer map {path} names no layer")
    return names


# LAYOUTS

def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(str(path))
    except Exception as error:
        raise Refusal(f"cannot read {path}: {error}")
    return layout


def top_cell(layout, path, name):
    if name:
        cell = layout.cell(name)
        if cell is None:
            raise Refusal(f"{path} has no cell {name}")
        return cell
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Refusal(f"{path} has {len(tops)} top cells, give --top")
    return tops[0]


def layer_indexes(layout):
    return {(info.layer, info.datatype): index
            for index in layout.layer_indexes()
            for info in [layout.get_info(index)]}


def has_texts(layout, index):
    return any(next(iter(cell.shapes(index).each(db.Shapes.STexts)), None) is not None
               for cell in layout.each_cell())


# GEOMETRY

class Difference(db.TileOutputReceiver):
    def __init__(self):
        super().__init__()
        self.area = 0
        self.box = db.Box()
        self.tiles = 0

    def put(self, ix, iy, tile, region, dbu, clip):
        self.tiles += 1
        self.area += region.area()
        self.box += region.bbox()


def compare_geometry(layouts, tops, keys, tile, threads):
    # Flat XOR in tiles, every layer in one pass. On this design a deep
    # (hierarchical) XOR took about ten minutes, because the top cell holds
    # over a million via and filler instances next to the routing.
    processor = db.TilingProcessor()
    processor.dbu = layouts[0].dbu
    processor.frame = tops[0].dbbox() + tops[1].dbbox()
    processor.tile_size(tile, tile)
    processor.threads = threads
    empty = db.Region()
    differences = {}
    script = []
    for number, key in enumerate(keys):
        for side, layout, top in zip("ab", layouts, tops):
            index = layer_indexes(layout).get(key)
            if index is None:
                processor.input(f"{side}{number}", empty)
            else:
                processor.input(f"{side}{number}", top.begin_shapes_rec(index))
        differences[key] = Difference()
        processor.output(f"o{number}", differences[key])
        script.append(f"_output(o{number}, (a{number} ^ b{number}) & _tile)")
    processor.queue(";".join(script))
    processor.execute("GDS layer XOR")
    return differences


# LABELS

def label_markers(layout, top, key):
    index = layer_indexes(layout).get(key)
    if index is None:
        return db.Region()
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    return db.Texts(shapes).polygons(1, "text")


def compare_labels(layouts, tops, key):
    # Each label becomes a small box carrying its string, so a label that
    # moved or was renamed is left over on one side
    reference, new = (label_markers(layout, top, key) for layout, top in zip(layouts, tops))
    same = db.PropertyConstraint.SamePropertiesConstraint
    return reference.not_(new, same).count() + new.not_(reference, same).count()


# REPORT

def layer_label(key, names):
    return f"{names.get(key, 'unnamed')} ({key[0]}/{key[1]})"


def compare(args, lines):
    names = read_layer_names(args.layer_map)
    try:
        allowed = re.compile(args.allow)
    except re.error as error:
        raise Refusal(f"--allow {args.allow!r}: {error}")

    paths = (args.reference, args.new)
    layouts = [read_layout(path) for path in paths]
    tops = [top_cell(layout, path, args.top) for layout, path in zip(layouts, paths)]
    for path, layout, top in zip(paths, layouts, tops):
        lines.append(f"{path}: top cell {top.name}, {layout.cells()} cells, bbox {top.dbbox()} um")
    if layouts[0].dbu != layouts[1].dbu:
        raise Refusal(f"database units differ: {layouts[0].dbu} and {layouts[1].dbu} um")
    if tops[0].name != tops[1].name:
        raise Refusal(f"top cells differ: {tops[0].name} and {tops[1].name}")
    if tops[0].dbbox() != tops[1].dbbox():
        raise Refusal(f"top cell bounding boxes differ: {tops[0].dbbox()} and {tops[1].dbbox()} um")

    keys = sorted(set(layer_indexes(layouts[0])) | set(layer_indexes(layouts[1])))
    if not keys:
        raise Refusal("no layer to compare")
    start = time.time()
    differences = compare_geometry(layouts, tops, keys, args.tile, args.threads)
    tiles = max(difference.tiles for difference in differences.values())
    missed = [key for key in keys if differences[key].tiles != tiles or tiles == 0]
    if missed:
        raise Refusal("layers not compared in every tile: " + ", ".join(layer_label(key, names) for key in missed))
    geometry_time = time.time() - start

    start = time.time()
    labelled = [key for key in keys
                if any(key in layer_indexes(layout) and has_texts(layout, layer_indexes(layout)[key])
                       for layout in layouts)]
    labels = {key: compare_labels(layouts, tops, key) for key in labelled}
    lines.append(f"geometry {geometry_time:.0f} s in {tiles} tiles, labels {time.time() - start:.0f} s")

    dbu = layouts[0].dbu
    differing = [key for key in keys if differences[key].area > 0 or labels.get(key, 0) > 0]
    refused = [key for key in differing
               if key not in names or not allowed.fullmatch(names[key])]
    lines.append(f"allowed: {args.allow}")
    lines.append(f"layers compared: {len(keys)} ({len(labelled)} with labels), differing: {len(differing)}")
    if differing:
        lines.append("")
        lines.append(f"{'layer':<16} {'GDS':>7} {'XOR area um2':>14} {'labels':>7}  {'allowed':<8} {'extent um'}")
        for key in differing:
            extent = differences[key].box.to_dtype(dbu) if differences[key].area else ""
            lines.append(f"{names.get(key, 'unnamed'):<16} {key[0]:>3}/{key[1]:<3} "
                         f"{differences[key].area * dbu * dbu:>14.6f} "
                         f"{labels.get(key, 0) if key in labels else '-':>7}  "
                         f"{'no' if key in refused else 'yes':<8} {extent}")
        lines.append("")
    return differing, refused, names


def main():
    parser = argparse.ArgumentParser(
        description="Compare two GDS files of one top cell layer by layer, flattened.")
    parser.add_argument("reference", type=Path, help="GDS of the previous release")
    parser.add_argument("new", type=Path, help="GDS of the new release")
    parser.add_argument("--layer-map", type=Path, required=True,
                        help="the kit's stream layer map (name, purpose, layer, datatype)")
    parser.add_argument("--allow", default="(?!)",
                        help="layers allowed to differ, matched against NAME.purpose (default: none)")
    parser.add_argument("--top", help="top cell, when a file holds more than one")
    parser.add_argument("--report", type=Path)
    parser.add_argument("--tile", type=float, default=20.0, help="tile size in um")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    start = time.time()
    lines = []
    try:
        differing, refused, names = compare(args, lines)
        if refused:
            verdict = "FAIL: layers outside the allowed set differ: " + \
                ", ".join(layer_label(key, names) for key in refused)
        elif differing:
            verdict = "PASS: differing layers, all allowed: " + \
                ", ".join(layer_label(key, names) for key in differing)
        else:
            verdict = "PASS: no layer differs"
    except Refusal as error:
        verdict = f"FAIL: {error}"
    except Exception as error:
        verdict = f"FAIL: comparison stopped: {type(error).__name__}: {error}"
    peak = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1e6
    lines.append(f"run time {time.time() - start:.0f} s, peak memory {peak:.1f} GB")
    lines.append(verdict)

    print("\n".join(lines))
    if args.report:
        args.report.parent.mkdir(parents=True, exist_ok=True)
        args.report.write_text("\n".join(lines) + "\n")
    sys.exit(0 if verdict.startswith("PASS") else 1)


if __name__ == "__main__":
    main()
