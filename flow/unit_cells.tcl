# Cells and area per unit of the synthesized netlist, without the buffers
# that ABC leaves (the floorplan removes them), pads and macros.

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/1_synth.odb

set units {
  tilt_lane {*/g_lane\[*\].u_lane/*}
  beam_queue {*/g_beam\[*\].u_queue/*}
  beam_accum {*/g_beam\[*\].u_accum/*}
  beam_aligner {*/g_beam\[*\].u_aligner/*}
  bank {*g_bank\[*\].u_bank/*}
  search_ctrl {*/u_search/*}
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach {unit pattern} $units {
  set cells($unit) 0
  set flops($unit) 0
  set area($unit) 0.0
}
set cells(rest) 0
set flops(rest) 0
set area(rest) 0.0
set buffers 0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isBlock] || [string match sg13g2_IOPad* $name] } {
    continue
  }
  if { [string match sg13g2_buf_* $name] } {
    incr buffers
    continue
  }
  set unit rest
  set path [string map {\\ {}} [$inst getName]]
  foreach {candidate pattern} $units {
    if { [string match $pattern $path] } {
      set unit $candidate
      break
    }
  }
  incr cells($unit)
  if { [$master isSequential] } {
    incr flops($unit)
  }
  set area($unit) [expr { $area($unit) + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
}

set report [open $::env(REPORTS_DIR)/synth_units.txt w]
puts $report [format "%-14s %8s %8s %12s" unit cells flops area_um2]
set total_cells 0
set total_flops 0
set total_area 0.0
foreach unit [concat [dict keys $units] rest] {
  puts $report [format "%-14s %8d %8d %12.0f" $unit $cells($unit) $flops($unit) $area($unit)]
  incr total_cells $cells($unit)
  incr total_flops $flops($unit)
  set total_area [expr { $total_area + $area($unit) }]
}
puts $report [format "%-14s %8d %8d %12.0f" total $total_cells $total_flops $total_area]
puts $report "ABC buffers left out: $buffers"
close $report
puts [exec cat $::env(REPORTS_DIR)/synth_units.txt]
