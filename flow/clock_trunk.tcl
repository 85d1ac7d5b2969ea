# clk_core trunk, spines and taps, ahead of the tree builder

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

proc centroid { items } {
  set sum_x 0.0
  set sum_y 0.0
  foreach item $items {
    set sum_x [expr { $sum_x + [lindex $item 1] }]
    set sum_y [expr { $sum_y + [lindex $item 2] }]
  }
  list [expr { int($sum_x / [llength $items]) }] [expr { int($sum_y / [llength $items]) }]
}

proc gate_loads { gate } {
  set net [[$gate findITerm GCLK] getNet]
  if { $net == "NULL" } {
    return {}
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

# Sinks by tap
set pad_net [[[$block findInst u_pad_clk_core] findITerm p2c] getNet]
set early_cells {u_core/u_link_clk_mux/u_cell u_core/u_tck_mux/u_cell u_core/u_half_mux/u_cell}
set tap_sinks [dict create leaves {} gates {} banks {} early {}]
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
    if { [llength [gate_loads $inst]] > $::env(CLOCK_GATE_TAP_FANOUT) } {
      dict lappend tap_sinks gates $iterm
    } else {
      dict lappend tap_sinks leaves $iterm
    }
  } elseif { [lsearch -exact {CLK GATE_N} [[$iterm getMTerm] getName]] >= 0 } {
    dict lappend tap_sinks leaves $iterm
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

# Trunk end at the centre of the core
# Every branch below the trunk spreads from the centre over the same grid
# of CLOCK_GRID by CLOCK_GRID patches (about 500 um), so that the tree
# builder spans a patch at most and all taps see the same spine length.
set core [$block getCoreArea]
set end_x [expr { [$core xMin] + [$core dx] / 2 }]
set end_y [expr { [$core yMin] + [$core dy] / 2 }]

# Trunk
# Stages of CLOCK_TRUNK_STAGE_UM of wire each, on the straight line from the
# pad pin; the router takes each one as an L.
set pin_box [[[$block findInst u_pad_clk_core] findITerm p2c] getBBox]
set start_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
set start_y [expr { [$pin_box yMax] + 20 * $dbu }]
set length [expr { abs($end_x - $start_x) + abs($end_y - $start_y) }]
set stages [expr { max(1, int(ceil($length / double($::env(CLOCK_TRUNK_STAGE_UM) * $dbu)))) }]
set wide_nets {}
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
  lappend wide_nets $next
  set net $next
}
set trunk_net $net
utl::info FLW 504 [format "clk_core trunk: %d stages over %.0f um to (%.1f, %.1f)." \
  $stages [expr { $length / double($dbu) }] [expr { $end_x / double($dbu) }] [expr { $end_y / double($dbu) }]]

# One branch: root, spines and taps over the grid. A patch with fewer than
# minimum sinks joins the nearest patch of the branch, since a tap of a few
# registers would need many delay stages to match the rest. Without a root
# the spines hang on the input net. Returns the tap nets and the root and
# spine nets.
proc build_branch { branch input_net items root_x root_y kind minimum with_root } {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
  set power [$block findNet VDD]
  set ground [$block findNet VSS]
  set core [$block getCoreArea]
  set grid $::env(CLOCK_GRID)
  set patch_x [expr { [$core dx] / $grid }]
  set patch_y [expr { [$core dy] / $grid }]
  set wide_nets {}
  set patches [dict create]
  foreach item $items {
    lassign $item iterm x y
    set column [expr { min($grid - 1, max(0, ($x - [$core xMin]) / $patch_x)) }]
    set row [expr { min($grid - 1, max(0, ($y - [$core yMin]) / $patch_y)) }]
    dict lappend patches "$column $row" $item
  }
  set small {}
  dict for { key members } $patches {
    if { [llength $members] < $minimum } {
      lappend small $key
    }
  }
  if { [llength $small] < [dict size $patches] } {
    foreach key $small {
      lassign $key column row
      set members [dict get $patches $key]
      set patches [dict remove $patches $key]
      set nearest ""
      dict for { other other_members } $patches {
        lassign $other other_column other_row
        set distance [expr { abs($other_column - $column) + abs($other_row - $row) }]
        if { $nearest eq "" || $distance < [lindex $nearest 1] } {
          set nearest [list $other $distance]
        }
      }
      dict set patches [lindex $nearest 0] [concat [dict get $patches [lindex $nearest 0]] $members]
    }
  }

  set root_net $input_net
  if { $with_root } {
    set root_net [odb::dbNet_create $block clk_core_root_$branch]
    $root_net setSigType CLOCK
    place_buffer $block $buffer_master $power $ground clk_core_spine_buf_${branch}_root \
      $root_x $root_y $input_net $root_net
    lappend wide_nets $root_net
  }

  set half [expr { $grid / 2 }]
  set spines [dict create]
  set leaf_nets {}
  foreach key [lsort [dict keys $patches]] {
    lassign $key column row
    set quarter "[expr { $column / $half }] [expr { $row / $half }]"
    if { ![dict exists $spines $quarter] } {
      lassign $quarter quarter_x quarter_y
      set x [expr { [$core xMin] + int(($quarter_x + 0.5) * $half * $patch_x) }]
      set y [expr { [$core yMin] + int(($quarter_y + 0.5) * $half * $patch_y) }]
      set spine_net [odb::dbNet_create $block clk_core_spine_${branch}_[join $quarter _]]
      $spine_net setSigType CLOCK
      place_buffer $block $buffer_master $power $ground clk_core_spine_buf_${branch}_[join $quarter _] \
        $x $y $root_net $spine_net
      lappend wide_nets $spine_net
      dict set spines $quarter $spine_net
    }
    set members [dict get $patches $key]
    lassign [centroid $members] x y
    set leaf_net [odb::dbNet_create $block clk_core_${kind}_${branch}_[join $key _]]
    $leaf_net setSigType CLOCK
    place_buffer $block $buffer_master $power $ground clk_core_tap_${kind}_${branch}_[join $key _] \
      $x $y [dict get $spines $quarter] $leaf_net
    foreach item $members {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $leaf_net
    }
    lappend leaf_nets [$leaf_net getName]
  }
  utl::info FLW 506 "clk_core branch $branch: [llength $items] sinks, [dict size $spines] spine buffers,\
    [llength $leaf_nets] taps."
  list $leaf_nets $wide_nets
}

# Ungated branch
# The registers hang on leaf taps. Each small clock gate is moved to the
# centre of its registers and hangs on a gate tap of its patch, fed from
# spines of its own on the same root, so that the gate stands in for the
# leaf tap buffer above the registers.
set items {}
set gate_items {}
foreach iterm [dict get $tap_sinks leaves] {
  set inst [$iterm getInst]
  if { [string match sg13g2_slgcp* [[$inst getMaster] getName]] } {
    set loads {}
    foreach load [gate_loads $inst] {
      lappend loads [list $load {*}[iterm_centre $load]]
    }
    lassign [centroid $loads] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend gate_items [list $iterm $x $y]
  } else {
    lappend items [list $iterm {*}[iterm_centre $iterm]]
  }
}
lassign [build_branch core $trunk_net $items $end_x $end_y leaf $::env(CLOCK_LEAF_MIN) 1] tap_nets branch_nets
set wide_nets [concat $wide_nets $branch_nets]
lassign [build_branch coregates [$block findNet clk_core_root_core] $gate_items $end_x $end_y gates 1 0] \
  gate_nets branch_nets
set tap_nets [concat $tap_nets $gate_nets]
set wide_nets [concat $wide_nets $branch_nets]

# Gated branches
# The placer spreads the registers of the lanes and of the March gate over
# half the core, so each gate with more than CLOCK_GATE_TAP_FANOUT
# registers stands at the trunk end and drives a branch of its own, with
# the same root, spines and leaf taps as the ungated one.
set index 0
foreach iterm [dict get $tap_sinks gates] {
  set gate [$iterm getInst]
  set x [expr { $end_x + (($index % 2) ? 1 : -1) * 15 * $dbu }]
  set y [expr { $end_y + ($index / 2 + 1) * 15 * $dbu }]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  $iterm disconnect
  $iterm connect $trunk_net
  set items {}
  foreach load [gate_loads $gate] {
    lappend items [list $load {*}[iterm_centre $load]]
  }
  set gate_net [[$gate findITerm GCLK] getNet]
  utl::info FLW 507 "clk_core branch gate$index behind [$gate getName]."
  lassign [build_branch gate$index $gate_net $items $x [expr { $y + 8 * $dbu }] leaf $::env(CLOCK_LEAF_MIN) 1] \
    leaf_nets branch_nets
  set tap_nets [concat $tap_nets $leaf_nets]
  set wide_nets [concat $wide_nets $branch_nets]
  incr index
}

# Bank and early taps
# The banks take their clock from the trunk end, ahead of the registers,
# for the hold of their inputs. The early tap carries the divider and the
# test-mode clock muxes.
set offset 0
foreach tap {banks early} {
  set sinks [dict get $tap_sinks $tap]
  set tap_net [odb::dbNet_create $block clk_core_$tap]
  $tap_net setSigType CLOCK
  place_buffer $block $buffer_master $power $ground clk_core_tap_$tap \
    [expr { $end_x + $offset }] [expr { $end_y - 20 * $dbu }] $trunk_net $tap_net
  incr offset [expr { 12 * $dbu }]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $tap_net
  }
  if { [llength $sinks] > 1 } {
    lappend tap_nets [$tap_net getName]
  }
}

