# Routed-database ECO
#
# What the routed design still needs is fixed here, on the router's result,
# and only the nets whose pins changed are routed again. The stage adds the
# output-link delay cells where the tree step did not leave them, and
# repairs slew, load, fanout, setup and hold on the extracted routing, since
# repair at global route itself is skipped. Unchanged cells are locked while new
# and resized ones are legalized, and the rerouted nets get antenna repair.

# The stage runs in two rounds (Makefile, target eco). ECO_STEM names the
# database that a round reads, with the SPEF files that flow/eco_extract.tcl
# wrote from it, ECO_OUTPUT the database that it writes and ECO_REPORT the
# stem of its reports. A net whose pins the first round changed is judged by
# its placement estimate until it is routed, and the router takes some of
# them far longer: on run 16's database the first round left func setup at
# +0.068 ns by its own reckoning and sign-off read -0.796 ns behind buffers
# that the round had added (run 18, trial 3). The second round repairs the
# first round's routed result on its own extraction.
source $::env(SCRIPTS_DIR)/util.tcl
set ::eco_round $::env(ECO_ROUND)
set ::eco_stem $::env(RESULTS_DIR)/$::env(ECO_STEM)
set ::eco_report $::env(REPORTS_DIR)/$::env(ECO_REPORT)
read_db $::eco_stem.odb
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_sdc $::env(CAT_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
# No sg13g2_buf_1 from the ECO's repairs. The one miss that each of the
# last two full runs left sat behind a buf_1 that repair_design had put on
# a net that was only estimated until the router took it: run 22's scan-mode
# reset bound (-0.064 ns, 261 fF behind fanout23457) and run 23's func setup
# (-0.742 ns, 199.5 fF behind fanout23864). The smallest buffer that a
# repair can choose is therefore sg13g2_buf_2.
set_dont_use [get_lib_cells */sg13g2_buf_1]

# Wire estimates for the nets that the ECO changes
# A net whose pins change is judged by its placement estimate until sign-off
# extracts it. On run 20's trial B, the nets that the two rounds created had
# 1.37 times their estimated wire capacitance at sign-off's slow extraction
# (1.52 times for the second round's own, 2.2 times at the 90th percentile),
# and the misses left after the ECO all sat on such nets: a buf_1 that
# repair_design had put on an estimated 170 fF drove 261 fF and 1.65 ns of
# slew into rst_n's test-mode bound. The estimates are therefore scaled up by
# 1.5 for signal and clock wires alike. The routed nets keep their extracted
# values, so only changed nets see the scale. On run 19's routed database
# (run 20's trial C) the scale took rst_n's test-mode bound from -0.064 to
# +0.508 ns and left no capacitance pin, for hold at fast of +0.011 ns.
set estimate_scale 1.5
set scene [sta::cmd_scene]
set per_um [sta::distance_ui_sta 1.0]
set_wire_rc -signal \
  -resistance [expr { $estimate_scale * [sta::resistance_sta_ui [est::wire_signal_resistance $scene]] * $per_um }] \
  -capacitance [expr { $estimate_scale * [sta::capacitance_sta_ui [est::wire_signal_capacitance $scene]] * $per_um }]
set_wire_rc -clock \
  -resistance [expr { $estimate_scale * [sta::resistance_sta_ui [est::wire_clk_resistance $scene]] * $per_um }] \
  -capacitance [expr { $estimate_scale * [sta::capacitance_sta_ui [est::wire_clk_capacitance $scene]] * $per_um }]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  lsort $pins
}

# Connections and masters before the edits
set before [dict create]
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set before [$net getName] [net_pins $net]
  }
}
set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [$inst getLocation]
}

remove_fillers
global_route -start_incremental

