# clk_core trunk and taps, ahead of the tree builder
#
# The clk_core pad sits at the lower-left corner of the core. A chain of
# large buffers carries the clock to the centre of its sinks, where four tap
# buffers split it: the registers and small clock gates, the large clock
# gates, the banks, and an early tap for the divider and the test-mode clock
# muxes. Only the lane gates, each ahead of about a thousand registers,
# count as large. The tree builder then works below the taps only, from the list of
# clock nets that this script hands it in CTS_ARGS.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set power [$block findNet VDD]
set ground [$block findNet VSS]
set buffer_master [$db findMaster sg13g2_buf_16]

proc place_buffer { block master power ground name x y input output } {
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm VDD] connect $power
  [$inst findITerm VSS] connect $ground
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $inst
}

proc iterm_centre { iterm } {
  set box [[$iterm getInst] getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

# Sinks by tap
set pad_net [[[$block findInst u_pad_clk_core] findITerm p2c] getNet]
set early_cells {u_core/u_link_clk_mux/u_cell u_core/u_tck_mux/u_cell u_core/u_half_mux/u_cell}
set tap_sinks [dict create regs {} gates {} banks {} early {}]
set kept 0
foreach iterm [$pad_net getITerms] {
  if { [$iterm isOutputSignal] } {
    continue
  }
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if { [string match RM_IHPSG13_* $master] } {
    dict lappend tap_sinks banks $iterm
  } elseif { [string match u_core/u_half_div/* $name] || [lsearch -exact $early_cells $name] >= 0 } {
    dict lappend tap_sinks early $iterm
  } elseif { [string match sg13g2_slgcp* $master] } {
    set fanout [llength [[[$inst findITerm GCLK] getNet] getITerms]]
    if { $fanout > $::env(CLOCK_GATE_TAP_FANOUT) } {
      dict lappend tap_sinks gates $iterm
    } else {
      dict lappend tap_sinks regs $iterm
    }
  } elseif { [lsearch -exact {CLK GATE_N} [[$iterm getMTerm] getName]] >= 0 } {
    dict lappend tap_sinks regs $iterm
  } else {
    # Logic that samples the clock (boundary cell) stays on the pad net
    incr kept
  }
}
dict for { tap sinks } $tap_sinks {
  utl::info FLW 501 "clk_core tap $tap: [llength $sinks] sinks."
  if { [llength $sinks] == 0 && $tap ne "gates" } {
    utl::error FLW 502 "clk_core tap $tap has no sinks."
  }
}
utl::info FLW 503 "$kept clk_core loads stay on the pad net."

# Trunk end at the centre of the register sinks
set sum_x 0.0
set sum_y 0.0
foreach iterm [dict get $tap_sinks regs] {
  lassign [iterm_centre $iterm] x y
  set sum_x [expr { $sum_x + $x }]
  set sum_y [expr { $sum_y + $y }]
}
set count [llength [dict get $tap_sinks regs]]
set end_x [expr { int($sum_x / $count) }]
set end_y [expr { int($sum_y / $count) }]

# Trunk
# Stages of CLOCK_TRUNK_STAGE_UM of wire each, on the straight line from the
# pad pin; the router takes each one as an L. A large buffer's delay hardly
# depends on its wire up to about 600 um, so fewer and longer stages take
# less of the insertion budget.
set pin_box [[[$block findInst u_pad_clk_core] findITerm p2c] getBBox]
set start_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
set start_y [expr { [$pin_box yMax] + 20 * $dbu }]
set length [expr { abs($end_x - $start_x) + abs($end_y - $start_y) }]
set stages [expr { max(1, int(ceil($length / double($::env(CLOCK_TRUNK_STAGE_UM) * $dbu)))) }]
set net $pad_net
for { set stage 1 } { $stage <= $stages } { incr stage } {
  set x [expr { $start_x + ($end_x - $start_x) * $stage / $stages }]
  set y [expr { $start_y + ($end_y - $start_y) * $stage / $stages }]
  if { $stage == 1 } {
    set x $start_x
    set y $start_y
  }
  set next [odb::dbNet_create $block clk_core_trunk_$stage]
  $next setSigType CLOCK
  place_buffer $block $buffer_master $power $ground clk_core_trunk_buf_$stage $x $y $net $next
  set net $next
}
utl::info FLW 504 [format "clk_core trunk: %d stages over %.0f um to (%.1f, %.1f)." \
  $stages [expr { $length / double($dbu) }] [expr { $end_x / double($dbu) }] [expr { $end_y / double($dbu) }]]

# Taps
set tap_nets {}
set offset 0
dict for { tap sinks } $tap_sinks {
  if { [llength $sinks] == 0 } {
    continue
  }
  set tap_net [odb::dbNet_create $block clk_core_$tap]
  $tap_net setSigType CLOCK
  place_buffer $block $buffer_master $power $ground clk_core_tap_$tap \
    [expr { $end_x + $offset }] $end_y $net $tap_net
  incr offset [expr { 12 * $dbu }]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $tap_net
  }
  if { [llength $sinks] > 1 } {
    lappend tap_nets [$tap_net getName]
  }
}

# Clock nets below the taps
# Every net behind a clock gate or clock mux with more than one load gets a
# tree of its own, since the tree builder builds only the nets listed.
set clock_nets $tap_nets
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set output NULL
  if { [string match sg13g2_slgcp* $master] } {
    set output [$inst findITerm GCLK]
  } elseif { [string match u_core/u_*_mux/u_cell [$inst getName]] && [string match sg13g2_mux2* $master] } {
    set output [$inst findITerm X]
  }
  if { $output == "NULL" || [$output getNet] == "NULL" } {
    continue
  }
  set loads [expr { [llength [[$output getNet] getITerms]] - 1 }]
  if { $loads > 1 } {
    lappend clock_nets [[$output getNet] getName]
  }
}
utl::info FLW 505 "[llength $clock_nets] clock nets for the tree builder."

# The tree builder splits the list at spaces itself, so it gets a plain
# string.
set ::env(CTS_ARGS) [list -clk_nets [join $clock_nets " "] \
  -sink_clustering_enable -repair_clock_nets \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -apply_ndr none]
