# Timing repair after the tree
# The flow constraints are read again so that every clock is propagated
# through the tree just built, and repair works on real clock arrivals.
set ::clock_tree_built 1
read_sdc $::env(CAT_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source [file join $::env(FLOW_DIR) clock_fanout.tcl]
estimate_parasitics -placement
source [file join $::env(FLOW_DIR) clock_balance.tcl]

# Every register keeps a clock through the edits above
set unclocked 0
foreach pin [all_registers -clock_pins] {
  if { [llength [get_property $pin clocks]] == 0 } {
    incr unclocked
  }
}
if { $unclocked > 0 } {
  utl::error FLW 516 "$unclocked register clock pins lost their clock in the tree step."
}

# clk_core sample of the boundary register
# The boundary cell of the clk_core pad samples the pad itself. In test
# mode its register runs on clk_core too, a whole tree later, and timing
# repair leaves a clock net alone, so the sample gets delay cells of its own
# until it holds with margin in the flow's constraints.
set block [ord::get_db_block]
set pad_net [[[$block findInst u_pad_clk_core] findITerm p2c] getNet]
set sample_pin ""
foreach iterm [$pad_net getITerms] {
  if { ![$iterm isOutputSignal] && ![string match clk_core_trunk_buf_* [[$iterm getInst] getName]] } {
    set sample_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
if { $sample_pin eq "" } {
  utl::error FLW 517 "The boundary sample of clk_core is not on the pad net."
}
proc sample_hold_slack { pin } {
  set paths [find_timing_paths -path_delay min -through [get_pins $pin] -group_path_count 1]
  if { [llength $paths] == 0 } {
    utl::error FLW 518 "No hold path through $pin."
  }
  get_property [lindex $paths 0] slack
}
proc add_sample_delay { block pin count } {
  set delay [insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $pin] \
    -buffer_name clk_core_sample_delay_$count -net_name clk_core_sample_$count]
  set delay [sta::sta_to_db_inst $delay]
  [$delay findITerm VDD] connect [$block findNet VDD]
  [$delay findITerm VSS] connect [$block findNet VSS]
  $delay setDoNotTouch 1
  estimate_parasitics -placement
}
set sample_cells 0
while { [sample_hold_slack $sample_pin] < 0.3 && $sample_cells < 12 } {
  add_sample_delay $block $sample_pin $sample_cells
  incr sample_cells
}
utl::info FLW 519 [format "%d delay cells on the clk_core boundary sample, hold slack %.3f ns." \
  $sample_cells [sample_hold_slack $sample_pin]]

# Clock samples in scan shift
# The boundary cells of clk_core, clk_half and link_clk take a clock on their
# D input, which the tree step marks as a clock net, so hold repair passes
# them by. In scan_shift every one of them samples clk_core a tree later;
# the clk_half cell read -0.019 ns at the fast corner after repair (run 15,
# int1). Each gets delay cells at its D input until it holds by 0.15 ns.
set ::repair_parasitics {estimate_parasitics -placement}
source [file join $::env(FLOW_DIR) repair_modes.tcl]
read_mode scan_shift
foreach inst [$block getInsts] {
  if { ![string match u_core/u_jtag_tap/boundary_q* [$inst getName]] } {
    continue
  }
  if { [[[$inst findITerm D] getNet] getSigType] ne "CLOCK" } {
    continue
  }
  set pin "[$inst getName]/D"
  while { [sample_hold_slack $pin] < 0.15 && $sample_cells < 24 } {
    add_sample_delay $block $pin $sample_cells
    incr sample_cells
  }
  utl::info FLW 521 [format "Clock sample %s: hold slack %.3f ns in scan_shift." $pin [sample_hold_slack $pin]]
}
sta::clear_sta
read_sdc $::env(CAT_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Slew and load first: the scan chains join flops that lie far apart.
# Setup and hold then follow each mode's own constraints, so that scan
# shift is repaired at its own period and never at the functional one.
repair_design_helper
repair_modes

# Output link against the forwarded clock
# out_clk leaves through the same kind of pad as the data, one clock mux
# after the out_tx registers' own branch, so the data misses hold at the
# board by 0.2 to 0.3 ns at both corners. Two delay cells ahead of each
# data pad move it behind the clock; setup keeps over 6 ns. They go in
# after repair and are kept from later repair, which would take them out
# as useless buffers on paths that the flow does not time.
set block [ord::get_db_block]
set delays 0
foreach pad [$block getInsts] {
  if { ![regexp {^u_pad_out_(data_[0-9]+|valid|err)$} [$pad getName]] } {
    continue
  }
  foreach stage {0 1} {
    set delay [insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 \
      -load_pins [get_pins [$pad getName]/c2p] \
      -buffer_name [$pad getName]_delay_$stage -net_name [$pad getName]_delayed_$stage]
    # global_connect skips dont_touch cells, so their supplies are tied here
    set delay [sta::sta_to_db_inst $delay]
    [$delay findITerm VDD] connect [$block findNet VDD]
    [$delay findITerm VSS] connect [$block findNet VSS]
    $delay setDoNotTouch 1
    incr delays
  }
}
utl::info FLW 513 "$delays delay cells ahead of the output-link pads."

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
