import re
import sys

import pya

# Variables come from klayout -rd NAME=VALUE
# def_file, gds_file, tech_file, lef_files, cell_gds_files, allow_empty, top

# LAYER MAP AND READER
# The platform's technology file holds the LEF/DEF layer map and reader
# settings. Its own LEF list is relative to another folder, so every LEF
# is given here by its full path.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files.split()
lefdef.read_lef_with_def = False

# Each cell takes its drawn layout from the kit's GDS instead of its LEF
# abstract. A cell with no drawing is left empty and must match allow_empty.
lefdef.macro_resolution_mode = 2
lefdef.macro_layout_files = cell_gds_files.split()

layout = pya.Layout()
layout.read(def_file, options)

# CHECKS
empty = []
for cell in layout.each_cell():
    if cell.name == top:
        continue
    if cell.is_empty() or cell.is_ghost_cell():
        empty.append(cell.name)
refused = [name for name in empty if not re.fullmatch(allow_empty, name)]
print(f"GDS {layout.cells()} cells, {len(empty)} empty: {sorted(empty)[:10]}")
if refused:
    print(f"GDS cells without a layout: {sorted(refused)[:20]}")
    sys.exit(1)
if layout.cell(top) is None:
    print(f"GDS no top cell {top}")
    sys.exit(1)

# OUTPUT
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(gds_file, save)
print(f"GDS written {gds_file}")
