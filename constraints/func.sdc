# Functional mode

set constraints [file dirname [file normalize [info script]]]

set core_period 7.5
set core_uncertainty 0.225
set divided_clocks 1
source [file join $constraints clocks.sdc]
source [file join $constraints pads.sdc]

# Test controls
# The application ties test_mode and scan_en low.
set_case_analysis 0 [get_ports {test_mode scan_en}]

# The scan enable of the core is scan_en AND test_mode (scan_enable_gate),
# so it is low here and every scan flop takes D. Their scan data pins and
# the lockup latches carry no path in this mode, and scan_shift times them
# at the tester's period. Scan stitching stops if any flop's SCE comes from
# elsewhere. Paths from clk_half stay timed, because inside clk_half (the
# output registers) they are the only ones.
set shift_data [get_pins -hierarchical */SCD]
if { [llength [get_cells -quiet scan_lockup_*]] > 0 } {
  set shift_data [concat $shift_data [get_pins scan_lockup_*/D]]
}
set_false_path -from [get_clocks clk_core] -to $shift_data

# No memory test runs, so the BIST enable register stays low.
set_case_analysis 0 [get_pins u_core/u_mbist_ctrl/bist_en*/Q]

# The TAP holds no EXTEST, so the core drives the output pads.
set_case_analysis 0 [get_pins u_core/u_jtag_tap/extest*/Q]

# Interfaces
source [file join $constraints resets.sdc]
source [file join $constraints link.sdc]
source [file join $constraints output.sdc]
source [file join $constraints tap.sdc]
source [file join $constraints crossings.sdc]
