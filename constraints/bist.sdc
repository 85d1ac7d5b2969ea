# Memory test at speed

set constraints [file dirname [file normalize [info script]]]

set core_period 7.5
set core_uncertainty 0.225
set divided_clocks 1
source [file join $constraints clocks.sdc]
source [file join $constraints pads.sdc]

# Test controls
# The march runs in the application, with test_mode tied low.
set_case_analysis 0 [get_ports test_mode]

source [file join $constraints scan_idle.sdc]

# The banks take their BIST ports for the whole run.
set_case_analysis 1 [get_pins u_core/u_mbist_ctrl/bist_en*/Q]

# The TAP holds MBIST_RUN, not EXTEST, so the core drives the output pads.
set_case_analysis 0 [get_pins u_core/u_jtag_tap/extest*/Q]

# Interfaces
source [file join $constraints resets.sdc]
source [file join $constraints test.sdc]
source [file join $constraints link.sdc]
source [file join $constraints output.sdc]
source [file join $constraints tap.sdc]
source [file join $constraints crossings.sdc]
