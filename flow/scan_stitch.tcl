# Scan chains of the placed design, stitched by placement

proc net_source { net } {
  # Walk back through buffers and inverters to the first other driver, and
  # count the inversions on the way. Placement has buffered the scan enable
  # and may buffer clocks.
  set inverted 0
  while { 1 } {
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
        break
      }
    }
    if { $driver == "NULL" } {
      return [list NULL $inverted]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_inv_* $master] } {
      set inverted [expr { !$inverted }]
    } elseif { ![string match sg13g2_buf_* $master] } {
      return [list $inst $inverted]
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc serpentine { flops band } {
  # Rows of the given height, walked left to right and back
  set keyed {}
  foreach { inst x y } $flops {
    set row [expr { int($y / $band) }]
    set key [expr { $row % 2 ? -$x : $x }]
    lappend keyed [list $inst $row $key]
  }
  set ordered {}
  foreach item [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {
    lappend ordered [lindex $item 0]
  }
  return $ordered
}

proc branch_walk { points row_height } {
  # Serpentine in bands of about one and a half times the mean spacing of
  # the flops
  set x_values {}
  set y_values {}
  foreach { inst x y } $points {
    lappend x_values $x
    lappend y_values $y
  }
  set width [expr { [tcl::mathfunc::max {*}$x_values] - [tcl::mathfunc::min {*}$x_values] }]
  set height [expr { [tcl::mathfunc::max {*}$y_values] - [tcl::mathfunc::min {*}$y_values] }]
  set count [expr { [llength $points] / 3 }]
  set band [expr { max($row_height, sqrt(2.0 * max($width, 1) * max($height, 1) / $count)) }]
  return [serpentine $points $band]
}

proc distance { first second } {
  set first_box [$first getBBox]
  set second_box [$second getBBox]
  set dx [expr { [$first_box xMin] + [$first_box xMax] - [$second_box xMin] - [$second_box xMax] }]
  set dy [expr { [$first_box yMin] + [$first_box yMax] - [$second_box yMin] - [$second_box yMax] }]
  expr { (abs($dx) + abs($dy)) / 2 }
}

# Run alone on a saved database (make scan), or as part of the tree step
# on the design that it has loaded
set standalone [expr { [info exists ::env(CHECK_ODB)] && $::env(CHECK_ODB) ne "" }]
if { $standalone } {
  read_db [file join $::env(RESULTS_DIR) $::env(CHECK_ODB)]
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8

# Chain ends
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set pad [$block findInst u_pad_link_data_$chain]
  if { $pad == "NULL" } {
    utl::error FLW 921 "Scan input pad u_pad_link_data_$chain is missing."
  }
  set scan_in($chain) [[$pad findITerm p2c] getNet]
}
foreach inst [$block getInsts] {
  if { [regexp {^u_core/g_scan_out\\?\[([0-9]+)\\?\]\.u_mux/u_cell$} [$inst getName] -> chain] } {
    set scan_out($chain) $inst
  }
}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  if { ![info exists scan_out($chain)] } {
    utl::error FLW 922 "Scan output multiplexer of chain $chain is missing."
  }
}

# Scan flops and their clock branches
# A branch is the pad, mux or clock gate behind a flop's clock pin, with
# the TAP's inverted tck as a branch of its own. Gated branches go after
# the free clk_core flops, and the falling-edge run goes into the walk
# through the TAP's rising-edge flops.
set enable_gate [$block findInst u_core/u_scan_enable_gate/u_cell]
set group_order {clk_core gated clk_half tck tck_inverted link_clk}
if { [info exists ::env(SCAN_GROUP_ORDER)] && $::env(SCAN_GROUP_ORDER) ne "" } {
  set group_order $::env(SCAN_GROUP_ORDER)
  utl::warn FLW 937 "Branch groups ordered by SCAN_GROUP_ORDER: $group_order."
}
set domains [dict create clk_core clk_core gated clk_core clk_half clk_half \
  tck tck tck_inverted tck link_clk link_clk]
set roots [dict create \
  u_pad_clk_core clk_core \
  u_core/u_half_mux/u_cell clk_half \
  u_core/u_tck_mux/u_cell tck \
  u_core/u_link_clk_mux/u_cell link_clk]
set flops {}
set branches [dict create]
foreach inst [$block getInsts] {
  if { ![string match sg13g2_sdfrbpq* [[$inst getMaster] getName]] } {
    continue
  }
  lassign [net_source [[$inst findITerm SCE] getNet]] source inverted
  if { $source != $enable_gate || $inverted } {
    utl::error FLW 923 "[$inst getName] is not enabled from [$enable_gate getName]."
  }
  lassign [net_source [[$inst findITerm CLK] getNet]] source inverted
  if { $source == "NULL" } {
    utl::error FLW 924 "Clock of [$inst getName] has no driver."
  }
  if { [string match sg13g2_slgcp* [[$source getMaster] getName]] } {
    set group gated
    set branch [$source getName]
  } elseif { [dict exists $roots [$source getName]] } {
    set group [dict get $roots [$source getName]]
    set branch $group
  } else {
    utl::error FLW 925 "Clock of [$inst getName] comes from unknown [$source getName]."
  }
  if { $inverted } {
    append group _inverted
    append branch _inverted
  }
  if { [lsearch $group_order $group] < 0 } {
    utl::error FLW 934 "[$inst getName] is clocked from unexpected branch $branch."
  }
  lassign [$inst getLocation] x y
  dict lappend branches $group $branch
  dict lappend members $branch $inst $x $y
  set flop_branch($inst) $branch
  set flop_group($inst) $group
  lappend flops $inst
}
set flop_total [llength $flops]
utl::info FLW 926 "$flop_total scan flops on [dict size $members] clock branches."

# Order by placement
# Each branch is a serpentine of its own. Branches follow each other by the
# serpentine of their centres over the core, and each is walked from the
# end nearer the last flop.
set core [$block getCoreArea]
set coarse_band [expr { [$core dy] / 8 }]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set order {}
set previous_group {}
foreach group $group_order {
  if { ![dict exists $branches $group] } {
    set previous_group $group
    continue
  }

  # The falling-edge run is entered from a rising-edge TAP flop without a
  # lockup latch, on a half-cycle path, so it goes in where the TAP's walk
  # passes nearest to it, between two of its flops or after the last.
  if { $group eq "tck_inverted" && $previous_group eq "tck" && [dict exists $branches tck] } {
    set run [branch_walk [dict get $members tck_inverted] $row_height]
    set tap_first [expr { [llength $order] - [llength [dict get $members tck]] / 3 }]
    set best {}
    for { set index $tap_first } { $index < [llength $order] } { incr index } {
      set before [lindex $order $index]
      set after [lindex $order [expr { $index + 1 }]]
      foreach walk [list $run [lreverse $run]] {
        set cost [distance $before [lindex $walk 0]]
        if { $after ne "" } {
          set cost [expr { $cost + [distance [lindex $walk end] $after] - [distance $before $after] }]
        }
        if { $best eq "" || $cost < [lindex $best 0] } {
          set best [list $cost $index $walk]
        }
      }
    }
    lassign $best cost index walk
    set entry [lindex $order $index]
    utl::info FLW 938 [format "Falling-edge run of %d flops entered from %s, %.1f um away." \
      [llength $walk] [$entry getName] [expr { double([distance $entry [lindex $walk 0]]) / $dbu }]]
    set order [concat [lrange $order 0 $index] $walk [lrange $order [expr { $index + 1 }] end]]
    set previous_group $group
    continue
  }

  set centres {}
  foreach branch [lsort -unique [dict get $branches $group]] {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach { inst x y } [dict get $members $branch] {
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
      incr count
    }
    lappend centres $branch [expr { $sum_x / $count }] [expr { $sum_y / $count }]
  }
  foreach branch [serpentine $centres $coarse_band] {
    set walk [branch_walk [dict get $members $branch] $row_height]
    if { [llength $order] > 0 } {
      set last [lindex $order end]
      if { [distance [lindex $walk end] $last] < [distance [lindex $walk 0] $last] } {
        set walk [lreverse $walk]
      }
    }
    lappend order {*}$walk
  }
  set previous_group $group
}

# Split into chains
# SCAN_CHAIN_LENGTHS replaces the even split and SCAN_GROUP_ORDER the order
# of the branch groups above, to try the checks below.
set base [expr { $flop_total / $chain_count }]
set lengths {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  lappend lengths [expr { $base + ($chain < $flop_total % $chain_count) }]
}
if { [info exists ::env(SCAN_CHAIN_LENGTHS)] && $::env(SCAN_CHAIN_LENGTHS) ne "" } {
  set lengths $::env(SCAN_CHAIN_LENGTHS)
  utl::warn FLW 927 "Chain lengths set by SCAN_CHAIN_LENGTHS: $lengths."
}
if { [llength $lengths] != $chain_count } {
  utl::error FLW 928 "[llength $lengths] chain lengths given for $chain_count chains."
}
set start 0
foreach length $lengths {
  lappend segments [lrange $order $start [expr { $start + $length - 1 }]]
  incr start $length
}

# Segments to chains
# Each chain takes the free segment whose ends lie nearest to its pad and
# its output multiplexer, cheapest pair first, to keep the long scan-in and
# scan-out wires short.
set pairs {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set pad [$block findInst u_pad_link_data_$chain]
  for { set segment 0 } { $segment < $chain_count } { incr segment } {
    set flops_of_segment [lindex $segments $segment]
    set cost 0
    if { [llength $flops_of_segment] > 0 } {
      set cost [expr { [distance $pad [lindex $flops_of_segment 0]] \
        + [distance [lindex $flops_of_segment end] $scan_out($chain)] }]
    }
    lappend pairs [list $cost $chain $segment]
  }
}
set taken_chains {}
set taken_segments {}
foreach pair [lsort -real -index 0 $pairs] {
  lassign $pair cost chain segment
  if { $chain in $taken_chains || $segment in $taken_segments } {
    continue
  }
  set chain_flops($chain) [lindex $segments $segment]
  lappend taken_chains $chain
  lappend taken_segments $segment
}

# No chain ends on a synchronizer's first stage
# Its capture would follow the asynchronous input, which the crossing check
# rejects. We move the nearest other flop of the chain to its end.
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set flops_of_chain $chain_flops($chain)
  for { set index [expr { [llength $flops_of_chain] - 1 }] } { $index >= 0 } { incr index -1 } {
    if { ![string match *stage1_q* [[lindex $flops_of_chain $index] getName]] } {
      break
    }
  }
  if { $index >= 0 && $index < [llength $flops_of_chain] - 1 } {
    set moved [lindex $flops_of_chain $index]
    set chain_flops($chain) [concat [lreplace $flops_of_chain $index $index] [list $moved]]
  }
}