# Wide wires
# Trunk and spine nets take twice the width and spacing on Metal4 and
# Metal5. Below Metal4 the rule keeps the default width, so that the pins
# stay reachable. The clock layer range is kept in the database, and the
# global router gives it to every clock net that drives no register.
set_routing_layers -clock $::env(CLOCK_ROUTING_LAYERS)

# The platform's estimate for clock nets above the registers is about four
# times the resistance of Metal4 and Metal5, so the tree builder and the
# balancing after it would weigh long spine wires wrongly. Both work with
# the two layers' own values in this step.
set_wire_rc -clock -layers [split [string map {- " "} $::env(CLOCK_ROUTING_LAYERS)]]
if { $::env(CLOCK_WIDE_RULE) } {
  set rule [$block findNonDefaultRule clk_core_wide]
  if { $rule == "NULL" } {
    create_ndr -name clk_core_wide \
      -width {Metal1 0.16 Metal2 0.2 Metal3 0.2 Metal4 0.4 Metal5 0.4} \
      -spacing {Metal1 0.18 Metal2 0.21 Metal3 0.21 Metal4 0.42 Metal5 0.42}
    set rule [$block findNonDefaultRule clk_core_wide]
  }
  foreach net $wide_nets {
    $net setNonDefaultRule $rule
  }
  utl::info FLW 508 "[llength $wide_nets] trunk and spine nets on the wide rule."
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
