kind = "block"
kit = "asap7"

# About 50,000 placed cells are planned. Synthesis may hold 1.5 times this
# setting, so the ceiling is twice the planned size.
cells = 67000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

# Static IR drop is judged with these macro powers
[power]
macro_mw.fakeregfile_32x46 = 0.5
macro_mw.fakeregfile_64x64 = 0.3

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.998
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

# Scan shift and capture run both clocks at 100 MHz
[[timing.clock]]
name = ["clk", "hclk"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# TOWER LINKS, from the abutting deserializer
[[timing.port]]
name = ["tower*"]
modes = ["func"]
input_ns = [0.0, 0.45]

# JET LINK, to the merger
[[timing.port]]
name = ["jet*"]
modes = ["func"]
output_ns = [0.0, 0.5]

# AHB-LITE
[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready"]
modes = ["func"]
input_ns = [0.0, 1.6]

[[timing.port]]
name = ["hreadyout", "hresp", "hrdata*"]
modes = ["func"]
output_ns = [0.0, 1.6]

# Every port, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# GOALS
# Worst first-tower-to-last-jet latency over every bench run
[[goal]]
figure = "bench_max_latency_cycles"
max = 80

# Sustained throughput: one crossing every 25 core cycles
[[goal]]
figure = "bench_cycles_per_crossing"
max = 25

# Outline: revision A's 2:1 die at 50% utilization of the routed cells,
# taps and macros, at most 438 rows of 0.27 um. Revision B cedes a north
# strip and is smaller.
[[goal]]
figure = "die_area_um2"
max = 28750
