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

source [file join $constraints scan_idle.sdc]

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
