include = ["signoff/jet_finder.limits.toml", "signoff/jet_finder_common.toml", "signoff/jet_finder_eco_common.toml",
    "signoff/jet_finder_eco_frozen_reva.toml"]
name = "jet_finder_eco-reva"
design = "build/eco/source/design.json"

[files]
synth = "build/eco/synth/jet_finder.v"
def = "build/eco/layout/reva/final.def"
gds = "build/eco/layout/reva/final.gds"

# HAND-OFF VIEWS
# The abstract must stay release 1.1's, the timing models are rebuilt
[[rebuilt]]
committed = "views/reva/jet_finder.lef"
built = "build/eco/handoff/reva/jet_finder.lef"

[[rebuilt]]
committed = "views/release_1_2/reva/jet_finder_*.lib"
built = "build/eco/handoff/reva/jet_finder_*.lib"

# The cells that the ECO removed, as the frozen table's exception lists them
[[rebuilt]]
committed = "signoff/jet_finder_eco_frozen_reva.toml"
built = "build/eco/layout/reva/frozen.toml"

# POWER
# Activity of the sustained stream alone, without the resets and table loads.
# The patched bench's runs are named with the copy's case folder.
[power]
workload = "test=workload,cases="
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"
