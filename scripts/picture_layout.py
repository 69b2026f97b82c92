import re
import sys

import pya

# Variables come from klayout -rd NAME=VALUE
# def_file, lef_files, image_file, width, style (full, small, eco or metal)
# The metal style also takes marked_file (used spares, one a line),
# nets_file (touched nets, one a line), registers (instance names) and title
small = style == "small"
eco = style == "eco"
metal = style == "metal"

# READER
# Signal wires and the supply grid go to layers of their own, so that each
# can be drawn in its own style. Cells are read empty, since their pins and
# rails would only darken the picture.
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lef_files.split()
lefdef.read_lef_with_def = False
lefdef.produce_routing = True
lefdef.routing_suffix = ""
lefdef.routing_datatype = 0
lefdef.produce_special_routing = True
lefdef.special_routing_suffix = ".GRID"
lefdef.special_routing_datatype = 10
lefdef.produce_pins = True
lefdef.pins_suffix = ".PIN"
lefdef.pins_datatype = 2
lefdef.produce_via_geometry = False
lefdef.produce_lef_pins = False
lefdef.produce_obstructions = False
lefdef.produce_blockages = False
lefdef.produce_cell_outlines = False
lefdef.produce_labels = False
lefdef.produce_lef_labels = False
lefdef.produce_fills = False
lefdef.produce_regions = False
lefdef.produce_placement_blockages = False
lefdef.instance_property_name = "NAME"
# The metal picture tells the touched nets' wires from the others by name
if metal:
    lefdef.net_property_name = "NET"

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# MACRO OUTLINES AND NAMES
# Register files are found by master, and their outline is the LEF size
# placed by the instance's transformation. Banks are labelled by bank and
# set, the tables by link.
sizes = {}
cell_sizes = {}
for lef in lefdef.lef_files:
    with open(lef) as text:
        for master, size_x, size_y in re.findall(r"MACRO\s+(\S+)\s.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text.read(), re.S):
            box = pya.DBox(0, 0, float(size_x), float(size_y))
            if master.startswith("fakeregfile"):
                sizes[master] = box
            else:
                cell_sizes[master] = box

outline = layout.layer(pya.LayerInfo("MACRO"))
names = layout.layer(pya.LayerInfo("NAME"))
name_grounds = layout.layer(pya.LayerInfo("NAME_GROUND"))
macros = 0
for instance in top.each_inst():
    master = instance.cell.name
    if master not in sizes:
        continue
    box = sizes[master].transformed(instance.dcplx_trans)
    top.shapes(outline).insert(box)
    name = instance.property("NAME") or ""
    bank = re.match(r"u_bank(\d)\.u_set(\d)", name)
    table = re.match(r"u_split(\d)\.u_table", name)
    if bank:
        label = f"B{bank.group(1)}.{bank.group(2)}"
    elif table:
        label = f"T{table.group(1)}"
    else:
        label = ""
    if label and not small:
        glyphs = pya.TextGenerator.default_generator().text(label, layout.dbu, 3.0)
        glyphs.transform(pya.Trans(pya.Trans.R90))
        centre = box.to_itype(layout.dbu).center() - glyphs.bbox().center()
        glyphs.move(centre)
        top.shapes(names).insert(glyphs)
        top.shapes(name_grounds).insert(glyphs.bbox().enlarged(int(0.4 / layout.dbu), int(0.4 / layout.dbu)))
    macros += 1
if macros == 0:
    print("PICTURE no register file found in the DEF")
    sys.exit(1)

# ECO CELLS
# The release 1.2 picture marks the new logic of the functional ECO and
# the spare cells by their names. The release 1.1 timing ECO's buffers
# (eco_hold, eco_slew) are not marked.
marked = {"ECO": 0, "SPARE": 0}
if eco:
    for instance in top.each_inst():
        name = instance.property("NAME") or ""
        new_logic = name.startswith(("eco_jet_", "eco_id_", "eco_rounding_"))
        kind = "ECO" if new_logic else "SPARE" if name.startswith("spare_") else ""
        if not kind or instance.cell.name not in cell_sizes:
            continue
        box = cell_sizes[instance.cell.name].transformed(instance.dcplx_trans)
        top.shapes(layout.layer(pya.LayerInfo(kind))).insert(box.enlarged(0.3, 0.3))
        marked[kind] += 1
    if marked["ECO"] == 0 or marked["SPARE"] == 0:
        print(f"PICTURE no ECO or spare cells found in the DEF: {marked}")
        sys.exit(1)

# The die comes from the DEF header, since the drawn shapes can stop short
# of its edge
die_box = None
with open(def_file) as text:
    for line in text:
        units = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if units:
            def_units = int(units.group(1))
        area = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if area:
            corners = [int(value) / def_units for value in area.groups()]
            die_box = pya.DBox(*corners).to_itype(layout.dbu)
            break
if die_box is None:
    print(f"PICTURE no DIEAREA in {def_file}")
    sys.exit(1)
die = layout.layer(pya.LayerInfo("DIE"))
top.shapes(die).insert(die_box)

# METAL-ONLY EDIT
# The release 1.3 picture is a window around the edit: the used spares, the
# read-data registers and the touched nets' wires, with each spare cluster
# drawn again, magnified, beside it. Everything drawn is cut to the window,
# so that the title and legend sit on a clean margin.
if metal:
    with open(marked_file) as text:
        used_names = text.read().split()
    with open(nets_file) as text:
        touched_names = set(text.read().split())
    register_names = registers.split()
    if not used_names or not touched_names or not register_names:
        print("PICTURE empty list of spares, nets or registers")
        sys.exit(1)

    # Cells of the edit
    found = {}
    free_spares = {}
    cell_boxes = []
    for instance in top.each_inst():
        master = instance.cell.name
        if master not in cell_sizes:
            continue
        name = instance.property("NAME") or ""
        box = cell_sizes[master].transformed(instance.dcplx_trans)
        cell_boxes.append(box)
        if name in used_names or name in register_names:
            found[name] = box
        elif name.startswith("spare_"):
            free_spares[name] = box
    missing = [name for name in used_names + register_names if name not in found]
    if missing:
        print(f"PICTURE not in the DEF: {' '.join(missing)}")
        sys.exit(1)

    # Wires of the touched nets
    routing_layers = [f"M{level}" for level in range(1, 10) if layout.find_layer(pya.LayerInfo(f"M{level}")) is not None]
    touched_shapes = {name: pya.Region() for name in routing_layers}
    nets_seen = set()
    for name in routing_layers:
        for shape in top.shapes(layout.find_layer(pya.LayerInfo(name))).each():
            net = shape.property("NET")
            if net in touched_names:
                touched_shapes[name].insert(shape.polygon)
                nets_seen.add(net)
    missing = sorted(touched_names - nets_seen)
    if missing:
        print(f"PICTURE touched nets without wires: {' '.join(missing)}")
        sys.exit(1)

    # Spare clusters
    # A cluster's inset frames its used spares, and shows the free ones
    # that fall inside
    clusters = {}
    for name in used_names:
        cluster = re.match(r"spare_(r\d+c\d+)_", name)
        key = cluster.group(1) if cluster else name
        clusters[key] = clusters.get(key, pya.DBox()) + found[name]
    clusters = {key: box.enlarged(0.4, 0.3) for key, box in clusters.items()}

    # Window
    # The edit gets a 2 um margin, room for the register names on its left
    # and for the magnified clusters on its right, and is then widened to 3
    # by 2. The clusters are magnified 6 times, or less where their insets
    # would not fit one above the other.
    frame = pya.DBox()
    for box in found.values():
        frame += box
    for region in touched_shapes.values():
        if not region.is_empty():
            frame += region.bbox().to_dtype(layout.dbu)
    inset_spacing = 3.0
    free_height = frame.height() + 4.0 - 2.5 - inset_spacing * (len(clusters) - 1)
    magnification = max(1, min(6, int(free_height / sum(box.height() for box in clusters.values()))))
    inset_gap = 3.0
    inset_width = max(box.width() for box in clusters.values()) * magnification
    window = pya.DBox(frame.left - 7.0, frame.bottom - 2.0, frame.right + inset_gap + inset_width + 2.0, frame.top + 2.0)
    if window.width() < 1.5 * window.height():
        window = window.enlarged((1.5 * window.height() - window.width()) / 2, 0)
    else:
        window = window.enlarged(0, (window.width() / 1.5 - window.height()) / 2)
    clip = pya.Region(window.to_itype(layout.dbu))
    pixel = window.width() / int(width)

    # Drawn shapes by layer
    drawn = {name + ".NET": touched_shapes[name] & clip for name in routing_layers}
    drawn["WIRE"] = pya.Region()
    for name in routing_layers:
        for shape in top.shapes(layout.find_layer(pya.LayerInfo(name))).each_overlapping(clip.bbox()):
            if shape.property("NET") not in touched_names:
                drawn["WIRE"].insert(shape.polygon)
    drawn["WIRE"] &= clip
    drawn["CELL"] = pya.Region()
    for box in cell_boxes:
        if box.overlaps(window):
            drawn["CELL"].insert(box.to_itype(layout.dbu))
    drawn["CELL"] &= clip
    drawn["SPARE_FREE"] = pya.Region([box.to_itype(layout.dbu) for box in free_spares.values() if box.inside(window)])
    drawn["SPARE_USED"] = pya.Region([found[name].to_itype(layout.dbu) for name in used_names])
    drawn["REGISTER"] = pya.Region([found[name].to_itype(layout.dbu) for name in register_names])

    # Magnified clusters
    # Each cluster is drawn again at its own height on the right of the
    # edit, moved apart where two would overlap and kept inside the window.
    # What lies under an inset is cut away first.
    insets = []
    inset_left = frame.right + inset_gap
    for cluster, source in sorted(clusters.items(), key=lambda item: item[1].center().y):
        height = source.height() * magnification
        bottom = min(max(source.center().y - height / 2, window.bottom + 1.0), window.top - 1.5 - height)
        if insets:
            bottom = max(bottom, insets[-1][2].top + inset_spacing)
        insets.append((cluster, source, pya.DBox(inset_left, bottom, inset_left + source.width() * magnification, bottom + height)))
    ceiling = window.top - 1.5
    for position in reversed(range(len(insets))):
        cluster, source, target = insets[position]
        target = target.moved(0, min(0, ceiling - target.top))
        insets[position] = (cluster, source, target)
        ceiling = target.bottom - inset_spacing
    if insets[0][2].bottom < window.bottom:
        print("PICTURE the magnified spare clusters do not fit in the window")
        sys.exit(1)
    inset_area = pya.Region([target.to_itype(layout.dbu) for _, _, target in insets])
    magnified = {}
    for cluster, source, target in insets:
        source_box = source.to_itype(layout.dbu)
        shift = target.p1 - source.p1 * magnification
        transformation = pya.ICplxTrans(magnification, 0, False, shift.to_itype(layout.dbu))
        for name, region in drawn.items():
            magnified.setdefault(name, pya.Region())
            magnified[name] += (region & pya.Region(source_box)).transformed(transformation)
    for name in drawn:
        drawn[name] = (drawn[name] - inset_area) + magnified[name]
        top.shapes(layout.layer(pya.LayerInfo(name))).insert(drawn[name])

    # Macros and die cut to the window
    # A macro outline drawn as a frame would also outline the cut, so its
    # edge is made a ring of its own and the cut ring drawn solid
    macro_boxes = pya.Region(top.shapes(outline))
    macro_ring = (macro_boxes - macro_boxes.sized(-int(4 * pixel / layout.dbu)) & clip) - inset_area
    top.shapes(layout.layer(pya.LayerInfo("MACRO_EDGE"))).insert(macro_ring)
    top.shapes(outline).clear()
    macros_in_window = not macro_ring.is_empty()
    for name in ("NAME", "NAME_GROUND", "M4.PIN", "M5.PIN"):
        if layout.find_layer(pya.LayerInfo(name)) is None:
            continue
        shapes = top.shapes(layout.find_layer(pya.LayerInfo(name)))
        kept = (pya.Region(shapes) & clip) - inset_area
        shapes.clear()
        shapes.insert(kept)
    top.shapes(die).clear()
    top.shapes(die).insert(window.to_itype(layout.dbu))

    # Labels
    generator = pya.TextGenerator.default_generator()
    label_size = 14 * pixel
    leaders = layout.layer(pya.LayerInfo("LEADER"))
    inset_frames = layout.layer(pya.LayerInfo("INSET"))
    label_layer = layout.layer(pya.LayerInfo("LABEL"))
    label_grounds = layout.layer(pya.LayerInfo("LABEL_GROUND"))

    def add_label(text, x, y, size, align="left"):
        glyphs = generator.text(text, layout.dbu, size / 0.7)
        x -= glyphs.bbox().width() * layout.dbu * {"left": 0, "centre": 0.5, "right": 1}[align]
        glyphs.move(pya.DVector(x, y - size / 2).to_itype(layout.dbu))
        top.shapes(label_layer).insert(glyphs)
        top.shapes(label_grounds).insert(glyphs.bbox().enlarged(int(3 * pixel / layout.dbu)))

    # Spares are named in their magnified cluster, on the cell
    for cluster, source, target in insets:
        top.shapes(inset_frames).insert(source)
        top.shapes(inset_frames).insert(target)
        top.shapes(leaders).insert(pya.DPath([pya.DPoint(source.right, source.top), pya.DPoint(target.left, target.top)], 1.5 * pixel))
        top.shapes(leaders).insert(pya.DPath([pya.DPoint(source.right, source.bottom), pya.DPoint(target.left, target.bottom)], 1.5 * pixel))
        add_label(f"spare cluster {cluster}, {magnification}x", target.left, target.top + 14 * pixel, label_size)
        for name in used_names:
            if name.startswith(f"spare_{cluster}_"):
                centre = (found[name].center() - source.p1) * magnification + target.p1
                add_label(name[len(f"spare_{cluster}_"):], centre.x, centre.y, label_size, "centre")

    # Registers are named on the left of the edit, with a leader to the cell
    for name in register_names:
        box = found[name]
        x = frame.left - 1.5
        add_label(re.sub(r"^.*\.|\$.*$", "", name), x, box.center().y, label_size, "right")
        top.shapes(leaders).insert(pya.DPath([pya.DPoint(box.left, box.center().y), pya.DPoint(x + 0.2, box.center().y)], 1.5 * pixel))

    # Title
    title_glyphs = generator.text(f"{title} ({window.width():.0f} x {window.height():.0f} um)", layout.dbu, 20 * pixel / 0.7)
    title_glyphs.move(pya.DVector(window.left, window.top + 12 * pixel).to_itype(layout.dbu))
    top.shapes(layout.layer(pya.LayerInfo("TITLE"))).insert(title_glyphs)
    print(f"PICTURE window {window.width():.1f} x {window.height():.1f} um at ({window.left:.1f}, {window.bottom:.1f}), "
          f"{len(nets_seen)} touched nets, {len(used_names)} used spares in {len(clusters)} clusters, {len(register_names)} registers")

# STYLE
# Signal layers in colour, the supply grid in greys that darken upwards. The wide M8 and M9 straps are drawn as hatched frames, so the
# routing under them stays visible. M1 and M2 rails fill every row and are
# left out.
signal_colours = {
    "M2": 0x6baed6, "M3": 0x74c476, "M4": 0xfd8d3c,
    "M5": 0x9e9ac8, "M6": 0x4fb8c8, "M7": 0xef6548,
}
grid_styles = {
    "M5": (0xc8c8c8, 0), "M6": (0xb4b4b4, 0), "M7": (0x7f7f7f, 0),
    "M8": (0x404040, 9), "M9": (0x202020, 5),
}

# A small picture keeps only the M7 straps of the grid, and has no names
# or legend, which would not be legible at its size
if small:
    grid_styles = {"M7": (0x7f7f7f, 0)}
# The ECO picture shows the marked cells over the macros, without wires
if eco:
    signal_colours = {}
    grid_styles = {}
# The metal picture draws its own layers, cut to the window
if metal:
    signal_colours = {}
    grid_styles = {}
touched_colours = {
    "M1": 0x000000, "M2": 0x1f5fbf, "M3": 0x1a9641, "M4": 0xff7f00,
    "M5": 0x7b3294, "M6": 0x00a0b0, "M7": 0xc51b7d, "M8": 0x8c510a, "M9": 0x404040,
}

view = pya.LayoutView()
index = view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
# Cells read empty count as ghost cells, whose frames would fill the rows
view.set_config("ghost-cells-visible", "false")
view.clear_layers()

layers = {}
for info in layout.layer_infos():
    for name in info.name.split(";"):
        layers[name] = info


def add_layer(name, colour, dither, line_width=1, frame=None):
    if name not in layers:
        return
    info = layers[name]
    node = pya.LayerPropertiesNode()
    if info.is_named():
        node.source = f"{info.name}@{index + 1}"
    else:
        node.source = f"{info.layer}/{info.datatype}@{index + 1}"
    node.fill_color = colour
    node.frame_color = colour if frame is None else frame
    node.dither_pattern = dither
    node.width = line_width
    view.insert_layer(view.end_layers(), node)


for layer, colour in signal_colours.items():
    add_layer(layer, colour, 0)
for layer, (colour, dither) in grid_styles.items():
    add_layer(layer + ".GRID", colour, dither)
for layer in ("M4.PIN", "M5.PIN"):
    add_layer(layer, 0xd62728, 0)
add_layer("WIRE", 0xe2e2e2, 0)
add_layer("CELL", 0xb8b8b8, 1)
add_layer("MACRO", 0x0039a6, 1, line_width=4)
add_layer("MACRO_EDGE", 0x0039a6, 0)
add_layer("ECO", 0xd62728, 0)
add_layer("SPARE", 0x2ca02c, 0)
add_layer("NAME_GROUND", 0xffffff, 0)
add_layer("NAME", 0x0039a6, 0)
add_layer("DIE", 0x000000, 1)
for layer, colour in touched_colours.items():
    add_layer(layer + ".NET", colour, 0, line_width=3)
add_layer("SPARE_FREE", 0xe31a1c, 1, line_width=2)
add_layer("SPARE_USED", 0xe31a1c, 0, line_width=2, frame=0x000000)
add_layer("REGISTER", 0xffd700, 0, line_width=2, frame=0x000000)
add_layer("LEADER", 0x404040, 0)
add_layer("INSET", 0x000000, 1, line_width=2)
add_layer("LABEL_GROUND", 0xffffff, 0)
add_layer("LABEL", 0x000000, 0)
add_layer("TITLE", 0x000000, 0)

# LEGEND
# A swatch of each style under the die, on the layer that it stands for
if small:
    entries = []
elif metal:
    entries = [(name + ".NET", name + " touched") for name in touched_colours if not touched_shapes.get(name, pya.Region()).is_empty()]
    entries += [("WIRE", "other wires"), ("CELL", "cell"), ("SPARE_USED", "used spare"), ("SPARE_FREE", "free spare"),
                ("REGISTER", "read-data register")]
    if macros_in_window:
        entries += [("MACRO_EDGE", "register file")]
else:
    entries = [(name, name) for name in signal_colours]
    entries += [(name + ".GRID", name + " grid") for name in grid_styles]
    entries += [("MACRO", "register file")]
    if eco:
        entries += [("ECO", "new logic of the ECO"), ("SPARE", "spare cells")]
legend = layout.layer(pya.LayerInfo("LEGEND"))
layers["LEGEND"] = pya.LayerInfo("LEGEND")
generator = pya.TextGenerator.default_generator()
unit = int(round(1.0 / layout.dbu))
text_size = 3.0
x = die_box.left
y = die_box.bottom - 9 * unit
# The metal legend keeps the pixel sizes of the die pictures' legend and
# wraps at the window's edge
if metal:
    unit = int(round(4.5 * pixel / layout.dbu))
    text_size = 3 * unit * layout.dbu
    window_box = window.to_itype(layout.dbu)
    x = window_box.left
    y = window_box.bottom - 9 * unit
for name, text in entries:
    if name not in layers:
        continue
    glyphs = generator.text(text, layout.dbu, text_size)
    if metal and x + 5 * unit + glyphs.bbox().width() > window_box.right:
        x = window_box.left
        y -= 7 * unit
    top.shapes(layout.find_layer(layers[name])).insert(pya.Box(x, y, x + 4 * unit, y + 4 * unit))
    glyphs.move(x + 5 * unit, y + unit // 2)
    top.shapes(legend).insert(glyphs)
    x = glyphs.bbox().right + 5 * unit
add_layer("LEGEND", 0x000000, 0)

# IMAGE
view.max_hier()
box = top.dbbox()
if metal:
    box = window + top.dbbox_per_layer(legend) + top.dbbox_per_layer(layout.find_layer(pya.LayerInfo("TITLE")))
image_width = int(width)
image_height = int(round(image_width * box.height() / box.width()))
view.save_image_with_options(image_file, image_width, image_height, 0, 1, 0, box.enlarged(0.5, 0.5), False)
print(f"PICTURE {image_file} {image_width} x {image_height} px, {macros} register files outlined"
      + (f", {marked['ECO']} ECO cells and {marked['SPARE']} spare cells marked" if eco else "")
      + (f", {len(found)} cells marked, {len(nets_seen)} touched nets drawn" if metal else ""))