# Checks before any change
set chained 0
set seen [dict create]
set chain_lengths {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  foreach inst $chain_flops($chain) {
    dict set seen $inst 1
  }
  lappend chain_lengths [llength $chain_flops($chain)]
}
if { [dict size $seen] != $flop_total } {
  set missing [expr { $flop_total - [dict size $seen] }]
  utl::error FLW 929 "$missing of $flop_total scan flops are in no chain."
}
set longest [tcl::mathfunc::max {*}$chain_lengths]
set shortest [tcl::mathfunc::min {*}$chain_lengths]
set ratio [expr { $shortest > 0 ? double($longest) / $shortest : inf }]
utl::info FLW 930 [format "Chain lengths %s, longest to shortest %.4f." [join $chain_lengths ", "] $ratio]
if { $ratio > 1.01 } {
  utl::error FLW 931 [format "Chains differ by %.2f%%, above 1%%." [expr { 100.0 * ($ratio - 1) }]]
}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set last [lindex $chain_flops($chain) end]
  if { [string match *stage1_q* [$last getName]] } {
    utl::error FLW 932 "Chain $chain ends on synchronizer stage [$last getName]."
  }
}

# Lockup latches and shift cycles
# A lockup latch goes wherever the branch changes, except where a
# rising-edge flop feeds a falling-edge one, since that hop already has half
# a cycle of hold margin. Its half-cycle hop makes up for the cycle and a
# half through the latch at the far end of the run, so a chain shifts in
# exactly its length. The tester applies a bit before the falling edge and
# strobes the chain output before the next rising edge, so a chain needs
# one shift cycle for every two half cycles from its pad to its last flop.
set shift_counts {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set previous_flop NULL
  foreach inst $chain_flops($chain) {
    set falling [string match *_inverted $flop_branch($inst)]
    set lockup($inst) 0
    if { $previous_flop == "NULL" } {
      set half_cycles [expr { $falling ? 1 : 2 }]
    } else {
      set edge_change [expr { $falling != [string match *_inverted $flop_branch($previous_flop)] }]
      if { $flop_branch($inst) ne $flop_branch($previous_flop) && !($falling && $edge_change) } {
        set lockup($inst) 1
        incr half_cycles [expr { $edge_change ? 3 : 2 }]
      } else {
        incr half_cycles [expr { $edge_change ? 1 : 2 }]
      }
    }
    set previous_flop $inst
  }
  lappend shift_counts [expr { $half_cycles / 2 }]
}
utl::info FLW 935 "Shift cycles [join $shift_counts {, }]."
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set length [llength $chain_flops($chain)]
  if { [lindex $shift_counts $chain] != $length } {
    utl::error FLW 936 "Chain $chain needs [lindex $shift_counts $chain] shift cycles for its $length flops."
  }
}

