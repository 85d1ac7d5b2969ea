# Flow constraints: the functional clocks with the test controls left free
# scan_en and test_mode stay free so that the flow also sees the test-mode
# paths, above all the hold of shift paths between domains, which run on
# clk_core through the clock muxes. Sign-off holds them by case analysis in
# each mode.

# The flow reads a copy of this file from its results folder, so the files
# that it sources are found from the flow folder.
if { [info exists ::env(FLOW_DIR)] } {
  set constraints [file normalize [file join $::env(FLOW_DIR) .. constraints]]
} else {
  set constraints [file dirname [file normalize [info script]]]
}

set core_period 7.5
set core_uncertainty 0.225
set divided_clocks 1
source [file join $constraints clocks.sdc]
source [file join $constraints pads.sdc]

# Test controls
# test_mode is static. Its paths to the reset and output muxes are held to
# one core period, with no hold check.
set_max_delay -ignore_clock_latency -from [get_ports test_mode] 7.5
set_false_path -hold -from [get_ports test_mode]

# The bound would also meet the output delay of the pads that test_mode
# selects, which sign-off times in each mode with test_mode set.
set_false_path -from [get_ports test_mode] -to [all_outputs]

# Scan shift
# A scan flop takes SCD, and a lockup latch passes data, only while the
# core's scan enable is high, and that enable is scan_en AND test_mode
# (scan_enable_gate), which is scan shift, where the tester runs clk_core at
# 40 ns. Paths into them are held to five core periods (37.5 ns) instead of
# one, and keep their hold check, so that shift paths still get hold repair.
# A multicycle would count the periods of clk_half at the output registers,
# which run on it while test_mode is free. The pins appear once scan is
# inserted after the floorplan.
set shift_data [concat [get_pins -quiet -hierarchical */SCD] [get_pins -quiet scan_lockup_*/D]]
if { [llength $shift_data] > 0 } {
  set_max_delay 37.5 -to $shift_data
}

# The output pads are left to the core. Their boundary paths have 24 ns and
# are judged in the jtag mode of sign-off.
set_case_analysis 0 [get_pins u_core/u_jtag_tap/extest*/Q]

# Interfaces
source [file join $constraints resets.sdc]
source [file join $constraints test.sdc]
source [file join $constraints link.sdc]
source [file join $constraints output.sdc]
source [file join $constraints tap.sdc]
source [file join $constraints crossings.sdc]

# Test-mode clocking
# With test_mode free, clk_core also reaches the link registers through
# their clock mux, so paths inside the link domain show up from clk_core to
# link_clk. They are held to the core period, as scan capture times them.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks link_clk] 7.5
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks link_clk]

# With test_mode free, the TAP's registers also run on clk_core, so the
# crossing bound from clk_core to tck would reach the tdo pad through the
# output delay. tdo is timed against tck here and against clk_core in the
# scan modes of sign-off, so this pairing is dropped in the flow only.
set_false_path -from [get_clocks clk_core] -to [get_ports tdo]

# For the same reason the board's tms and tdi, timed against tck, would
# meet the crossing bound into clk_core. Sign-off's scan modes time them
# against clk_core.
set_false_path -from [get_ports {tms tdi}] -to [get_clocks clk_core]

# Forwarded output link
# With both corners loaded, out_clk's latency mixes them (slow data against
# a fast strobe), and the flow would see misses of several nanoseconds that
# sign-off, one corner at a time, does not. With test_mode free, the chain
# ends would also be timed against out_clk. The output link is left to
# sign-off, which times it in every mode one corner at a time.
set_false_path -to [get_ports {out_valid out_data[*] out_err}]
