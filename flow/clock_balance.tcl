# clk_core balancing after the tree: leaf taps, clock gates and the divider

set block [ord::get_db_block]
set db [ord::get_db]
set power [$block findNet VDD]
set ground [$block findNet VSS]
set tolerance $::env(CLOCK_BALANCE_NS)
set divider_lead $::env(CLOCK_DIVIDER_LEAD_NS)

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc clock_source_of { inst } {
  # The first clock gate on the way back from a register's clock pin (or
  # NULL), and the tap or other cell that the walk ends on
  set gate NULL
  set net [[$inst findITerm CLK] getNet]
  while { 1 } {
    set driver [net_driver $net]
    if { $driver == "NULL" } {
      return [list $gate NULL]
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if { [string match clk_core_tap_* [$source getName]] || [string match clk_core_spine_buf_* [$source getName]] } {
      return [list $gate $source]
    }
    if { [string match sg13g2_slgcp* $master] } {
      if { $gate == "NULL" } {
        set gate $source
      }
      set net [[$source findITerm CLK] getNet]
    } elseif { [string match sg13g2_buf* $master] } {
      set net [[$source findITerm A] getNet]
    } else {
      return [list $gate $source]
    }
  }
}

proc pin_arrival { iterm } {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  get_property [get_pins $name] arrival_max_rise
}

proc mean { values } {
  expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }
}

# Buffers in front of a clock pin, at its cell
proc delay_pin { iterm master_name stages prefix } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  lassign [[$iterm getInst] getLocation] x y
  for { set stage 0 } { $stage < $stages } { incr stage } {
    set input [$iterm getNet]
    set output [odb::dbNet_create $block ${prefix}_$stage]
    $output setSigType CLOCK
    set buffer [odb::dbInst_create $block $master ${prefix}_buf_$stage]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    [$buffer findITerm A] connect $input
    $iterm disconnect
    [$buffer findITerm X] connect $output
    $iterm connect $output
  }
}

# Register arrivals below the leaf taps and the spine, by tap and by gate
proc register_arrivals {} {
  set block [ord::get_db_block]
  set taps [dict create]
  set gates [dict create]
  set ungated {}
  foreach inst [$block getInsts] {
    if { ![string match sg13g2_sdfrbpq* [[$inst getMaster] getName]] } {
      continue
    }
    set arrival [pin_arrival [$inst findITerm CLK]]
    if { $arrival eq "" } {
      continue
    }
    # Flops behind the link, TCK and half-rate muxes end their walk at the
    # mux and stay out of the target
    lassign [clock_source_of $inst] gate root
    if { $root == "NULL" || ![regexp {^clk_core_(tap_leaf|tap_gates|spine_buf)_} [$root getName]] } {
      continue
    }
    dict lappend taps [$root getName] $arrival
    if { $gate != "NULL" } {
      dict lappend gates [$gate getName] $arrival
    } else {
      lappend ungated $arrival
    }
  }
  list $taps $gates $ungated
}

# Leaf taps
# The spine gives every leaf tap the same arrival, but the trees below the
# taps differ. A tap is judged by the mean of its registers against the
# latest tap, and one that is early by more than CLOCK_BALANCE_NS gets large
# buffers at its input: one first to measure a stage, then the rest at once.
proc tap_means {} {
  set block [ord::get_db_block]
  set means [dict create]
  foreach inst [$block getInsts] {
    if { ![string match sg13g2_sdfrbpq* [[$inst getMaster] getName]] } {
      continue
    }
    lassign [clock_source_of $inst] gate root
    if { $gate != "NULL" || $root == "NULL" || ![string match clk_core_tap_leaf_* [$root getName]] } {
      continue
    }
    set arrival [pin_arrival [$inst findITerm CLK]]
    if { $arrival ne "" } {
      dict lappend means [$root getName] $arrival
    }
  }
  dict map { tap arrivals } $means {
    mean $arrivals
  }
}

set means [tap_means]
set latest [tcl::mathfunc::max {*}[dict values $means]]
set early_taps {}
dict for { tap tap_mean } $means {
  if { $latest - $tap_mean > $tolerance } {
    lappend early_taps $tap
    delay_pin [[$block findInst $tap] findITerm A] sg13g2_buf_16 1 ${tap}_delay_0
  }
}
if { [llength $early_taps] > 0 } {
  estimate_parasitics -placement
  set after [tap_means]
  foreach tap $early_taps {
    set stage_delay [expr { [dict get $after $tap] - [dict get $means $tap] }]
    set error [expr { $latest - [dict get $after $tap] }]
    set stages 0
    if { $stage_delay > 0.02 } {
      set stages [expr { int(round($error / $stage_delay)) }]
    }
    if { $stages > 0 } {
      delay_pin [[$block findInst $tap] findITerm A] sg13g2_buf_16 $stages ${tap}_delay_1
    }
    utl::info FLW 510 [format "Tap %s: %.3f ns behind the latest tap, %.3f ns a stage, %d more stages." \
      $tap [expr { $latest - [dict get $means $tap] }] $stage_delay $stages]
  }
  estimate_parasitics -placement
}

