# Scan shift mode

set constraints [file dirname [file normalize [info script]]]

set core_period 40.0
set core_uncertainty 1.2
set divided_clocks 0
source [file join $constraints clocks.sdc]
source [file join $constraints pads.sdc]

# Test controls
# Every register runs on clk_core and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]

# The chains shift.
set_case_analysis 1 [get_ports scan_en]

# Interfaces
source [file join $constraints resets.sdc]
source [file join $constraints scan.sdc]
source [file join $constraints crossings.sdc]
