# Clock balance of clk_core on the ECO's extracted result (touch-up step 0)
#
# The specification (Clocks and resets) holds clk_core's insertion to
# 3.5 ns and its register skew to 0.6 ns at slow. Both are read on the
# routed result, so a tree that the tree step balanced by placement
# estimates can leave them broken: registers behind a clock gate whose
# registers lie in two groups far apart come late (the gate and its root
# buffer sit between the groups, with long wires to both), the ECO's slew
# splits add a buffer behind such wires, and the lane trees under the
# trunk come early. Here, on the extracted wires:
# 1. A clock gate with a register later than the latest target is fed
#    from one or two buffers higher in the tree (its clock net's driver's
#    own input), where that net has a free load and no non-default rule.
# 2. A slew split of the ECO (leaf_split_*) with a register later than the
#    target is fed from the net above its leaf buffer, under the same
#    conditions as a gate in 1, so that its buffer still drives its far
#    registers; where that net has a wide rule or eight loads, it is taken
#    back. Taking every late split back put a long leaf wire straight onto
#    the far registers: in run 30, 12 splits taken back raised the worst
#    clock-pin slew at typical from 286.38 ps on 2 pins to 385.34 ps on 16.
# 2b. A register later than the target at the far end of a long leaf
#    wire moves to a nearer leaf buffer of the same clock gate
#    (clk_move_far_registers says when).
# 3. Every part of the tree whose registers all lie before the earliest
#    target (the latest register less the window) and that has room for
#    it below the latest register gets a delay buffer in front of all its
#    loads; a register on a net that also feeds buffers gets it alone.
#    The step is repeated while it helps, up to three passes.
# The arrivals are read in func at slow, as the clock figures are.
# On run 29's ECO result (2.484 to 3.550 ns, skew 1.066 ns after routing)
# a trial of these three steps read 2.702 to 3.219 ns by this extraction,
# with placement estimates for the changed nets: two gates fed higher
# (beam 4's accumulator gate, 3.550 to 3.334 ns after the first move),
# twelve splits taken back and 26 delay buffers in three passes.
# On run 31's first ECO round (a scratch trial of the whole balance, not
# routed), taking every late split back gave 2.694 to 3.194 ns and put a
# clock pin of beam 2's search offset registers at 0.264 ns of slew at
# slow; feeding 9 of the 13 from higher and taking 4 back gave 2.706 to
# 3.208 ns with no clock-pin slew above what the round had left.

set ::clk_hi_target [expr { 3.5e-9 - 0.30e-9 }]
set ::clk_window [expr { 0.6e-9 - 0.10e-9 }]

# The ECO's helpers (flow/eco.tcl), for this stage
if { [info commands median] eq "" } {
  proc median { values } {
    set values [lsort -integer $values]
    lindex $values [expr { [llength $values] / 2 }]
  }
}
if { [info commands undo_split] eq "" } {
  proc undo_split { buffer } {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm X] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
      if { ![$iterm isOutputSignal] } {
        lappend loads $iterm
      }
    }
    odb::dbInst_destroy $buffer
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbNet_destroy $output
  }
}

# Output pin of a cell instance, or NULL
proc clk_output { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc clk_input { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" } {
      return $iterm
    }
  }
  return NULL
}

proc clk_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc clk_pin_name { iterm } {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if { $pin eq "" || $pin eq "NULL" } {
    return ""
  }
  get_full_name $pin
}

proc clk_is_tree_cell { master } {
  expr { [string match sg13g2_buf_* $master] || [string match sg13g2_*lgcp* $master] }
}

# Register clock pins (timer names) below a net, through buffers and gates
proc clk_registers_below { net arrivals } {
  set found {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [clk_is_tree_cell $master] } {
      set out [clk_output $inst]
      if { $out ne "NULL" && [$out getNet] ne "NULL" } {
        lappend found {*}[clk_registers_below [$out getNet] $arrivals]
      }
    } else {
      set name [clk_pin_name $iterm]
      if { $name ne "" && [dict exists $arrivals $name] } {
        lappend found $name
      }
    }
  }
  return $found
}

