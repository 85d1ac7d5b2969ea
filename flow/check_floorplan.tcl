# Floorplan and scan check: utilization, keep-outs, pad ring, bank
# orientation, routing layers and scan flops of a placed database

proc report_failure { message } {
  global failures
  incr failures
  utl::warn FLW 801 $message
}

set failures 0
set database [file join $::env(RESULTS_DIR) $::env(CHECK_ODB)]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Outline and utilization
# The specification fixes the outline at RTL freeze: the frozen design's
# cells (1,049,224 um2 after tree, repair and ECO) and banks (1,118,166 um2)
# fill 53% of a core of about 2,022 um square, and the die is 2,721 to
# 2,725 um square. The core must hold that 53% within half a point and stay
# square within 1%. The placed design has not yet had its tree and repair,
# which added 10 to 15 points of cell area on earlier passes, so it must sit
# between 45% and 54% here.
set frozen_cells 1049224.0
set frozen_banks 1118166.0
set target_utilization 53.0
set die_width [expr { [$die dx] / double($dbu) }]
set die_height [expr { [$die dy] / double($dbu) }]
set core_width [expr { [$core dx] / double($dbu) }]
set core_height [expr { [$core dy] / double($dbu) }]
set core_area [expr { $core_width * $core_height }]
set outline_utilization [expr { 100.0 * ($frozen_cells + $frozen_banks) / $core_area }]
utl::info FLW 811 [format "Outline: die %.2f x %.2f um, core %.2f x %.2f um, frozen design at %.2f%%." \
  $die_width $die_height $core_width $core_height $outline_utilization]
foreach side [list $die_width $die_height] {
  if { $side < 2721.0 || $side > 2725.0 } {
    report_failure [format "The die side of %.2f um is outside the outline's 2,721 to 2,725 um." $side]
  }
}
if { abs($core_width - $core_height) > 0.01 * $core_width } {
  report_failure [format "The core of %.2f x %.2f um is not square within 1%%." $core_width $core_height]
}
if { abs($outline_utilization - $target_utilization) > 0.5 } {
  report_failure [format "The frozen design fills %.2f%% of this core, not 53%% within half a point." \
    $outline_utilization]
}

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { [$master isCore] && ![string match "*SPACER*" [$master getType]] } {
    set cell_area [expr { $cell_area + $area }]
  }
}
set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
utl::info FLW 802 [format "Utilization %.1f%%: cells %.0f um2, banks %.0f um2, core %.0f um2." \
  $utilization $cell_area $macro_area $core_area]
if { $utilization < 45.0 || $utilization > 54.0 } {
  report_failure [format "The placed design fills %.1f%% of the core, outside 45%% to 54%%." $utilization]
}

# Keep-outs
# Rows are cut around every bank and its halo, so no cell may stand in a
# halo, and the soft blockages of the pad corridors must be there.
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
if { $halo_x <= 0 || $halo_y <= 0 } {
  report_failure "MACRO_PLACE_HALO is $::env(MACRO_PLACE_HALO), so the banks have no keep-out."
}
set halo_dx [expr { round($halo_x * $dbu) }]
set halo_dy [expr { round($halo_y * $dbu) }]
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list [$inst getName] [expr { [$box xMin] - $halo_dx }] [expr { [$box yMin] - $halo_dy }] \
    [expr { [$box xMax] + $halo_dx }] [expr { [$box yMax] + $halo_dy }]]
}
set intruders {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isCore] || ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout name x_min y_min x_max y_max
    if { [$box xMin] < $x_max && [$box xMax] > $x_min && [$box yMin] < $y_max && [$box yMax] > $y_min } {
      lappend intruders "[$inst getName] (at $name)"
    }
  }
}
if { [llength $intruders] } {
  report_failure "[llength $intruders] cells stand in a bank's keep-out: [lrange $intruders 0 4]"
}
set soft_blockages 0
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] } {
    incr soft_blockages
  }
}
if { $soft_blockages == 0 } {
  report_failure "No soft placement blockage keeps logic out of the pad corridors."
}
utl::info FLW 803 "Keep-outs: [llength $macros] banks with a halo of $halo_x x $halo_y um,\
  [llength $intruders] cells inside, $soft_blockages soft blockages."

