# clk_core insertion by part of the tree, at one corner

proc required_env { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    utl::error FLW 1101 "$name is not set."
  }
  return $::env($name)
}

proc project_path { path } {
  file join $::env(CAT_PROJECT_DIR) $path
}

# Inputs
set odb_file [project_path [required_env FIGURES_ODB]]
set report_dir [project_path [required_env FIGURES_DIR]]
set corner [required_env FIGURES_CORNER]
set lib_key "[string toupper $corner]_LIB_FILES"
if { ![file exists $odb_file] } {
  utl::error FLW 1102 "Database $odb_file does not exist."
}
file mkdir $report_dir

read_db $odb_file
foreach lib_file $::env($lib_key) {
  read_liberty $lib_file
}
set ::clock_tree_built 1
read_sdc $::env(CAT_PROJECT_DIR)/constraints/func.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
# Optionally the clock nets above the registers take the values of the
# layers that the router keeps them on, as in the tree step
if { [info exists ::env(FIGURES_CLOCK_LAYERS)] && $::env(FIGURES_CLOCK_LAYERS) ne "" } {
  set_wire_rc -clock -layers $::env(FIGURES_CLOCK_LAYERS)
}
if { [info exists ::env(FIGURES_SPEF)] && $::env(FIGURES_SPEF) ne "" } {
  read_spef [project_path $::env(FIGURES_SPEF)]
  set parasitics "SPEF $::env(FIGURES_SPEF)"
} else {
  set estimate placement
  if { [info exists ::env(FIGURES_ESTIMATE)] && $::env(FIGURES_ESTIMATE) ne "" } {
    set estimate $::env(FIGURES_ESTIMATE)
  }
  estimate_parasitics -$estimate
  set parasitics "estimated from $estimate"
}
utl::info FLW 1103 "clk_core budget of $odb_file at $corner, parasitics $parasitics."
sta::worst_slack_cmd max

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc clock_names { pin } {
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_full_name $clock]
  }
  return $names
}

proc sta_pin { iterm } {
  sta::find_pin [pin_name $iterm]
}

proc arrival { iterm } {
  set pin [sta_pin $iterm]
  if { $pin eq "NULL" || $pin eq "" } {
    return ""
  }
  set value [get_property $pin arrival_max_rise]
  if { $value eq "" || abs($value) > 1e3 } {
    return ""
  }
  return $value
}

proc slew { iterm } {
  set pin [sta_pin $iterm]
  if { $pin eq "NULL" || $pin eq "" } {
    return 0
  }
  get_property $pin slew_max_rise
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# Part of the tree that a clock cell belongs to
proc part_of { inst } {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { $name eq "u_pad_clk_core" } {
    return pad
  } elseif { [string match clk_core_trunk_* $name] } {
    return trunk
  } elseif { [string match clk_core_spine_* $name] } {
    return spine
  } elseif { [string match clk_core_tap_* $name] } {
    return tap
  } elseif { [string match sg13g2_slgcp* $master] } {
    return gate
  }
  return local
}

# The clock input of a cell on the path: the input whose arrival is
# clk_core's, the latest where a mux has two
proc clock_input { inst } {
  set best NULL
  set best_arrival ""
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
      continue
    }
    set pin [sta_pin $iterm]
    if { $pin eq "NULL" || $pin eq "" || [lsearch -exact [clock_names $pin] clk_core] < 0 } {
      continue
    }
    set value [arrival $iterm]
    if { $value ne "" && ($best_arrival eq "" || $value > $best_arrival) } {
      set best $iterm
      set best_arrival $value
    }
  }
  return $best
}

# Cells from the pad to a net's driver, each as {inst part output_arrival}
proc path_to { net } {
  global path_memo
  set driver [driver_of $net]
  if { $driver == "NULL" } {
    return {}
  }
  set inst [$driver getInst]
  set name [$inst getName]
  if { [info exists path_memo($name)] } {
    return $path_memo($name)
  }
  set item [list $name [part_of $inst] [arrival $driver] [slew $driver]]
  if { $name eq "u_pad_clk_core" } {
    set path_memo($name) [list $item]
    return $path_memo($name)
  }
  set input [clock_input $inst]
  if { $input == "NULL" } {
    set path_memo($name) {}
    return {}
  }
  set upstream [path_to [$input getNet]]
  if { [llength $upstream] == 0 } {
    set path_memo($name) {}
    return {}
  }
  set path_memo($name) [concat $upstream [list $item]]
  return $path_memo($name)
}

set parts {pad trunk spine tap gate local}