# Output-link delay cells
set delays 0
foreach pad [$block getInsts] {
  if { ![regexp {^u_pad_out_(data_[0-9]+|valid|err)$} [$pad getName]] } {
    continue
  }
  foreach stage {0 1} {
    # insert_buffer appends a number to the name it is given
    set name [$pad getName]_delay_$stage
    if { [llength [get_cells -quiet ${name}*]] > 0 } {
      continue
    }
    set driver NULL
    foreach iterm [[[$pad findITerm c2p] getNet] getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    lassign [$driver getLocation] x y
    set delay [insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 \
      -load_pins [get_pins [$pad getName]/c2p] \
      -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
      -buffer_name $name -net_name [$pad getName]_delayed_$stage]
    # global_connect skips dont_touch cells, so their supplies are tied here
    set delay [sta::sta_to_db_inst $delay]
    [$delay findITerm VDD] connect [$block findNet VDD]
    [$delay findITerm VSS] connect [$block findNet VSS]
    $delay setDoNotTouch 1
    incr delays
  }
}
utl::info FLW 701 "ECO: $delays output-link delay cells added."

# BIST data trees
# Each beam's copy of the March data register drives the data pins of its
# banks, and placement's repair can leave such a net a chain of small
# buffers across the die (9.4 ns at slow on run 12's single register of 768
# pins). Each chain is taken out and the pins are driven by a tree of
# eight-way groups by place instead.
# The first round builds them, and the second leaves them as routed.
source [file join $::env(FLOW_DIR) fanout_tree.tcl]
source [file join $::env(FLOW_DIR) path_tags.tcl]
if { $::eco_round == 1 } {
  set data_registers {}
  foreach inst [$block getInsts] {
    if { [string match {u_core/u_mbist_ctrl/*din*_DFF*} [$inst getName]] } {
      lappend data_registers $inst
    }
  }
  if { [llength $data_registers] == 0 } {
    utl::error FLW 703 "No BIST data register in the design."
  }
  set copy 0
  foreach data_register $data_registers {
    set data_net [[$data_register findITerm Q] getNet]
    set sinks {}
    set chain {}
    set nets [list $data_net]
    while { [llength $nets] > 0 } {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
          lappend chain $inst
          lappend nets [[$inst findITerm X] getNet]
        } else {
          lappend sinks $iterm
        }
      }
    }
    foreach inst $chain {
      set output [[$inst findITerm X] getNet]
      odb::dbInst_destroy $inst
      foreach iterm [$output getITerms] {
        $iterm disconnect
      }
      odb::dbNet_destroy $output
    }
    foreach iterm $sinks {
      if { [$iterm getNet] != "NULL" } {
        $iterm disconnect
      }
      $iterm connect $data_net
    }
    set tree_buffers [build_fanout_tree $data_net sg13g2_buf_8 8 bist_data_tree_$copy SIGNAL]
    utl::info FLW 704 "ECO: [$data_register getName], [llength $chain] buffers taken out, [llength $sinks] pins on a tree of $tree_buffers buffers."
    incr copy
  }
}

# Middle of a list of coordinates
proc median { values } {
  set values [lsort -integer $values]
  lindex $values [expr { [llength $values] / 2 }]
}

# Parasitics of the routed wires, from flow/eco_extract.tcl
# Repair works on the extracted routing, as sign-off will. A net whose pins
# the edits or repair have changed takes a placement estimate instead, here
# and at each change of mode, until it is routed again. Its extracted value
# would still hold the old wire: on run 13's routed database, func setup
# read 1.28 ns worse after a reload than repair had left it.
proc extracted_parasitics { } {
  estimate_parasitics -placement
  read_spef -corner slow ${::eco_stem}_slow.spef
  read_spef -corner fast ${::eco_stem}_fast.spef
  set changed 0
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if { [$net isSpecial] || ([dict exists $::before $name] && [dict get $::before $name] eq [net_pins $net]) } {
      continue
    }
    est::estimate_parasitic_net [sta::find_net $name]
    incr changed
  }
  utl::info FLW 705 "ECO: $changed changed nets estimated, the rest extracted."
}
set ::repair_parasitics extracted_parasitics
extracted_parasitics

# clk_core arrival at each register clock pin, in seconds at slow, from the
# pad; banks and delay cells left out
# The flow constraints leave test_mode free, so there clk_core also reaches
# the TAP's and the link receiver's registers through the test clock muxes:
# run 22's ECO read its latest register at 3.535 ns on the TAP's
# boundary_update, where func's own constraints read 3.334 ns on beam 4's
# accumulator (sign-off's figure: 3.343 ns), and its skew step, bound to
# that latest register, found 1,308 leaf nets before its bound and left
# them alone. The arrivals are therefore read in func's constraints, as the
# skew and insertion figures are, and the flow constraints come back after.
proc load_constraints { sdc } {
  sta::clear_sta
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  uplevel #0 $::repair_parasitics
}
proc clk_core_latencies { } {
  load_constraints [file join $::env(CAT_PROJECT_DIR) constraints func.sdc]
  # Arrivals are searched on demand, so a slack query comes first
  sta::worst_slack_cmd max
  clock_tags_reset
  set latencies [dict create]
  foreach pin [all_registers -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if { [string match RM_IHPSG13_* $cell] || [string match sg13g2_dl* $cell] } {
      continue
    }
    set latency [clock_arrival [lindex [$pin vertices] 0] clk_core max]
    if { $latency ne "" } {
      dict set latencies [get_full_name $pin] $latency
    }
  }
  load_constraints $::env(CAT_SDC_FILE)
  return $latencies
}

# Scattered leaf nets of the clock tree
# The tree step clusters registers by place, but a leaf can still drive a
# few registers spread far apart: in run 22, 100 clock pins were over the
# 150 ps slew limit at typical, up to 410 ps on search registers of beam 1
# that one sg13g2_buf_16 drove over 950 um. Moving the leaf buffer
# lengthens its parent's wire and slows every other leaf of that parent
# (run 20's trial A: insertion 3.654 ns). Instead, the loads of a leaf net
# with a register clock pin over 0.15 ns of slew at slow are cut by place,
# along the longer side, until each group spans at most 150 um (half
# perimeter); each group whose middle lies over 60 um from the leaf buffer
# gets an sg13g2_buf_8 at that middle, fed from the leaf net (run 20's
# trial C: worst clock-pin slew 113.9 ps at typical).
# Those registers gain one buffer's delay, and behind a long leaf wire the
# buffer's input slew makes it more: trial C's latest register sat behind
# such a buffer (0.58 ns of input slew) and clk_core insertion rose from
# 3.343 to 3.568 ns. So the arrivals are timed again after the split, and
# a split whose registers now come later than the latest register of the
# unsplit tree is taken back: the split may mend slew, but it may not set
# the insertion delay.
proc split_groups { entries limit } {
  set xs {}
  set ys {}
  foreach entry $entries {
    lappend xs [lindex $entry 1]
    lappend ys [lindex $entry 2]
  }
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { [llength $entries] < 2 || $width + $height <= $limit } {
    return [list $entries]
  }
  set index [expr { $width >= $height ? 1 : 2 }]
  set sorted [lsort -integer -index $index $entries]
  set half [expr { [llength $sorted] / 2 }]
  concat [split_groups [lrange $sorted 0 [expr { $half - 1 }]] $limit] \
    [split_groups [lrange $sorted $half end] $limit]
}

# Puts a split buffer's loads back on the net that feeds it
proc undo_split { buffer } {
  set block [ord::get_db_block]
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

proc split_scattered_leaves { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set span_limit [expr { 150 * $dbu }]
  set near_limit [expr { 60 * $dbu }]
  set latencies [clk_core_latencies]
  if { [dict size $latencies] == 0 } {
    utl::error FLW 715 "No register is clocked by clk_core."
  }
  set latest [tcl::mathfunc::max {*}[dict values $latencies]]
  set bound [expr { $latest - 0.1e-9 }]
  set split_nets {}
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set driver NULL
    set entries {}
    set leaf 1
    set slew 0.0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } elseif { [string match clkload* [$inst getName]] || [string match RM_IHPSG13_* $master] } {
        # A bank's clock pin stays on the leaf buffer's own net: run 23
        # put a split buffer in front of bank 0's A_CLK, which the banks'
        # balance with the registers does not allow for.
        continue
      } elseif { [string match sg13g2_buf_* $master] || [string match sg13g2_*lgcp* $master] } {
        set leaf 0
      } else {
        set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        if { $pin eq "" || $pin eq "NULL" } {
          utl::error FLW 714 "Clock pin [$inst getName]/[[$iterm getMTerm] getName] is not in the timer."
        }
        lassign [iterm_location $iterm] x y
        lappend entries [list $pin $x $y]
        set pin_slew [get_property $pin slew_max]
        if { $pin_slew ne "" && $pin_slew > $slew } {
          set slew $pin_slew
        }
      }
    }
    if { !$leaf || $driver == "NULL" || [llength $entries] == 0 || $slew <= 0.15
         || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    lappend split_nets [list $driver $entries]
  }
  set buffers {}
  foreach item $split_nets {
    lassign $item driver entries
    lassign [iterm_location $driver] dx dy
    foreach group [split_groups $entries $span_limit] {
      set xs {}
      set ys {}
      set pins {}
      foreach entry $group {
        lappend pins [lindex $entry 0]
        lappend xs [lindex $entry 1]
        lappend ys [lindex $entry 2]
      }
      set mx [median $xs]
      set my [median $ys]
      if { abs($mx - $dx) + abs($my - $dy) <= $near_limit } {
        continue
      }
      set name leaf_split_[llength $buffers]
      set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
        -location [list [expr { $mx / double($dbu) }] [expr { $my / double($dbu) }]] \
        -buffer_name $name -net_name ${name}_net]
      set buffer [sta::sta_to_db_inst $buffer]
      [[$buffer findITerm X] getNet] setSigType CLOCK
      set names {}
      foreach pin $pins {
        lappend names [get_full_name $pin]
      }
      lappend buffers [list $buffer $names]
    }
  }
  uplevel #0 $::repair_parasitics

  # Arrivals after the split, against the unsplit tree's latest register
  set after [clk_core_latencies]
  set undone 0
  set worst 0.0
  foreach item $buffers {
    lassign $item buffer names
    set late 0.0
    foreach name $names {
      if { [dict exists $after $name] } {
        set late [expr { max($late, [dict get $after $name]) }]
      }
    }
    if { $late > $bound } {
      undo_split $buffer
      incr undone
    } else {
      set worst [expr { max($worst, $late) }]
    }
  }
  utl::info FLW 713 [format "ECO: %d leaf clock nets with a register clock pin over 0.15 ns of slew, %d buffers put at their far registers, %d taken back for coming later than %.3f ns (latest register %.3f ns before the split, %.3f ns behind a kept split buffer)." \
    [llength $split_nets] [llength $buffers] $undone [expr { $bound * 1e9 }] [expr { $latest * 1e9 }] [expr { $worst * 1e9 }]]
  if { $undone > 0 } {
    uplevel #0 $::repair_parasitics
  }
}
split_scattered_leaves

# Early leaf nets of clk_core (second round)
# The register skew is held to 0.6 ns at slow. In run 19 it was 0.763 ns,
# from 2.629 ns on four leaf nets that drive one lane register each (gate1
# and gate3 branches) to 3.392 ns under beam 4's accumulator gate, whose
# branch sits at about 3.28 ns; 320 of 8,595 registers were under 2.75 ns
# and 43 over 3.25 ns. Here, on the first round's routed and extracted
# result, each leaf net whose registers all lie more
# than 0.50 ns before the latest register gets sg13g2_buf_2 in front of
# them (0.14 to 0.19 ns at slow into 20 to 50 fF), or two in a row where
# its earliest register lies over 0.13 ns before that bound. Its latest
# register then stays well before the latest of all. In run 19 that bound
# (2.842 ns) had 236 leaf nets and 1,143 registers before it. Timing repair
# follows, in every mode, so the new clock arrivals are judged with the
# rest.
if { $::eco_round == 2 } {
  set latencies [clk_core_latencies]
  if { [dict size $latencies] == 0 } {
    utl::error FLW 710 "No register is clocked by clk_core."
  }
  set latest [tcl::mathfunc::max {*}[dict values $latencies]]
  set earliest [tcl::mathfunc::min {*}[dict values $latencies]]
  # 0.50 ns and not the limit's 0.6: trial E2 bound at 0.55 ns came out at
  # 0.625 ns after routing (2.794 to 3.419 ns), and the split registers
  # came out up to 0.06 ns later routed than estimated here.
  set bound [expr { $latest - 0.50e-9 }]
  set delayed {}
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set driver NULL
    set pins {}
    set xs {}
    set ys {}
    set late 0
    set others 0
    set first 1.0
    foreach iterm [$net getITerms] {
      # The database escapes the brackets of a flat name and the timer
      # does not, so the pin is named as the timer names it.
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set name [expr { $pin eq "" || $pin eq "NULL" ? "" : [get_full_name $pin] }]
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } elseif { [dict exists $latencies $name] } {
        if { [dict get $latencies $name] >= $bound } {
          set late 1
          continue
        }
        lassign [iterm_location $iterm] x y
        lappend pins [list $pin $x $y [dict get $latencies $name]]
      } elseif { ![string match clkload* [[$iterm getInst] getName]] } {
        set others 1
      }
    }
    # A leaf net is delayed only where all its registers are early. The
    # tree step also hangs single registers on upper nets beside the leaf
    # buffers, and those were the earliest of all in run 22 (lane 1's
    # previous_q[8] at 2.627 ns, lane 3's current_q[218] and [36] at 2.646
    # and 2.655 ns by func's arrivals, against 2.70 ns and later for every
    # leaf register): on a net that also feeds buffers or gates, its early
    # registers get the delay alone.
    if { $driver == "NULL" || [llength $pins] == 0
         || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    # The early registers of a net are cut by place, as the slew split
    # does, so that each delay buffer drives a short wire
    foreach group [split_groups $pins [expr { 150 * $dbu }]] {
      set group_pins {}
      set xs {}
      set ys {}
      set first 1.0
      foreach entry $group {
        lassign $entry pin x y latency
        lappend group_pins $pin
        lappend xs $x
        lappend ys $y
        set first [expr { min($first, $latency) }]
      }
      set stages [expr { $first < $bound - 0.13e-9 ? 2 : 1 }]
      lappend delayed [list $net $group_pins [median $xs] [median $ys] $stages]
    }
  }
  # Very many early nets would mean that the latest register is an outlier
  # that the first round did not mend: the nets are then left alone and
  # said.
  if { [llength $delayed] > 1000 } {
    utl::warn FLW 711 [format "ECO: %d leaf nets lie over 0.50 ns before the latest register (%.3f ns); left as they are." \
      [llength $delayed] [expr { $latest * 1e9 }]]
  } else {
    set index 0
    set doubled 0
    foreach entry $delayed {
      lassign $entry net pins x y stages
      # The second buffer goes in front of the same pins, behind the first
      for { set stage 0 } { $stage < $stages } { incr stage } {
        set name clock_delay_$index
        set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pins \
          -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
          -buffer_name $name -net_name ${name}_net]
        [[[sta::sta_to_db_inst $buffer] findITerm X] getNet] setSigType CLOCK
        incr index
      }
      incr doubled [expr { $stages - 1 }]
    }
    utl::info FLW 712 [format "ECO: clk_core registers from %.3f to %.3f ns at slow; %d leaf nets before %.3f ns delayed, %d of them by two buffers." \
      [expr { $earliest * 1e9 }] [expr { $latest * 1e9 }] [llength $delayed] [expr { $bound * 1e9 }] $doubled]
    uplevel #0 $::repair_parasitics
  }
}

# Slew, load and fanout in the flow constraints, then setup and hold in
# each mode's own
# Sign-off extracts at the slow corner with maximum RC, and the flow's
# extraction is typical: run 16's sign-off found 82 capacitance and 191 slew
# misses at slow where this repair had left few. Repair therefore keeps 20%
# under each limit.
set ::env(CAP_MARGIN) 20
set ::env(SLEW_MARGIN) 20
repair_design_helper
source [file join $::env(FLOW_DIR) repair_modes.tcl]

# scan_shift and scan_capture bound rst_n to 7.5 ns in test mode, and only
# there, so setup is repaired in scan_shift too (run 16: -0.588 ns).
lappend ::repair_setup_modes scan_shift
repair_modes

# Hold and removal into clk_half at the fast corner alone, in an openroad
# of its own (flow/half_hold.tcl says why), then the same edits here
proc changed_nets { } {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if { [$net isSpecial] || ([dict exists $::before $name] && [dict get $::before $name] eq [net_pins $net]) } {
      continue
    }
    lappend names $name
  }
  return $names
}
set ::env(HALF_HOLD_DB) ${::eco_stem}_half.odb
set ::env(HALF_HOLD_NETS) ${::eco_stem}_half_nets.txt
set ::env(HALF_HOLD_JOURNAL) ${::eco_stem}_half.tcl
set ::env(HALF_HOLD_MARGIN_NS) $::env(HOLD_SLACK_MARGIN)
set file [open $::env(HALF_HOLD_NETS) w]
puts $file [join [changed_nets] \n]
close $file
write_db $::env(HALF_HOLD_DB)
file delete -force $::env(HALF_HOLD_JOURNAL)
exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) \
  -exit [file join $::env(FLOW_DIR) half_hold.tcl] >@ stdout 2>@ stderr
source $::env(HALF_HOLD_JOURNAL)
file delete -force $::env(HALF_HOLD_DB)

# Slew, load and fanout again: fanout repair above left buf_1 drivers on
# 490 fF (run 16: the test-mode reset bound in the scan modes missed by
# 0.588 ns through one), and hold repair adds loads.
uplevel #0 $::repair_parasitics
repair_design_helper

# Pins that repair_design leaves over their slew or load limit
# repair_design judges a routed net by its placement estimate, so a net
# that the router took round a macro keeps its small driver. On run 16's
# database with this ECO, sign-off still found 58 bank input pins at up to
# 1.97 ns against their 0.595 ns (a bank wrapper buffer on the far side of
# its macro, 0.22 pF of wire) and gates at up to 3.8 ns. Each bank input
# over its limit gets a buffer at the pin, and the driver of every pin
# over its limit is sized up one step or, without a larger size, buffered.
# Pad bond pins drive the board and are judged in sign-off's configuration.
proc next_size { cell } {
  set name [get_property $cell ref_name]
  if { ![regexp {^(sg13g2_.*_)([0-9]+)$} $name -> base size] } {
    return ""
  }
  foreach larger {2 4 8 16} {
    if { $larger > $size && [llength [get_lib_cells -quiet */$base$larger]] > 0 } {
      return $base$larger
    }
  }
  return ""
}

set report ${::eco_report}_electrical.rpt
report_check_types -max_slew -max_capacitance -violators > $report
set stream [open $report]
set over {}
while { [gets $stream line] >= 0 } {
  if { [regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+ \(VIOLATED\)} $line -> name]
       && ![string match u_pad_* $name] && [lsearch -exact $over $name] < 0 } {
    lappend over $name
  }
}
close $stream
# A bank input that the flow's extraction puts close to its limit ends over
# it at sign-off's slow extraction with maximum resistance and capacitance
# (run 20's trial C: A_BM[48] and A_ADDR[3] at up to 0.605 ns against the
# banks' 0.5952 ns), so bank data, mask and address inputs are held to 85%
# of that limit here. Clock pins are left to the tree.
set bank_limit 0.506
foreach inst [$block getInsts] {
  if { ![string match RM_IHPSG13_* [[$inst getMaster] getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" || [string match *CLK* [$mterm getName]] } {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/[$mterm getName]"]
    if { $pin eq "" || $pin eq "NULL" } {
      utl::error FLW 716 "Bank pin [$inst getName]/[$mterm getName] is not in the timer."
    }
    set slew [get_property $pin slew_max]
    set name [get_full_name $pin]
    if { $slew ne "" && $slew > $bank_limit && [lsearch -exact $over $name] < 0 } {
      lappend over $name
    }
  }
}
set bank_buffers 0
set resized [dict create]
foreach name $over {
  set pin [sta::find_pin $name]
  if { $pin eq "" || $pin eq "NULL" } {
    utl::error FLW 707 "Pin $name of the electrical report is not in the design."
  }
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set cell [get_cells -of_objects $pin]
  if { [get_property $pin direction] eq "input" && [string match RM_IHPSG13_* [get_property $cell ref_name]] } {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [iterm_location $iterm] x y
    set buffer_name bank_input_$bank_buffers
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin \
      -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
      -buffer_name $buffer_name -net_name ${buffer_name}_net
    incr bank_buffers
  }
  foreach driver $drivers {
    set driver_cell [get_cells -of_objects $driver]
    set driver_name [get_full_name $driver_cell]
    set larger [next_size $driver_cell]
    if { [dict exists $resized $driver_name] || [[sta::sta_to_db_inst $driver_cell] isDoNotTouch]
         || [string match sg13g2_IOPad* [get_property $driver_cell ref_name]] } {
      continue
    }
    if { $larger ne "" } {
      replace_cell $driver_cell [lindex [get_lib_cells */$larger] 0]
    } else {
      # No larger cell (o21ai_1 has none), so a buffer beside the driver
      # takes the net
      lassign [iterm_location [sta::sta_to_db_pin $driver]] x y
      set buffer_name driver_buffer_[dict size $resized]
      insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $driver] \
        -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
        -buffer_name $buffer_name -net_name ${buffer_name}_net
    }
    dict set resized $driver_name $larger
  }
}
utl::info FLW 708 "ECO: [llength $over] pins over their slew or load limit, $bank_buffers bank inputs buffered, [dict size $resized] drivers sized up or buffered."
uplevel #0 $::repair_parasitics

