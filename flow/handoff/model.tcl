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

# write_timing_model sets derating aside, so the delays compared below
# leave it out too.
unset_timing_derate

# Latest and earliest arrival of each transition at a port after the clock
# edge that launches it, as {rise_min rise_max fall_min fall_max}, with the
# clocks that launch it
proc port_delays { port } {
  sta::redirect_string_begin
  report_arrival -digits 6 [get_ports $port]
  set text [sta::redirect_string_end]
  set delays {{} {} {} {}}
  set clocks {}
  foreach line [split $text "\n"] {
    if { ![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock edge \
           rise_min rise_max fall_min fall_max] } {
      continue
    }
    lappend clocks "$clock $edge"
    set edge_time [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] [expr { $edge eq "v" }]]]
    foreach index {0 1 2 3} value [list $rise_min $rise_max $fall_min $fall_max] {
      if { $value eq "---" } {
        continue
      }
      set delay [expr { $value - $edge_time }]
      set known [lindex $delays $index]
      if { $known eq "" || ($index % 2 == 0 && $delay < $known) || ($index % 2 == 1 && $delay > $known) } {
        lset delays $index $delay
      }
    }
  }
  return [list $delays $clocks]
}

# Model of the layout as constrained
# Its pins on input clocks keep their clock tree paths, which cover the
# registers of those clocks alone.
set constrained_lib [file join $work_dir cat_chip_${corner}_constrained.lib]
file delete $constrained_lib
write_timing_model -library_name cat_chip_$corner -cell_name cat_chip $constrained_lib

# Outputs on generated clocks
# write_timing_model relates a clocked output only to the port on which its
# launching clock is defined, so the outputs on clk_half and out_clk get no
# arc from clk_core. Their delays are kept here to compare with the model.
set generated {}
foreach clock [all_clocks] {
  if { [$clock is_generated] } {
    lappend generated [get_name $clock]
  }
}
set divided_ports {}
set divided_delays [dict create]
foreach port [all_outputs] {
  set name [get_full_name $port]
  lassign [port_delays $name] delays clocks
  foreach launch $clocks {
    if { [lindex $launch 0] in $generated } {
      lappend divided_ports $name
      dict set divided_delays $name $delays
      break
    }
  }
}
utl::info FLW 1218 "[llength $divided_ports] outputs are launched by [join $generated {, }]."

# Dividers
# The generated clocks come from registers toggled by an input clock. For
# the model each such register is read as a clock buffer with the kit's
# clock-to-Q tables (rising CLK to rising and to falling Q), so clk_core
# itself reaches the clk_half registers and out_clk with the layout's delays.
set dividers {}
foreach clock $generated {
  foreach source [get_property [get_clocks $clock] sources] {
    foreach cell [get_fanin -to $source -flat -only_cells -startpoints_only -trace_arcs enabled] {
      if { [get_full_name $cell] ne "" && [lsearch -exact $dividers $cell] < 0 } {
        lappend dividers $cell
      }
    }
  }
}
if { [llength $dividers] == 0 } {
  utl::error FLW 1219 "No register drives the generated clocks [join $generated {, }]."
}

proc liberty_items { lines } {
  set items {}
  set depth 0
  foreach line $lines {
    set change [expr { [regexp -all {\{} $line] - [regexp -all {\}} $line] }]
    if { $depth == 0 } {
      if { $change > 0 } {
        set header $line
        set body {}
        set depth $change
      } else {
        lappend items [list attribute $line {}]
      }
      continue
    }
    incr depth $change
    if { $depth == 0 } {
      lappend items [list group $header $body]
    } else {
      lappend body $line
    }
  }
  return $items
}

proc group_kind { header } {
  regexp {^\s*(\w+)} $header -> kind
  return $kind
}

