# Cross-beam coherent accumulation tracker, full chip with its pad ring.
# The specification's limits. Everything that follows the implementation
# (files, modes and their SDC, macros, crossings, power sources) lives in
# signoff/cat_chip.toml, which includes this file.

kind = "block"
kit = "ihp-sg13g2"

# Planned size is about 32,000 cells; this is a ceiling of twice that,
# because synthesis settings alone move the count by half. The first
# synthesis counted 39,666 cells at four lanes, inside the ceiling.
cells = 64000

[limits]
# 2 % per rail at 1.25 times the heavier load. The drop is linear in the
# current, so the workload that signoff measures (the heavier load, 1.0x)
# is held to 2 % / 1.25.
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# Clocks. The first entry that matches a clock in a mode binds, so the
# test-mode entries come first.

[[timing.clock]]
name = ["clk_core"]
modes = ["scan_shift", "scan_capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = ["clk_half", "out_clk"]
modes = ["scan_shift", "scan_capture"]
period_ns = 80.0
uncertainty_ns = [0.05, 2.4]
optional = true

[[timing.clock]]
name = ["clk_core"]
modes = ["func", "bist", "jtag"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = ["clk_half", "out_clk"]
modes = ["func", "bist", "jtag"]
period_ns = 15.0
uncertainty_ns = [0.05, 0.45]

[[timing.clock]]
name = ["link_clk"]
modes = ["func", "scan_shift", "scan_capture", "bist", "jtag"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["tck"]
modes = ["func", "scan_shift", "scan_capture", "bist", "jtag"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Ports. Pads are timed at their pins against the clock at its pad
# (the default for pads), and the forwarded clocks carry their data.

[[timing.port]]
name = ["link_data*", "link_valid"]
modes = ["func", "bist", "jtag"]
input_ns = [1.0, 4.5]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["out_data*", "out_valid", "out_err"]
modes = ["func", "bist", "jtag"]
output_ns = [0.0, 6.0]
load_ff = 8000.0

[[timing.port]]
name = ["tms", "tdi"]
modes = ["func", "bist", "jtag"]
input_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["tdo"]
modes = ["func", "bist", "jtag"]
output_ns = [0.0, 16.0]
load_ff = 8000.0

[[timing.port]]
name = ["*"]
modes = ["func", "scan_shift", "scan_capture", "bist", "jtag"]
driver = "sg13g2_buf_4"
load_ff = 8000.0

# Outline, fixed at RTL freeze by 53% core utilization. Cells and banks
# of the frozen design take 2,167,390 um2, so the core is 2,022 um square;
# the pad ring, bond pads and seal ring add 350 um on each side, and the
# die is 2,721 to 2,725 um square (the core snaps to the row grid).
[[goal]]
figure = "die_area_um2"
min = 7400000
max = 7430000

# Throughput, from the sustained workload run of the testbench.
# search_cycles: core cycles from a frame marker at the link pads to the
# first word of that frame's result at the output pads, worst frame of the
# run. The cell count at the first synthesis set four lanes, so the search
# reads the banks for ceil(64/4) x 256 = 4,096 cycles, plus 64 for the
# pipelines.
[[goal]]
figure = "bench_search_cycles"
max = 4160

# dropped_events: events lost in the sustained workload at the full link
# rate, including the share of two thirds on one beam.
[[goal]]
figure = "bench_dropped_events"
max = 0
