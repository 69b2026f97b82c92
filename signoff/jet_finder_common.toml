patience = 3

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

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the hclk flops into the clk flops"

# CLOCK-DOMAIN CROSSINGS
# Test modes come first: there the reset ports bypass their synchronizers and
# also reach the other domain's copy of the reset state.
[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["rst_n", "hresetn"]
reason = "in test mode the tester drives both resets like the scan ports, and the reset synchronizers are bypassed"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "hresetn"]
reason = "asynchronous reset ports, each synchronized by two flops in its own clock"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.u_sync.q", "u_fabric_reset.u_sync.q"]
reason = "each domain keeps a two-flop synchronized copy of the other domain's reset state"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_core.cfg_ack", "u_regs.u_core.cfg_ready", "u_regs.u_core.rb_ack", "u_regs.u_core.st_req", "u_regs.u_fabric.cfg_req", "u_regs.u_fabric.rb_req", "u_regs.u_fabric.st_ack"]
reason = "request and acknowledge of the four-phase handshakes, and the core's configured state, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_fabric.cfg_hold"]
to = ["u_regs.u_core.cfg_scale", "u_regs.u_core.cfg_threshold"]
reason = "configuration held in the fabric while cfg_req is raised, taken by the core after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core.st_hold"]
reason = "status snapshot held in the core while st_req is raised, taken by the fabric after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core.rb_hold", "u_regs.u_core.rb_timeout"]
reason = "readback row and timeout flag held in the core while rb_ack is raised, used by the fabric after its synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_fabric.rb_row", "u_regs.u_fabric.rb_link"]
reason = "readback link and row held in the fabric while rb_req is raised, taken by the core after its synchronized request"

# SUSTAINED WORKLOAD
# No crossing of the workload gives a bank more than 25 shares, so none may
# drop a share
[[goal]]
figure = "bench_overflows_within_rate"
max = 0

# POWER
# Release 1.4 gates the register-file clocks, and its own target is 100 mW on
# the sustained workload's steady window (release 1.3: 133.1 and 133.6 mW)
[[goal]]
figure = "power_mw"
max = 100