set db [ord::get_db]
set tech [$db getTech]
set units [$tech getDbUnitsPerMicron]
foreach layer [$tech getLayers] {
  if { [$layer getType] eq "ROUTING" } {
    set pin_layer [$layer getName]
    break
  }
}
set model_cells [dict create]
foreach divider $dividers {
  set kit_cell [get_property $divider liberty_cell]
  set kit_name [get_property $kit_cell name]
  set model_name ${kit_name}_divider_model
  set db_inst [sta::sta_to_db_inst $divider]
  if { ![dict exists $model_cells $kit_name] } {
    dict set model_cells $kit_name 1

    # Liberty cell from the corner's own kit file
    set stream [open [get_property $kit_cell filename]]
    set kit_lines [split [read $stream] "\n"]
    close $stream
    set library_line [lsearch -regexp $kit_lines {^\s*library\s*\(}]
    set first_cell [lsearch -regexp $kit_lines {^\s*cell\s*\(}]
    set cell_line [lsearch -regexp $kit_lines "^\\s*cell\\s*\\(\\s*\"?$kit_name\"?\\s*\\)"]
    lassign [lindex [liberty_items [lrange $kit_lines $cell_line end]] 0] type header cell_body
    set out [list "library (${model_name}_$corner) \{"]
    lappend out {*}[lrange $kit_lines [expr { $library_line + 1 }] [expr { $first_cell - 1 }]]
    lappend out "  cell ($model_name) \{"
    set clock_arcs 0
    foreach item [liberty_items $cell_body] {
      lassign $item type first body
      if { $type eq "attribute" } {
        if { [regexp {^\s*area\s*:} $first] } {
          lappend out $first
        }
        continue
      }
      if { [group_kind $first] ne "pin" } {
        continue
      }
      lappend out $first
      foreach pin_item [liberty_items $body] {
        lassign $pin_item type pin_first pin_body
        if { $type eq "attribute" } {
          if { ![regexp {^\s*(function|nextstate_type)\s*:} $pin_first] } {
            lappend out $pin_first
          }
          continue
        }
        if { [group_kind $pin_first] ne "timing" } {
          continue
        }
        set text [join $pin_body "\n"]
        if { ![regexp {related_pin\s*:\s*"CLK"} $text] || ![regexp {timing_type\s*:\s*rising_edge} $text] } {
          lappend out $pin_first {*}$pin_body "      \}"
          continue
        }
        # A rising CLK only, to either edge of Q, as the register does
        incr clock_arcs
        foreach {sense arc_type tables} {
          positive_unate combinational_rise {cell_rise rise_transition}
          negative_unate combinational_fall {cell_fall fall_transition}
        } {
          lappend out $pin_first
          foreach timing_item [liberty_items $pin_body] {
            lassign $timing_item timing_type timing_first timing_body
            if { $timing_type eq "attribute" } {
              if { [regexp {^\s*(related_pin|when|sdf_cond)\s*:} $timing_first] } {
                lappend out $timing_first
              }
            } elseif { [group_kind $timing_first] in $tables } {
              lappend out $timing_first {*}$timing_body "        \}"
            }
          }
          lappend out "        timing_sense : $sense;" "        timing_type : $arc_type;" "      \}"
        }
      }
      lappend out "    \}"
    }
    lappend out "  \}" "\}"
    if { $clock_arcs == 0 } {
      utl::error FLW 1220 "$kit_name has no rising-edge arc from CLK to read as a clock buffer."
    }
    set model_lib [file join $work_dir ${model_name}_$corner.lib]
    set stream [open $model_lib w]
    puts $stream [join $out "\n"]
    close $stream

    # Library cell with the kit cell's size and pins
    set kit_master [$db_inst getMaster]
    set lef [list "VERSION 5.8 ;" "BUSBITCHARS \"\[\]\" ;" "DIVIDERCHAR \"/\" ;" "MACRO $model_name" \
      "  CLASS CORE ;" "  SIZE [expr { double([$kit_master getWidth]) / $units }] BY\
      [expr { double([$kit_master getHeight]) / $units }] ;"]
    foreach mterm [$kit_master getMTerms] {
      lappend lef "  PIN [$mterm getName]" "    DIRECTION [$mterm getIoType] ;" \
        "    USE [$mterm getSigType] ;" "    PORT" "      LAYER $pin_layer ;" \
        "        RECT 0 0 0.1 0.1 ;" "    END" "  END [$mterm getName]"
    }
    lappend lef "END $model_name" "END LIBRARY"
    set model_lef [file join $work_dir ${model_name}_$corner.lef]
    set stream [open $model_lef w]
    puts $stream [join $lef "\n"]
    close $stream
    read_lef -library $model_lef
    read_liberty $model_lib
  }
  if { ![$db_inst swapMaster [$db findMaster $model_name]] } {
    utl::error FLW 1221 "[get_full_name $divider] cannot be read as $model_name."
  }
  utl::info FLW 1222 "[get_full_name $divider] ($kit_name) is read as a clock buffer for the model."
}

# The input clocks now reach the divided registers and out_clk themselves.
foreach clock $generated {
  delete_generated_clock [get_clocks $clock]
}
set_propagated_clock [all_clocks]

# Each output on a divided clock must now be launched by the rising edge of
# one input clock, with the delays it had from its generated clock.
set wrong {}
dict for {name delays} $divided_delays {
  lassign [port_delays $name] model_delays clocks
  if { [llength $clocks] != 1 || [lindex $clocks 0 1] ne "^" || [lindex $clocks 0 0] in $generated } {
    lappend wrong "$name launched by [join $clocks {, }]"
    continue
  }
  foreach label {rise_min rise_max fall_min fall_max} before $delays after $model_delays {
    if { $before eq "" || $after eq "" || abs($before - $after) > 0.001 } {
      lappend wrong "$name $label $before against $after ns"
    }
  }
  utl::info FLW 1223 [format "%s after %s rise: rise %.3f to %.3f ns, fall %.3f to %.3f ns" \
    $name [lindex $clocks 0 0] {*}$model_delays]
}
if { [llength $wrong] } {
  utl::error FLW 1224 "The divided clocks read as buffers do not give the layout's delays: [join $wrong {; }]"
}

set divided_lib [file join $work_dir cat_chip_${corner}_divided.lib]
file delete $divided_lib
write_timing_model -library_name cat_chip_$corner -cell_name cat_chip $divided_lib

# Merged model
# The divided model, with the input clocks' pins of the constrained one.
# Every other pin must be the same in both.
proc pin_groups { lines } {
  set groups [dict create]
  set index 0
  foreach line $lines {
    if { [regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name] } {
      set depth 0
      set end $index
      foreach body_line [lrange $lines $index end] {
        incr depth [expr { [regexp -all {\{} $body_line] - [regexp -all {\}} $body_line] }]
        if { $depth == 0 } {
          break
        }
        incr end
      }
      dict set groups $name [list $index $end]
    }
    incr index
  }
  return $groups
}

foreach kind {constrained divided} file [list $constrained_lib $divided_lib] {
  set stream [open $file]
  set ${kind}_lines [split [read $stream] "\n"]
  close $stream
  set ${kind}_pins [pin_groups [set ${kind}_lines]]
}
set first_pin [lindex [dict get $divided_pins [lindex [dict keys $divided_pins] 0]] 0]
if { [lrange $constrained_lines 0 $first_pin-1] ne [lrange $divided_lines 0 $first_pin-1] } {
  utl::error FLW 1225 "The two models differ before their first pin."
}
if { [lsort [dict keys $constrained_pins]] ne [lsort [dict keys $divided_pins]] } {
  utl::error FLW 1226 "The two models have different pins."
}
set merged $divided_lines
set replaced {}
foreach name [lreverse [dict keys $divided_pins]] {
  lassign [dict get $divided_pins $name] start end
  lassign [dict get $constrained_pins $name] old_start old_end
  set group [lrange $constrained_lines $old_start $old_end]
  if { $group eq [lrange $divided_lines $start $end] } {
    continue
  }
  set port [get_ports $name]
  if { [get_property $port direction] eq "input" && [sta::is_clock_src [sta::get_port_pin $port]] } {
    set merged [lreplace $merged $start $end {*}$group]
    lappend replaced $name
  } elseif { $name ni $divided_ports } {
    utl::error FLW 1227 "Pin $name of the model changed when the dividers were read as buffers."
  }
}
utl::info FLW 1228 "Clock tree paths of [join $replaced {, }] taken from the constrained model."

set notes [list \
  "cat_chip timing model at $corner, func mode, written by make handoff (write_timing_model)" \
  "" \
  "A timing abstract for board and system timing. It holds the pin capacitances, setup" \
  "and hold of every timed input against its input clock, clock-to-output delays over" \
  "the load and the insertion of each input clock, from the final database with the" \
  "sign-off parasitics of this corner and the flat func constraints, without driving" \
  "cells and without on-chip variation. Each arc has one delay, that of the latest path" \
  "at this corner, so early paths are to be timed with the fast model." \
  "" \
  "clk_half and out_clk are generated inside the chip by a register that toggles on" \
  "clk_core. For this model that register is read as a clock buffer with the kit's" \
  "clock-to-Q tables, so out_clk, out_valid, out_data and out_err have rising-edge arcs" \
  "from clk_core: the layout's delays from the clk_core pad through the divider, the" \
  "clock mux and the clk_half tree, which make handoff compares with the generated clocks'" \
  "own. Every rising edge of clk_core toggles out_clk and every second one launches the" \
  "output words; which one is set by reset and is not in the model, so out_clk must be" \
  "declared at this pin as clk_core divided by 2, as in cat_chip_func.sdc. The clock" \
  "tree paths of clk_core cover the registers on clk_core alone." \
  "" \
  "The clocks must be propagated where the model is used. With an ideal clock a timer" \
  "takes the clock tree path off every arc from that clock." \
  "" \
  "Left out: the modes scan_shift, scan_capture, bist and jtag, paths inside the chip," \
  "test_mode and scan_en (held at 0), the supply pins and power."]
set merged [linsert $merged 0 "/*" {*}[lmap line $notes { string trimright " $line" }] "*/"]

set temporary [file join $work_dir cat_chip_$corner.lib]
set stream [open $temporary w]
puts -nonewline $stream [join $merged "\n"]
close $stream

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
