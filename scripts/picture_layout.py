import re
import sys

import pya

# Variables come from klayout -rd NAME=VALUE
# def_file, lef_files, image_file, width, style (full, small or eco)
small = style == "small"
eco = style == "eco"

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


def add_layer(name, colour, dither, line_width=1):
    if name not in layers:
        return
    info = layers[name]
    node = pya.LayerPropertiesNode()
    if info.is_named():
        node.source = f"{info.name}@{index + 1}"
    else:
        node.source = f"{info.layer}/{info.datatype}@{index + 1}"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = dither
    node.width = line_width
    view.insert_layer(view.end_layers(), node)


for layer, colour in signal_colours.items():
    add_layer(layer, colour, 0)
for layer, (colour, dither) in grid_styles.items():
    add_layer(layer + ".GRID", colour, dither)
for layer in ("M4.PIN", "M5.PIN"):
    add_layer(layer, 0xd62728, 0)
add_layer("MACRO", 0x0039a6, 1, line_width=4)
add_layer("ECO", 0xd62728, 0)
add_layer("SPARE", 0x2ca02c, 0)
add_layer("NAME_GROUND", 0xffffff, 0)
add_layer("NAME", 0x0039a6, 0)
add_layer("DIE", 0x000000, 1)

# LEGEND
# A swatch of each style under the die, on the layer that it stands for
if small:
    entries = []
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
x = die_box.left
y = die_box.bottom - 9 * unit
for name, text in entries:
    if name not in layers:
        continue
    top.shapes(layout.find_layer(layers[name])).insert(pya.Box(x, y, x + 4 * unit, y + 4 * unit))
    glyphs = generator.text(text, layout.dbu, 3.0).moved(x + 5 * unit, y + unit // 2)
    top.shapes(legend).insert(glyphs)
    x = glyphs.bbox().right + 5 * unit
add_layer("LEGEND", 0x000000, 0)

# IMAGE
view.max_hier()
box = top.dbbox()
image_width = int(width)
image_height = int(round(image_width * box.height() / box.width()))
view.save_image_with_options(image_file, image_width, image_height, 0, 1, 0, box.enlarged(0.5, 0.5), False)
print(f"PICTURE {image_file} {image_width} x {image_height} px, {macros} register files outlined"
      + (f", {marked['ECO']} ECO cells and {marked['SPARE']} spare cells marked" if eco else ""))
