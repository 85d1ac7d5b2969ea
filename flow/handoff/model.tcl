# Liberty timing model of the chip at one corner, in the functional mode

source [file join [file dirname [info script]] load.tcl]

# Constraints
# The flat func constraints without set_driving_cell: write_timing_model
# counts a port's driving cell into every arc of that port.
set stream [open [required_env HANDOFF_FUNC_SDC]]
set lines [split [read $stream] "\n"]
close $stream
set kept {}
set dropped 0
foreach line $lines {
  if { [string match "set_driving_cell *" $line] } {
    if { [string index $line end] eq "\\" } {
      utl::error FLW 1213 "A set_driving_cell command runs on over one line: $line"
    }
    incr dropped
    continue
  }
  lappend kept $line
}
if { $dropped == 0 } {
  utl::error FLW 1214 "The func constraints hold no set_driving_cell to leave out."
}
set model_sdc [file join $work_dir func_model_$corner.sdc]
set stream [open $model_sdc w]
puts -nonewline $stream [join $kept "\n"]
close $stream
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# Parasitics of the same corner
read_spef [file join $view_dir cat_chip_$corner.spef]

set temporary [file join $work_dir cat_chip_$corner.lib]
file delete $temporary
write_timing_model -library_name cat_chip_$corner -cell_name cat_chip $temporary

# Every timed port needs an arc
# An input clock needs its insertion, any other input a check against an
# input clock, and an output an arc from an input clock. Ports that the
# mode holds constant (test_mode, scan_en) need none.
set stream [open $temporary]
set pin ""
set arcs [dict create]
while { [gets $stream line] >= 0 } {
  if { [regexp {^\s*pin\("([^"]+)"\)} $line -> pin] } {
    continue
  }
  if { [regexp {related_pin : "([^"]+)"} $line -> related] } {
    dict lappend arcs $pin $related
  } elseif { [regexp {timing_type : (min|max)_clock_tree_path} $line] } {
    dict lappend arcs $pin tree
  }
}
close $stream

set missing {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set pin_of_port [sta::get_port_pin $port]
  if { $direction ni {input output} || [sta::pin_sim_logic_value $pin_of_port] ne "X" } {
    continue
  }
  set found [expr { [dict exists $arcs $name] ? [dict get $arcs $name] : {} }]
  if { $direction eq "input" && [sta::is_clock_src $pin_of_port] } {
    set wanted tree
  } else {
    set wanted clock
  }
  set good 0
  foreach related $found {
    if { $wanted eq "tree" && $related eq "tree" } {
      set good 1
    }
    if { $wanted eq "clock" && $related ne "tree" && $related ne $name
         && [get_property [get_ports $related] direction] eq "input" } {
      set good 1
    }
  }
  if { !$good } {
    lappend missing $name
  }
}
if { [llength $missing] } {
  utl::error FLW 1215 "write_timing_model gave no arc from an input clock for [llength $missing]\
    ports ([join $missing {, }]); the model is left in $temporary and not handed off."
}
finish_view $temporary [file join $view_dir cat_chip_$corner.lib]
