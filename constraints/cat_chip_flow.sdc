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
