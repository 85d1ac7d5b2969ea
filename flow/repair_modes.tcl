# Timing repair in each mode's own constraints
#
# This OpenROAD reads several modes in one session (read_sdc -mode,
# define_scene), but on run 13's layout set_mode left the command mode
# unchanged and the scan_shift scenes reported no path at all. We therefore
# repair one mode at a time. sta::clear_sta drops the previous mode's
# constraints and parasitics and keeps the design and the libraries, so the
# caller sets ::repair_parasitics to the command that brings the wires back
# (estimates after the tree, the extracted SPEF in the ECO).

set ::repair_modes {func bist scan_shift scan_capture jtag}
set ::repair_setup_modes {func bist}

proc read_mode { mode } {
  sta::clear_sta
  read_sdc [file join $::env(CAT_PROJECT_DIR) constraints $mode.sdc]
  set_propagated_clock [all_clocks]

  # With both corners loaded, out_clk's latency mixes them, as in the flow
  # constraints, so the output link against it is left to sign-off.
  if { [llength [get_clocks -quiet out_clk]] > 0 } {
    set_false_path -to [get_ports {out_valid out_data[*] out_err}]
  }

  # clk_half takes one corner's latency at the other (4.05 ns at fast and
  # 1.92 ns at slow after the tree), so hold and removal between clk_core
  # and clk_half would be repaired against a clock edge that no corner has.
  # Repair left six delay cells on each output word register for this.
  # Those checks are left to sign-off, which times one corner at a time.
  if { [llength [get_clocks -quiet clk_half]] > 0 } {
    set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_half]
    set_false_path -hold -from [get_clocks clk_half] -to [get_clocks clk_core]
  }
  uplevel #0 $::repair_parasitics
}

proc corner_slack { delay corner } {
  set worst 1e30
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {
    set worst [expr { min($worst, [get_property $path slack]) }]
  }
  return $worst
}

# Worst setup and hold of the loaded mode at each corner, as a dict
# keyed by setup/CORNER and hold/CORNER
proc mode_slacks { mode label } {
  set slacks [dict create]
  foreach corner $::env(CORNERS) {
    dict set slacks setup/$corner [corner_slack max $corner]
    dict set slacks hold/$corner [corner_slack min $corner]
  }
  set line [list]
  dict for {key slack} $slacks {
    lappend line [format "%s %.3f" $key $slack]
  }
  utl::info FLW 801 "$mode $label: [join $line {, }]"
  return $slacks
}

proc report_modes { label } {
  foreach mode $::repair_modes {
    read_mode $mode
    mode_slacks $mode $label
  }
}

# Setup in the at-speed modes, then hold in every mode, then every mode
# again against what it had right after its own repair
proc repair_modes { } {
  set repaired [dict create]

  # A buffer that repair puts on a path that bist holds off by case
  # analysis costs func nothing in bist's view: in run 16's ECO func went
  # from +0.082 to -0.527 ns after bist's repair. The at-speed modes are
  # therefore repaired again until a round leaves every one of them met or
  # no better.
  set setup [dict create]
  for { set round 1 } { $round <= 3 } { incr round } {
    set changed 0
    foreach mode $::repair_setup_modes {
      read_mode $mode
      set before [mode_slacks $mode "before setup repair, round $round"]
      if { [dict get $before setup/slow] < 0 || $round == 1 } {
        repair_timing_helper -setup
        set after [mode_slacks $mode "after setup repair, round $round"]
        if { [dict get $after setup/slow] > [dict get $before setup/slow] + 0.005 } {
          incr changed
        }
      } else {
        set after $before
      }
      dict set setup $mode $after
    }
    set met 1
    foreach mode $::repair_setup_modes {
      read_mode $mode
      set slacks [mode_slacks $mode "after round $round"]
      dict set setup $mode $slacks
      if { [dict get $slacks setup/slow] < 0 } {
        set met 0
      }
    }
    if { $met || !$changed } {
      break
    }
  }

  foreach mode $::repair_modes {
    read_mode $mode
    mode_slacks $mode "before hold repair"
    repair_timing_helper -hold
    set slacks [mode_slacks $mode "after hold repair"]
    if { [dict exists $setup $mode] } {
      foreach corner $::env(CORNERS) {
        dict set slacks setup/$corner [dict get $setup $mode setup/$corner]
      }
    }
    dict set repaired $mode $slacks
  }

  # Hold buffers for one mode can lengthen paths that another mode times,
  # so a slack that fell by more than 10 ps below zero since its own repair
  # is reported, setup against the last setup round.
  set worse 0
  foreach mode $::repair_modes {
    read_mode $mode
    set slacks [mode_slacks $mode "after all modes"]
    dict for {key slack} $slacks {
      set own [dict get $repaired $mode $key]
      if { $slack < 0 && $slack < $own - 0.01 } {
        utl::warn FLW 802 [format "%s %s fell from %.3f to %.3f ns after the later modes' repair." \
          $mode $key $own $slack]
        incr worse
      }
    }
  }
  utl::info FLW 803 "Mode repair done, $worse slacks fell in a later mode."

  # The flow constraints again, for the rest of the stage and its SDC
  sta::clear_sta
  read_sdc $::env(CAT_SDC_FILE)
  set_propagated_clock [all_clocks]
  uplevel #0 $::repair_parasitics
}
