include = "signoff/jet_finder.limits.toml"
name = "jet_finder-$variant"
design = "design.json"
patience = 3

[vars]
variant = "reva"

[files]
synth = "build/synth/jet_finder.v"
def = "build/layout/$variant/final.def"
gds = "build/layout/$variant/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/jet_finder.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jet_finder.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/jet_finder.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after the floorplan"

# TEST MODES
# The functional ports keep their functional budgets at 10 ns, and the resets
# are driven by the tester like the scan ports, with a fifth of the period.
[[timing.port]]
name = ["tower*"]
modes = ["shift", "capture"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["jet*"]
modes = ["shift", "capture"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready"]
modes = ["shift", "capture"]
input_ns = [0.0, 1.6]

[[timing.port]]
name = ["hreadyout", "hresp", "hrdata*"]
modes = ["shift", "capture"]
output_ns = [0.0, 1.6]

[[timing.port]]
name = ["rst_n", "hresetn"]
modes = ["shift", "capture"]
input_ns = [0.0, 2.0]

# Scan ports: a fifth of the clk period outside the block, as the SDC gives
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.1996]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.1996]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift", "capture"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift", "capture"]
output_ns = [0.0, 2.0]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "AHB-Lite NONSEQ and SEQ are handled alike and BUSY like IDLE, so only htrans[1] is read"
