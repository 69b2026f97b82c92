include = ["signoff/jet_finder.limits.toml", "signoff/jet_finder_common.toml"]
name = "jet_finder_metal-revb-logic"
design = "build/metal/source/design.json"

# Revision B's metal-only layout held to revision A's, run with --only frozen.
# The release 1.3 configuration of revision B holds its base layers to its
# own release 1.2 layout.
[files]
synth = "build/metal/synth/jet_finder.v"
def = "build/metal/layout/revb/final.def"
gds = "build/metal/layout/revb/final.gds"

[frozen]
start = "build/metal/layout/reva/final.def"
keep = ["ports", "logic", "pins", "pin_order"]
except = ["hclk", "hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hreadyout", "hresp", "hrdata*"]
reason = "the north edge moves down with the ceded strip, and the AHB-Lite pins follow it in the same order"

# POWER
# Activity of the sustained stream alone, without the resets and table loads.
# The patched bench's runs are named with the copy's case folder.
[power]
workload = "test=workload,cases="
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"
