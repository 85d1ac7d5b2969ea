# Boundary scan under EXTEST

set constraints [file dirname [file normalize [info script]]]

set core_period 7.5
set core_uncertainty 0.225
set divided_clocks 1
source [file join $constraints clocks.sdc]
source [file join $constraints pads.sdc]

# Test controls
# Boundary scan runs with test_mode tied low.
set_case_analysis 0 [get_ports test_mode]

source [file join $constraints scan_idle.sdc]

# The TAP holds EXTEST, so the boundary register drives the output pads.
set_case_analysis 1 [get_pins u_core/u_jtag_tap/extest*/Q]

# Interfaces
# The core keeps running on its pad inputs, so the link is timed as usual,
# and the signal pads are also timed against tck.
source [file join $constraints resets.sdc]
source [file join $constraints test.sdc]
source [file join $constraints link.sdc]
source [file join $constraints tap.sdc]
source [file join $constraints boundary.sdc]
source [file join $constraints crossings.sdc]