# Pad ring
# The order comes from the pad order table of the interface document. South and
# north run left to right, west and east bottom to top.
set document [file join [file dirname [file normalize [info script]]] .. doc interface.rst]
set stream [open $document]
set text [read $stream]
close $stream
set rows [dict create]
set expected [dict create]
set expected_count [dict create]
set edge ""
set section 0
foreach line [split $text "\n"] {
  if { [string trim $line] == "Pad order" } {
    set section 1
  } elseif { $section && [dict size $rows] && [regexp {^[-~=]+$} $line] } {
    break
  }
  if { !$section } {
    continue
  }
  if { [regexp {^\s*\* - (south|east|north|west) \((\d+)\)} $line -> edge count] } {
    dict set expected_count $edge $count
    dict set rows $edge ""
  } elseif { $edge != "" && [regexp {^\s*(?:- )?(.*\S)\s*$} $line -> items] && ![regexp {^\s*\* -} $line] } {
    dict append rows $edge " $items"
  } else {
    set edge ""
  }
}
foreach edge [dict keys $rows] {
  dict set expected $edge {}
  foreach item [split [dict get $rows $edge] ","] {
    set item [string map {`` ""} [string trim $item]]
    if { [regexp {^(\w+)\[(\d+)\] to (\w+)\[(\d+)\]$} $item -> bus first - last] } {
      for { set bit $first } { $bit <= $last } { incr bit } {
        dict lappend expected $edge "$bus\[$bit\]"
      }
    } elseif { $item != "" } {
      dict lappend expected $edge $item
    }
  }
}
if { [dict size $expected] != 4 } {
  report_failure "The pad order table of $document gives [dict size $expected] edges, not 4."
}

set supply_names {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS}
set placed [dict create south {} east {} north {} west {}]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![string match "sg13g2_IOPad*" $master] } {
    continue
  }
  if { [dict exists $supply_names $master] } {
    set name [dict get $supply_names $master]
  } else {
    set name ""
    set pad_pin [$inst findITerm pad]
    if { $pad_pin != "NULL" && [$pad_pin getNet] != "NULL" } {
      foreach bterm [[$pad_pin getNet] getBTerms] {
        set name [$bterm getName]
      }
    }
    if { $name == "" } {
      report_failure "Pad [$inst getName] ($master) is on no port."
      continue
    }
  }
  set box [$inst getBBox]
  set distances [list \
    south [expr { [$box yMin] - [$die yMin] }] north [expr { [$die yMax] - [$box yMax] }] \
    west [expr { [$box xMin] - [$die xMin] }] east [expr { [$die xMax] - [$box xMax] }]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  set position [expr { $edge == "south" || $edge == "north" ? [$box xMin] : [$box yMin] }]
  dict lappend placed $edge [list $position $name]
}
foreach edge {south east north west} {
  set order [lmap pad [lsort -integer -index 0 [dict get $placed $edge]] { lindex $pad 1 }]
  set wanted [expr { [dict exists $expected $edge] ? [dict get $expected $edge] : {} }]
  if { [dict exists $expected_count $edge] && [llength $wanted] != [dict get $expected_count $edge] } {
    report_failure "The $edge row of the pad order table lists [llength $wanted] pads, not [dict get $expected_count $edge]."
  }
  if { $order != $wanted } {
    report_failure "Pads on the $edge edge: $order; the interface wants $wanted."
  } else {
    utl::info FLW 804 "Pads on the $edge edge: [llength $order] in the order of the interface."
  }
}

# Banks
# Each beam row has its lower bank mirrored (MX) and its upper bank
# unmirrored (R0), with the pins of both on the edges that face the channel
# between them.
set columns [dict create]
foreach inst $macros {
  dict lappend columns [[$inst getBBox] xMin] $inst
}
foreach column [dict keys $columns] {
  set stack [lsort -command { apply { { a b } { expr { [[$a getBBox] yMin] - [[$b getBBox] yMin] } } } } \
    [dict get $columns $column]]
  if { [llength $stack] % 2 } {
    report_failure "The bank column at x = [expr { $column / double($dbu) }] um holds [llength $stack] banks, not pairs."
    continue
  }
  foreach { lower upper } $stack {
    set lower_indices [regexp -all -inline {\d+} [$lower getName]]
    set upper_indices [regexp -all -inline {\d+} [$upper getName]]
    if { [lindex $lower_indices 0] != [lindex $upper_indices 0] } {
      report_failure "Banks [$lower getName] and [$upper getName] share a row but not a beam."
    }
    if { [$lower getOrient] != "MX" || [$upper getOrient] != "R0" } {
      report_failure "Beam row of [$lower getName] is [$lower getOrient] below [$upper getOrient], not MX below R0."
    }
    if { [[$lower getBBox] yMax] >= [[$upper getBBox] yMin] } {
      report_failure "Banks [$lower getName] and [$upper getName] leave no channel."
    }
    foreach { inst facing } [list $lower up $upper down] {
      set box [$inst getBBox]
      set middle [expr { ([$box yMin] + [$box yMax]) / 2 }]
      foreach iterm [$inst getITerms] {
        if { [$iterm getSigType] != "SIGNAL" } {
          continue
        }
        set pin_y [[$iterm getBBox] yMin]
        if { ($facing == "up" && $pin_y < $middle) || ($facing == "down" && $pin_y > $middle) } {
          report_failure "Pin [$iterm getName] of [$inst getName] faces away from the channel."
          break
        }
      }
    }
  }
}
utl::info FLW 805 "Banks: [llength $macros] in [dict size $columns] columns."

