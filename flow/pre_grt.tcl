# Routing capacity and bank antennas, ahead of global routing

# Layer adjustments
# Reserving a share of Metal2 and Metal3 speeds up the detailed router. The
# placed design of the 53% outline routed with no overflow at 0.65 and 0.5,
# but after the tree, the delay cells and the bank antenna diodes the same
# reserve left 20 overflows at the inner lower corners of the lowest banks,
# where the bus and the aligner nets turn into the gap mouth. At 0.5 and
# 0.35 that database routed with none (Metal2 at 33%), as it did at 0.35 and
# 0.2 (29%). The placer does not see these, since they are set here.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Bank antennas
# The banks' abstracts carry no antenna values, so the router's antenna
# repair can't see nets that cross a bank's edge. A diode goes beside every
# bank input and beside every gate input that a bank output drives.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set power [$block findNet VDD]
set ground [$block findNet VSS]
set diodes 0
proc add_diode { block master power ground net x y name } {
  set diode [odb::dbInst_create $block $master $name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm VDD] connect $power
  [$diode findITerm VSS] connect $ground
  [$diode findITerm A] connect $net
}
foreach bank [$block getInsts] {
  if { ![string match RM_IHPSG13_* [[$bank getMaster] getName]] } {
    continue
  }
  foreach iterm [$bank getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net isSpecial] || [[$iterm getMTerm] getSigType] != "SIGNAL" } {
      continue
    }
    if { [$iterm isInputSignal] } {
      set box [$iterm getBBox]
      add_diode $block $diode_master $power $ground $net [$box xMin] [$box yMin] \
        bank_antenna_$diodes
      incr diodes
    } elseif { [$iterm isOutputSignal] } {
      foreach load [$net getITerms] {
        if { [$load isInputSignal] && [$load getInst] != $bank } {
          lassign [[$load getInst] getLocation] x y
          add_diode $block $diode_master $power $ground $net $x $y bank_antenna_$diodes
          incr diodes
        }
      }
    }
  }
}
utl::info FLW 601 "$diodes antenna diodes at the banks."

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
