include = ["signoff/jet_finder.limits.toml", "signoff/jet_finder_common.toml"]
name = "jet_finder-$variant"
design = "design.json"

[vars]
variant = "reva"

[files]
synth = "build/synth/jet_finder.v"
def = "build/layout/$variant/final.def"
gds = "build/layout/$variant/final.gds"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/reva/jet_finder.lef"
built = "build/handoff/reva/jet_finder.lef"

[[rebuilt]]
committed = "views/reva/jet_finder_*.lib"
built = "build/handoff/reva/jet_finder_*.lib"

# POWER
# Activity of the sustained stream alone, without the resets and table loads
[power]
workload = "test=workload"
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"