# Nets still over the Liberty fanout limit of 8: repair_design leaves
# clock nets alone, and run 16 signed off 11 such pins (clock buffers with
# up to 14 loads, a pad with 9). The loads are cut in two by place. For a
# buffer, one half moves to a copy of it beside it, fed from the same net,
# so that a clock keeps its delay; any other driver gets a buffer on that
# half.
set split 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set driver NULL
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } elseif { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { $driver == "NULL" || [llength $loads] <= 8 } {
    continue
  }
  set groups [group_loads $loads [expr { int(ceil([llength $loads] / 2.0)) }]]
  set far {}
  foreach entry [lindex $groups end] {
    lappend far [lindex $entry 0]
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  set name [$inst getName]_split
  if { [string match sg13g2_buf_* [$master getName]] && [$inst findITerm A] != "NULL" } {
    set copy [odb::dbInst_create $block $master $name]
    # A signal buffer's copy stands in the middle of its half, so that its
    # wires stay short. A clock buffer's copy stays beside its original, so
    # that both halves keep their delay: copies and leaf buffers moved to
    # their registers took the clock arrivals of the search unit's offset
    # registers from 3.32 to 3.65 ns and broke insertion and hold in the
    # scan modes (run 20).
    if { [$net getSigType] eq "CLOCK" } {
      $copy setLocation {*}[$inst getLocation]
    } else {
      set xs {}
      set ys {}
      foreach iterm $far {
        lassign [iterm_location $iterm] x y
        lappend xs $x
        lappend ys $y
      }
      $copy setLocation [median $xs] [median $ys]
    }
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType [$net getSigType]
    [$copy findITerm X] connect $output
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $output
    }
    [$copy findITerm VDD] connect [$block findNet VDD]
    [$copy findITerm VSS] connect [$block findNet VSS]
  } else {
    set pins {}
    foreach iterm $far {
      lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -buffer_name $name -net_name ${name}_net
  }
  incr split
}
utl::info FLW 706 "ECO: $split nets over a fanout of 8 split."
uplevel #0 $::repair_parasitics
report_worst_slack -max
report_worst_slack -min

# New and resized cells move, the rest stay
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] != "PLACED" || ![dict exists $masters $name] } {
    continue
  }
  if { [dict get $masters $name] ne [[$inst getMaster] getName]
       || [dict get $places $name] ne [$inst getLocation] } {
    continue
  }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets whose pins changed or moved lose their wires and are routed again