# Feeder sources for late gates: the spine buffers of the ungated branch
# and the buffers of its trees below the leaf taps, with their arrivals
proc ungated_buffers {} {
  set block [ord::get_db_block]
  set found {}
  foreach inst [$block getInsts] {
    if { ![string match sg13g2_buf* [[$inst getMaster] getName]] } {
      continue
    }
    set output [$inst findITerm X]
    if { [$output getNet] == "NULL" || [[$output getNet] getSigType] ne "CLOCK" } {
      continue
    }
    set net [[$inst findITerm A] getNet]
    set root NULL
    if { [regexp {^clk_core_spine_buf_core_[0-9]} [$inst getName]] } {
      set root $inst
      set net NULL
    }
    while { $net != "NULL" } {
      set driver [net_driver $net]
      if { $driver == "NULL" } {
        break
      }
      set source [$driver getInst]
      if { [string match clk_core_tap_leaf_core_* [$source getName]] } {
        set root $source
        break
      }
      if { ![string match sg13g2_buf* [[$source getMaster] getName]] } {
        break
      }
      set net [[$source findITerm A] getNet]
    }
    if { $root == "NULL" } {
      continue
    }
    lassign [$inst getLocation] x y
    set arrival [pin_arrival $output]
    if { $arrival ne "" } {
      lappend found [list $inst $x $y $arrival]
    }
  }
  return $found
}

# Gates
# A small gate is judged by the middle of its registers' arrivals against
# the mean of the registers below the leaf taps. A late gate gets its own
# buffer, fed from the ungated spine or tree at a point early enough and
# within CLOCK_FEED_UM of it, and an early one gets small buffers in front.
# Later passes mend what the feeders' loads moved.
set feed_reach [expr { $::env(CLOCK_FEED_UM) * [$block getDbUnitsPerMicron] }]
set feeder_delay 0.12
for { set pass 1 } { $pass <= $::env(CLOCK_BALANCE_PASSES) } { incr pass } {
  lassign [register_arrivals] taps gates ungated
  set target [mean $ungated]
  utl::info FLW 511 [format "Pass %d: clk_core registers below the leaf taps arrive at %.3f ns on average." $pass $target]
  set sources [ungated_buffers]

  set fed 0
  set delayed 0
  dict for { name arrivals } $gates {
    set middle [expr { ([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2 }]
    set gate [$block findInst $name]
    set gate_clock [$gate findITerm CLK]
    set error [expr { $middle - $target }]
    if { $error > $tolerance } {
      # Late: the latest source that is early enough, within reach
      set wanted [expr { [pin_arrival $gate_clock] - $error - $feeder_delay }]
      lassign [$gate getLocation] gate_x gate_y
      set best NULL
      set best_arrival 0
      foreach source $sources {
        lassign $source inst x y arrival
        if { $arrival > $wanted || abs($x - $gate_x) + abs($y - $gate_y) > $feed_reach } {
          continue
        }
        # The cells' fanout limit of 8 binds the tree too
        if { [llength [[[$inst findITerm X] getNet] getITerms]] > 8 } {
          continue
        }
        if { $best == "NULL" || $arrival > $best_arrival } {
          set best $inst
          set best_arrival $arrival
        }
      }
      if { $best != "NULL" } {
        set feed_net [[$best findITerm X] getNet]
        $gate_clock disconnect
        $gate_clock connect $feed_net
        delay_pin $gate_clock sg13g2_buf_8 1 clock_feed_${pass}_$fed
        incr fed
      }
    } elseif { $error < -$tolerance } {
      # Early: small buffers in front of the gate, about 0.1 ns each
      set stages [expr { max(1, int(round(-$error / 0.1))) }]
      delay_pin $gate_clock sg13g2_buf_2 $stages clock_balance_${pass}_$delayed
      incr delayed
    }
  }
  utl::info FLW 512 "Pass $pass: $fed clock gates fed from earlier in the tree, $delayed delayed."
  estimate_parasitics -placement
}

# Divider
# The divider is held CLOCK_DIVIDER_LEAD_NS ahead of the register mean, so
# that clk_half comes out early while the divider itself stays inside the
# spread of the clk_core registers. One small buffer is put in first to
# measure a stage, then the rest at once.
lassign [register_arrivals] taps gates ungated
set target [mean $ungated]
foreach inst [$block getInsts] {
  if { ![string match u_core/u_half_div/* [$inst getName]] || ![string match sg13g2_sdfrbpq* [[$inst getMaster] getName]] } {
    continue
  }
  set clock [$inst findITerm CLK]
  set start [pin_arrival $clock]
  set wanted [expr { $target - $divider_lead }]
  set stages 0
  if { $start < $wanted - 0.05 } {
    delay_pin $clock sg13g2_buf_2 1 clock_divider_delay_0
    estimate_parasitics -placement
    set stage_delay [expr { [pin_arrival $clock] - $start }]
    set stages [expr { max(0, int(round(($wanted - [pin_arrival $clock]) / $stage_delay))) }]
    if { $stages > 0 } {
      delay_pin $clock sg13g2_buf_2 $stages clock_divider_delay_1
      estimate_parasitics -placement
    }
    incr stages
  }
  utl::info FLW 513 [format "Divider %s: %d stages, clock at %.3f ns against a mean of %.3f ns." \
    [$inst getName] $stages [pin_arrival $clock] $target]
}
