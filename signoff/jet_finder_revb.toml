include = ["signoff/jet_finder.limits.toml", "signoff/jet_finder_common.toml"]
name = "jet_finder-revb"
design = "design.json"

[files]
synth = "build/synth/jet_finder.v"
def = "build/layout/revb/final.def"
gds = "build/layout/revb/final.gds"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/revb/jet_finder.lef"
built = "build/handoff/revb/jet_finder.lef"

[[rebuilt]]
committed = "views/revb/jet_finder_*.lib"
built = "build/handoff/revb/jet_finder_*.lib"

# FROZEN FROM REVISION A
[frozen]
start = "build/layout/reva/final.def"
keep = ["ports", "logic", "pins", "pin_order"]
except = ["hclk", "hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hreadyout", "hresp", "hrdata*"]
reason = "the north edge moves down with the ceded strip, and the AHB-Lite pins follow it in the same order"

# OUTLINE OF REVISION B
# The die of ceil(436 x 0.50 / 0.55) = 397 rows on revision A's width, for
# revision A's 436 rows: 237.60 x (397 x 0.27 + 2.16) um = 25,981.6 um2
[[goal]]
figure = "die_area_um2"
max = 25982

# POWER
# Activity of the sustained stream alone, without the resets and table loads
[power]
workload = "test=workload"
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"
