include = ["signoff/jet_finder.limits.toml", "signoff/jet_finder_common.toml", "signoff/jet_finder_eco_common.toml",
    "signoff/jet_finder_eco_frozen_revb.toml"]
name = "jet_finder_eco-revb"
design = "build/eco/source/design.json"

[files]
synth = "build/eco/synth/jet_finder.v"
def = "build/eco/layout/revb/final.def"
gds = "build/eco/layout/revb/final.gds"

# HAND-OFF VIEWS
# The abstract must stay release 1.1's, the timing models are rebuilt
[[rebuilt]]
committed = "views/revb/jet_finder.lef"
built = "build/eco/handoff/revb/jet_finder.lef"

[[rebuilt]]
committed = "views/release_1_2/revb/jet_finder_*.lib"
built = "build/eco/handoff/revb/jet_finder_*.lib"

# The cells that the ECO removed, as the frozen table's exception lists them
[[rebuilt]]
committed = "signoff/jet_finder_eco_frozen_revb.toml"
built = "build/eco/layout/revb/frozen.toml"

# OUTLINE OF REVISION B
[[goal]]
figure = "die_area_um2"
max = 27700

# POWER
# Activity of the sustained stream alone, without the resets and table loads.
# The patched bench's runs are named with the copy's case folder.
[power]
workload = "test=workload,cases="
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"