# Routing layers
# Signals route on Metal1 to Metal5 only; TopMetal1 and TopMetal2 carry
# the grid.
set top_signal_layer Metal5
if { $::env(MAX_ROUTING_LAYER) != $top_signal_layer } {
  report_failure "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not $top_signal_layer."
}
set top_level [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]
set min_level [[[ord::get_db_tech] findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
if { $min_level < 1 } {
  report_failure "MIN_ROUTING_LAYER $::env(MIN_ROUTING_LAYER) is no routing layer."
}
set high_wires 0
set routed_nets 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] == "NULL" } {
    continue
  }
  incr routed_nets
  foreach shape [[$net getWire] getShapes] {
    set layer [$shape getTechLayer]
    if { $layer != "NULL" && [$layer getRoutingLevel] > $top_level } {
      incr high_wires
      report_failure "Net [$net getName] is routed on [$layer getName]."
      break
    }
  }
}
utl::info FLW 806 "Routing layers: $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), $routed_nets routed nets,\
  $high_wires above $top_signal_layer."

# Scan flops and chains
# After scan replacement every flip-flop is a scan flop (sg13g2_sdf*). Until
# the chains are stitched, each one shifts its own output. Once they are,
# there are eight chains from link_data[i] with lengths within 1%.
set flops 0
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![string match "sg13g2_*df*" $master] } {
    continue
  }
  incr flops
  if { [string match "sg13g2_sdf*" $master] } {
    lappend scan_flops $inst
  } else {
    report_failure "Flop [$inst getName] is a $master, not a scan flop."
  }
}
if { $flops == 0 } {
  report_failure "The database holds no flip-flop."
}

# Each scan input is traced back through buffers, inverters and lockup
# latches to the flop before it, or to the pad that heads its chain.
set unstitched 0
set heads [dict create]
set successors [dict create]
foreach inst $scan_flops {
  set net [[$inst findITerm SCD] getNet]
  while { 1 } {
    set driver ""
    if { $net != "NULL" } {
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver $iterm
        }
      }
    }
    if { $driver == "" } {
      report_failure "The scan input of [$inst getName] has no driver."
      break
    }
    set source [$driver getInst]
    set source_master [[$source getMaster] getName]
    if { $source == $inst } {
      incr unstitched
      break
    } elseif { [string match "sg13g2_sdf*" $source_master] } {
      dict lappend successors [$source getName] [$inst getName]
      break
    } elseif { $source_master == "sg13g2_IOPadIn" } {
      dict set heads [$inst getName] [$source getName]
      break
    } elseif { [regexp {^sg13g2_(buf|inv|dl)} $source_master] } {
      set input [$source findITerm A]
      if { $input == "NULL" } {
        set input [$source findITerm D]
      }
      set net [$input getNet]
    } else {
      report_failure "The scan input of [$inst getName] comes from [$source getName] ($source_master)."
      break
    }
  }
}
utl::info FLW 807 "Scan: [llength $scan_flops] of $flops flops are scan flops, $unstitched not yet stitched."

if { $unstitched > 0 && $unstitched < [llength $scan_flops] } {
  report_failure "Only [expr { [llength $scan_flops] - $unstitched }] of [llength $scan_flops] scan flops are stitched."
} elseif { $unstitched == 0 && [llength $scan_flops] } {
  set chains {}
  dict for { head pad } $heads {
    set count 1
    set current $head
    while { [dict exists $successors $current] } {
      if { [llength [dict get $successors $current]] > 1 } {
        report_failure "Flop $current feeds [llength [dict get $successors $current]] scan inputs."
      }
      set current [lindex [dict get $successors $current] 0]
      incr count
    }
    lappend chains [list $pad $count]
  }
  set counts [lmap chain $chains { lindex $chain 1 }]
  if { [llength $chains] != 8 } {
    report_failure "[llength $chains] scan chains, not 8: $chains"
  } elseif { [tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] > 0.01 * [tcl::mathfunc::max {*}$counts] } {
    report_failure "Scan chain lengths differ by more than 1%: $chains"
  }
  if { [llength $chains] && [tcl::mathop::+ {*}$counts] != [llength $scan_flops] } {
    report_failure "The chains hold [tcl::mathop::+ {*}$counts] of [llength $scan_flops] scan flops."
  }
  utl::info FLW 810 "Scan chains: $chains"
}

if { $failures } {
  utl::error FLW 808 "$failures floorplan or scan targets missed in $database."
}
utl::info FLW 809 "Floorplan and scan targets met in $database."