# Time in each part, from the output of the part before it. A repair
# buffer on a trunk or spine wire counts with the wire.
proc split_path { path sink_arrival } {
  global parts
  foreach part $parts {
    set spent($part) 0.0
  }
  set next local
  set relabelled {}
  foreach item [lreverse $path] {
    lassign $item name part
    if { $part eq "local" && [lsearch -exact {trunk spine} $next] >= 0 } {
      set item [lreplace $item 1 1 $next]
    }
    set next [lindex $item 1]
    lappend relabelled $item
  }
  set path [lreverse $relabelled]
  set previous 0.0
  foreach item $path {
    lassign $item name part time
    set spent($part) [expr { $spent($part) + $time - $previous }]
    set previous $time
  }
  set spent(local) [expr { $spent(local) + $sink_arrival - $previous }]
  set result {}
  foreach part $parts {
    lappend result $spent($part)
  }
  return $result
}

proc ns { value } {
  format %.3f $value
}

# Sinks
set rows {}
set bank_rows {}
foreach pin [all_registers -clock_pins] {
  if { [lsearch -exact [clock_names $pin] clk_core] < 0 } {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if { $iterm eq "NULL" || $iterm eq "" } {
    continue
  }
  set cell [[[$iterm getInst] getMaster] getName]
  if { [string match sg13g2_dl* $cell] } {
    continue
  }
  set sink_arrival [arrival $iterm]
  if { $sink_arrival eq "" } {
    continue
  }
  set path [path_to [$iterm getNet]]
  if { [llength $path] == 0 || [lindex [lindex $path 0] 0] ne "u_pad_clk_core" } {
    continue
  }
  set row [list [get_full_name $pin] $sink_arrival [split_path $path $sink_arrival] $path]
  if { [string match RM_IHPSG13_* $cell] } {
    lappend bank_rows $row
  } else {
    lappend rows $row
  }
}
if { [llength $rows] == 0 } {
  utl::error FLW 1104 "No clk_core flop traced back to the pad."
}

# Report
set report [open [file join $report_dir clock_budget_$corner.txt] w]
proc say { text } {
  global report
  puts $text
  puts $report $text
}

say [format "%-10s %8s %8s %8s" part min_ns mean_ns max_ns]
foreach { label group_rows } [list flops $rows banks $bank_rows] {
  if { [llength $group_rows] == 0 } {
    continue
  }
  say "$label ([llength $group_rows])"
  set index 0
  foreach part [concat $parts total] {
    set values {}
    foreach row $group_rows {
      if { $part eq "total" } {
        lappend values [lindex $row 1]
      } else {
        lappend values [lindex [lindex $row 2] $index]
      }
    }
    set mean [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
    say [format "  %-8s %8s %8s %8s" $part [ns [tcl::mathfunc::min {*}$values]] [ns $mean] \
      [ns [tcl::mathfunc::max {*}$values]]]
    incr index
  }
}

# Leaf taps and gates: sinks, mean arrival and local tree
set branches [dict create]
foreach row $rows {
  lassign $row pin sink_arrival spent path
  set key ""
  foreach item $path {
    lassign $item name part time
    if { $part eq "tap" || $part eq "gate" } {
      set key $name
      set start $time
    }
  }
  if { $key ne "" } {
    dict lappend branches $key [list $sink_arrival [expr { $sink_arrival - $start }]]
  }
}
say [format "%-72s %6s %8s %8s %8s" branch sinks mean_ns min_ns max_ns]
foreach key [lsort [dict keys $branches]] {
  set arrivals {}
  foreach entry [dict get $branches $key] {
    lappend arrivals [lindex $entry 0]
  }
  say [format "%-72s %6d %8s %8s %8s" $key [llength $arrivals] \
    [ns [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]] \
    [ns [tcl::mathfunc::min {*}$arrivals]] [ns [tcl::mathfunc::max {*}$arrivals]]]
}

# Earliest and latest flops with their paths
set sorted [lsort -real -index 1 $rows]
foreach { label picks } [list earliest [lrange $sorted 0 2] latest [lreverse [lrange $sorted end-2 end]]] {
  foreach row $picks {
    lassign $row pin sink_arrival spent path
    say "$label [ns $sink_arrival] ns $pin"
    foreach item $path {
      lassign $item name part time item_slew
      set inst [$block findInst $name]
      lassign [$inst getLocation] x y
      say [format "    %8s ns  slew %6s  %-6s %-22s (%.0f, %.0f) %s" [ns $time] [ns $item_slew] $part \
        [[$inst getMaster] getName] [expr { $x / double($dbu) }] [expr { $y / double($dbu) }] $name]
    }
  }
}
close $report
