include = ["signoff/jet_finder.limits.toml", "signoff/jet_finder_common.toml", "signoff/jet_finder_metal_common.toml"]
name = "jet_finder_metal-revb"
design = "build/metal/source/design.json"

[files]
synth = "build/metal/synth/jet_finder.v"
def = "build/metal/layout/revb/final.def"
gds = "build/metal/layout/revb/final.gds"

# Only wires and vias may differ from the release 1.2 layout of this revision
[frozen]
start = "build/eco/layout/revb/final.def"
keep = ["ports", "base_layers", "pins", "pin_order", "outline"]

# HAND-OFF VIEWS
# The abstract must stay release 1.1's, the timing models are rebuilt
[[rebuilt]]
committed = "views/revb/jet_finder.lef"
built = "build/metal/handoff/revb/jet_finder.lef"

[[rebuilt]]
committed = "views/release_1_3/revb/jet_finder_*.lib"
built = "build/metal/handoff/revb/jet_finder_*.lib"

# OUTLINE OF REVISION B
[[goal]]
figure = "die_area_um2"
max = 27700