proc clk_range { names arrivals } {
  set values {}
  foreach name $names {
    lappend values [dict get $arrivals $name]
  }
  if { [llength $values] == 0 } {
    return {}
  }
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

proc clk_load_count { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      incr count
    }
  }
  return $count
}

# The net that feeds a clock net's buffer driver, where it can take one
# more load: no wide rule and fewer than eight loads; else NULL
proc clk_upper_net { net } {
  set driver [clk_driver $net]
  if { $driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] } {
    return NULL
  }
  set upper_in [clk_input [$driver getInst]]
  if { $upper_in eq "NULL" } {
    return NULL
  }
  set upper [$upper_in getNet]
  if { [$upper getNonDefaultRule] ne "NULL" || [clk_load_count $upper] >= 8 } {
    return NULL
  }
  return $upper
}

proc clk_ns { seconds } {
  format %.3f [expr { $seconds * 1e9 }]
}

proc clock_balance { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # 1. Late gates fed from higher in the tree
  set fed 0
  for { set pass 1 } { $pass <= 2 } { incr pass } {
    read_mode func
    set arrivals [clk_core_arrivals]
    set changed 0
    foreach inst [$block getInsts] {
      if { ![string match sg13g2_*lgcp* [[$inst getMaster] getName]] } {
        continue
      }
      set out [clk_output $inst]
      set in [clk_input $inst]
      if { $out eq "NULL" || $in eq "NULL" || [$out getNet] eq "NULL" } {
        continue
      }
      set range [clk_range [clk_registers_below [$out getNet] $arrivals] $arrivals]
      if { $range eq {} || [lindex $range 1] <= $::clk_hi_target } {
        continue
      }
      set net [$in getNet]
      set driver [clk_driver $net]
      if { $driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] } {
        continue
      }
      set upper_in [clk_input [$driver getInst]]
      if { $upper_in eq "NULL" } {
        continue
      }
      set upper [$upper_in getNet]
      if { [$upper getNonDefaultRule] ne "NULL" || [clk_load_count $upper] >= 8 } {
        utl::info FLW 941 "Clock balance: [$inst getName] (latest [clk_ns [lindex $range 1]] ns) left on [$net getName]; the net above has a wide rule or eight loads."
        continue
      }
      $in disconnect
      $in connect $upper
      utl::info FLW 942 "Clock balance: [$inst getName] (latest [clk_ns [lindex $range 1]] ns) moved from [$net getName] to [$upper getName]."
      incr changed
    }
    incr fed $changed
    if { $changed == 0 } {
      break
    }
    uplevel #0 $::repair_parasitics
  }

  # 2. Late slew splits fed from higher in the tree, or taken back
  read_mode func
  set arrivals [clk_core_arrivals]
  set undone 0
  set fed_splits 0
  foreach inst [$block getInsts] {
    if { ![string match *leaf_split_* [$inst getName]] } {
      continue
    }
    set out [clk_output $inst]
    if { $out eq "NULL" || [$out getNet] eq "NULL" } {
      continue
    }
    set range [clk_range [clk_registers_below [$out getNet] $arrivals] $arrivals]
    if { $range eq {} || [lindex $range 1] <= $::clk_hi_target } {
      continue
    }
    set in [$inst findITerm A]
    set upper [clk_upper_net [$in getNet]]
    if { $upper ne "NULL" } {
      $in disconnect
      $in connect $upper
      utl::info FLW 950 "Clock balance: split [$inst getName] (latest [clk_ns [lindex $range 1]] ns) fed from [$upper getName]."
      incr fed_splits
      continue
    }
    utl::info FLW 950 "Clock balance: split [$inst getName] (latest [clk_ns [lindex $range 1]] ns) taken back; the net above has a wide rule or eight loads."
    undo_split $inst
    incr undone
  }
  if { $undone > 0 || $fed_splits > 0 } {
    uplevel #0 $::repair_parasitics
  }
  utl::info FLW 943 "Clock balance: $fed gates fed from higher in the tree, $fed_splits late slew splits fed from higher, $undone taken back."

  # 2b. Late registers at the far end of a leaf wire
  set moved [clk_move_far_registers]
  if { $moved > 0 } {
    uplevel #0 $::repair_parasitics
  }

  # 3. Early parts of the tree delayed
  set index 0
  for { set pass 1 } { $pass <= 3 } { incr pass } {
    read_mode func
    set arrivals [clk_core_arrivals]
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
    set low [expr { min($latest, $::clk_hi_target) - $::clk_window }]
    utl::info FLW 944 "Clock balance pass $pass: clk_core registers from [clk_ns $earliest] to [clk_ns $latest] ns, earliest target [clk_ns $low] ns."
    if { $earliest >= $low } {
      break
    }
    set ::clk_edits {}
    clk_delay_walk [clk_root_net] $arrivals $low $latest
    if { [llength $::clk_edits] == 0 } {
      break
    }
    foreach edit $::clk_edits {
      lassign $edit pins x y
      set name clock_skew_$index
      incr index
      set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins \
        -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
        -buffer_name $name -net_name ${name}_net]
      [[[sta::sta_to_db_inst $buffer] findITerm X] getNet] setSigType CLOCK
    }
    utl::info FLW 945 "Clock balance pass $pass: [llength $::clk_edits] delay buffers."
    uplevel #0 $::repair_parasitics
  }
  read_mode func
  set arrivals [clk_core_arrivals]
  utl::info FLW 946 [format "Clock balance: clk_core registers from %s to %s ns at slow in func, %d delay buffers." \
    [clk_ns [tcl::mathfunc::min {*}[dict values $arrivals]]] [clk_ns [tcl::mathfunc::max {*}[dict values $arrivals]]] $index]
}