# Stitch
# A lockup latch is placed on the launching flop. Its gate is the launching
# clock, so the data is held for half a cycle against skew between the
# branches.
set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set power [$block findNet VDD]
set ground [$block findNet VSS]
set latches 0
set wire_length 0
set map_lines {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set previous_net $scan_in($chain)
  set previous_flop NULL
  set position 0
  foreach inst $chain_flops($chain) {
    set branch $flop_branch($inst)
    if { $previous_flop != "NULL" } {
      lassign [$previous_flop getLocation] x y
      lassign [$inst getLocation] next_x next_y
      incr wire_length [expr { abs($next_x - $x) + abs($next_y - $y) }]
      if { $lockup($inst) } {
        set name scan_lockup_${chain}_$position
        set latch [odb::dbInst_create $block $latch_master $name]
        set tie [odb::dbInst_create $block $tie_master ${name}_tie]
        set tie_net [odb::dbNet_create $block ${name}_reset_n]
        set latch_net [odb::dbNet_create $block ${name}_q]
        foreach cell [list $latch $tie] {
          $cell setOrient [$previous_flop getOrient]
          $cell setLocation $x $y
          $cell setPlacementStatus PLACED
          [$cell findITerm VDD] connect $power
          [$cell findITerm VSS] connect $ground
        }
        [$tie findITerm L_HI] connect $tie_net
        [$latch findITerm RESET_B] connect $tie_net
        [$latch findITerm GATE_N] connect [[$previous_flop findITerm CLK] getNet]
        [$latch findITerm D] connect $previous_net
        [$latch findITerm Q] connect $latch_net
        set previous_net $latch_net
        incr latches
      }
    }
    set data [$inst findITerm SCD]
    $data disconnect
    $data connect $previous_net
    set output [[$inst findITerm Q] getNet]
    if { $output == "NULL" } {
      set output [odb::dbNet_create $block [$inst getName]_scan_q]
      [$inst findITerm Q] connect $output
    }
    lappend map_lines "$chain,$position,[$inst getName],[dict get $domains $flop_group($inst)],$branch"
    set previous_net $output
    set previous_flop $inst
    incr position
  }

  # Chain output in place of the tie
  set chain_pin [$scan_out($chain) findITerm A1]
  set tie_net [$chain_pin getNet]
  $chain_pin disconnect
  $chain_pin connect $previous_net
  if { $tie_net != "NULL" && [llength [$tie_net getITerms]] == 1 } {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if { [string match sg13g2_tielo* [[$tie getMaster] getName]] } {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
}
utl::info FLW 933 "$latches lockup latches, [expr { $wire_length / $dbu / 1000 }] mm of chain between flops."

# Legalize
if { [info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)] } {
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
detailed_placement
check_placement -verbose

if { $standalone } {
  write_db [file join $::env(RESULTS_DIR) 3_9_scan.odb]
}
set map [open [file join $::env(RESULTS_DIR) scan_chains.csv] w]
puts $map "chain,order,instance,domain,clock_branch"
puts $map [join $map_lines \n]
close $map