set moved [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $places $name] || [dict get $places $name] ne [$inst getLocation] \
    || [dict get $masters $name] ne [[$inst getMaster] getName] } {
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] != "NULL" } {
        dict set moved [[$iterm getNet] getName] 1
      }
    }
  }
}
set rerouted 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set name [$net getName]
  # Nets on a non-default rule (the clk_core trunk and spines) are routed
  # again too: in run 16 the ECO's detailed routing rerouted parts of them
  # around the new cells and left 19 of them open and 47 Min_Area markers
  # on Metal4 and Metal5, while the route stage, which routed them whole,
  # left none.
  if { [dict exists $before $name] && [dict get $before $name] eq [net_pins $net] \
    && ![dict exists $moved $name] && [$net getNonDefaultRule] == "NULL" } {
    continue
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
utl::info FLW 702 "ECO: $rerouted nets to route again."
global_route -end_incremental -allow_congestion
detailed_route -output_drc ${::eco_report}_drc.rpt -verbose 1

# The rerouted nets get the antenna repair that the router gave the rest
# Jumpers come first, since a diode is a load that repair no longer sees:
# run 20's second round put 40 diodes after its electrical repair, and a
# reset fanout buffer (buf_1) ended with 18 loads and 476 fF, 2.2 ns past
# rst_n's test-mode bound.
if { [check_antennas] } {
  repair_antennas -jumper_only
  detailed_route -output_drc ${::eco_report}_drc.rpt -verbose 1
}
for { set round 0 } { $round < 5 && [check_antennas] } { incr round } {
  repair_antennas
  detailed_route -output_drc ${::eco_report}_drc.rpt -verbose 1
}
filler_placement $::env(FILL_CELLS)
global_connect

# global_connect leaves dont_touch cells alone
set power [$block findNet VDD]
set ground [$block findNet VSS]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" } {
      continue
    }
    switch [[$iterm getMTerm] getSigType] {
      POWER { $iterm connect $power }
      GROUND { $iterm connect $ground }
    }
  }
}
check_placement -verbose

write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
