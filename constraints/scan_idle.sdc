# Scan path with the scan enable low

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