# The clock gate (or the tree's root, "") that a clock net hangs under,
# through buffers
proc clk_gate_of { net } {
  for { set level 0 } { $level < 40 } { incr level } {
    set driver [clk_driver $net]
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_*lgcp* $master] } {
      return [$inst getName]
    }
    if { ![string match sg13g2_buf_* $master] } {
      return ""
    }
    set in [clk_input $inst]
    if { $in eq "NULL" } {
      return ""
    }
    set net [$in getNet]
  }
  return ""
}

# A register later than the latest target whose leaf wire is long moves to
# the leaf buffer of the same clock gate nearest to it, where that buffer
# has a free load, no wide rule, registers 0.05 to 0.30 ns earlier, and
# lies at most half as far from the register; the register's setup slack
# at slow must cover the earlier clock with 0.05 ns to spare. In run 30,
# beam 4's accumulator write_valid_q sat 475 um from its leaf buffer,
# 0.04 ns after that leaf's other registers and 0.08 ns after the rest of
# the gate's registers (3.308 ns; skew 0.620 ns at sign-off).
proc clk_move_far_registers { } {
  set block [ord::get_db_block]
  read_mode func
  set arrivals [clk_core_arrivals]
  # Leaf buffers with their gate, place, loads and latest register
  set leaves [dict create]
  foreach inst [$block getInsts] {
    if { ![string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      continue
    }
    set out [clk_output $inst]
    if { $out eq "NULL" || [$out getNet] eq "NULL" } {
      continue
    }
    set net [$out getNet]
    if { [$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL" } {
      continue
    }
    set latest ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set name [clk_pin_name $iterm]
      if { $name ne "" && [dict exists $arrivals $name] } {
        set value [dict get $arrivals $name]
        if { $latest eq "" || $value > $latest } {
          set latest $value
        }
      }
    }
    if { $latest eq "" } {
      continue
    }
    lassign [iterm_location $out] x y
    dict set leaves [$net getName] [dict create gate [clk_gate_of $net] x $x y $y \
      loads [clk_load_count $net] latest $latest]
  }
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  dict for {name arrival} $arrivals {
    if { $arrival <= $::clk_hi_target } {
      continue
    }
    set pin [sta::find_pin $name]
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if { ![dict exists $leaves [$net getName]] } {
      continue
    }
    set own [dict get $leaves [$net getName]]
    lassign [iterm_location $iterm] rx ry
    set far [expr { abs($rx - [dict get $own x]) + abs($ry - [dict get $own y]) }]
    set best ""
    set best_distance [expr { $far / 2 }]
    dict for {other info} $leaves {
      if { $other eq [$net getName] || [dict get $info gate] ne [dict get $own gate]
           || [dict get $info loads] >= 8 || [dict get $info latest] > $arrival - 0.05e-9
           || [dict get $info latest] < $arrival - 0.30e-9 } {
        continue
      }
      set distance [expr { abs($rx - [dict get $info x]) + abs($ry - [dict get $info y]) }]
      if { $distance < $best_distance } {
        set best $other
        set best_distance $distance
      }
    }
    if { $best eq "" } {
      utl::info FLW 948 "Clock balance: $name ([clk_ns $arrival] ns, [expr { $far / $dbu }] um from its leaf buffer) left; no nearer leaf buffer of its gate."
      continue
    }
    set earlier [expr { $arrival - [dict get $leaves $best latest] }]
    set paths [find_timing_paths -to [get_cells -of_objects $pin] -path_delay max -corner slow -group_path_count 1]
    # Path slack comes in ns, arrivals in seconds
    set slack [expr { [llength $paths] ? [get_property [lindex $paths 0] slack] * 1e-9 : 1e-9 }]
    if { $slack < $earlier + 0.05e-9 } {
      utl::info FLW 948 "Clock balance: $name ([clk_ns $arrival] ns) left; setup slack [clk_ns $slack] ns into it."
      continue
    }
    $iterm disconnect
    $iterm connect [$block findNet $best]
    dict set leaves $best loads [expr { [dict get $leaves $best loads] + 1 }]
    dict set leaves [$net getName] loads [expr { [dict get $own loads] - 1 }]
    utl::info FLW 948 "Clock balance: $name ([clk_ns $arrival] ns, [expr { $far / $dbu }] um from its leaf buffer) moved to $best, [expr { $best_distance / $dbu }] um away."
    incr moved
  }
  utl::info FLW 949 "Clock balance: $moved late registers moved to a nearer leaf buffer."
  return $moved
}

# The clk_core net below the pad's core-side pin
proc clk_root_net { } {
  set block [ord::get_db_block]
  set inst [$block findInst u_pad_clk_core]
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" } {
      return [$iterm getNet]
    }
  }
  utl::error FLW 947 "No clock net at u_pad_clk_core."
}

