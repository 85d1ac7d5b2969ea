# Grid check: every supply pin is on a net of its kind, the grid reaches
# every pin of VDD and VSS, and TopMetal2 keeps the kit's TM2.bR spacing.

set block [ord::get_db_block]

# Supply pins on nets of their kind
set errors 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type != "POWER" && $type != "GROUND" } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" } {
      utl::warn FLW 401 "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected."
      incr errors
    } elseif { [$net getSigType] != $type } {
      utl::warn FLW 402 "Supply pin [$inst getName]/[[$iterm getMTerm] getName] ($type) is on [$net getName]."
      incr errors
    }
  }
}

# Each supply has its pads
foreach {net pad} {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss} {
  set count 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == $pad } {
      incr count
    }
  }
  if { $count == 0 } {
    utl::warn FLW 403 "Net $net has no $pad."
    incr errors
  }
}

if { $errors } {
  utl::error FLW 404 "Unconnected supplies: $errors problems."
}

# Grid connectivity
# check_power_grid stops the flow on a shape or pin that the grid does not reach.
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(REPORTS_DIR)/grid_$net.rpt
}
utl::info FLW 405 "Supplies connected."

# TopMetal2 spacing, measured on the written layout
set grid_def $::env(RESULTS_DIR)/2_4_floorplan_pdn.def
write_def $grid_def
exec $::env(PYTHON_EXE) $::env(FLOW_DIR)/check_tm2.py $grid_def >@ stdout