# Walks down from a net; where every register below lies before low and
# the latest of them has room to move, the net's loads get a delay buffer
proc clk_delay_walk { net arrivals low latest } {
  set regs [clk_registers_below $net $arrivals]
  set range [clk_range $regs $arrivals]
  if { $range eq {} } {
    return
  }
  lassign $range first last
  if { $first >= $low } {
    return
  }
  set driver [clk_driver $net]
  # 0.12 ns is about one sg13g2_buf_4 at slow; room is kept for two
  set movable [expr { $last + 0.25e-9 <= $latest }]
  if { $movable && $driver ne "NULL" && [$net getNonDefaultRule] eq "NULL"
       && [clk_is_tree_cell [[[$driver getInst] getMaster] getName]] } {
    set pins {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      lappend pins $pin
      lassign [iterm_location $iterm] x y
      lappend xs $x
      lappend ys $y
    }
    lassign [iterm_location $driver] dx dy
    lappend ::clk_edits [list $pins $dx $dy]
    return
  }
  # Otherwise down the tree; early registers on this net itself get their
  # own buffer where they have room
  set early {}
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [clk_is_tree_cell [[$inst getMaster] getName]] } {
      set out [clk_output $inst]
      if { $out ne "NULL" && [$out getNet] ne "NULL" } {
        clk_delay_walk [$out getNet] $arrivals $low $latest
      }
    } else {
      set name [clk_pin_name $iterm]
      if { $name ne "" && [dict exists $arrivals $name] && [dict get $arrivals $name] < $low
           && [dict get $arrivals $name] + 0.25e-9 <= $latest && $driver ne "NULL"
           && [$net getNonDefaultRule] eq "NULL" } {
        lappend early [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        lassign [iterm_location $iterm] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if { [llength $early] > 0 } {
    lappend ::clk_edits [list $early [median $xs] [median $ys]]
  }
}
