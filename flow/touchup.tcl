# Post-ECO touch-up on the ECO's routed and fully extracted result
#
# The ECO's rounds (flow/eco.tcl) judge every net whose pins they change by
# a placement estimate, and they take back any clock split that would come
# later than 0.1 ns under the latest register by those estimates. Run 24,
# the first full run of that ECO, left three kinds of miss on such nets:
# - rst_n's 7.5 ns test-mode recovery bound in the scan modes, -0.373 ns
#   behind fanout24300, an sg13g2_buf_2 that the second round put on the
#   reset tree and that the router then gave 460 fF of wire over 700 um
#   (1.38 ns of slew at slow);
# - one capacitance pin, place22194 at 302.2 fF against 300 fF;
# - clock-pin slew at typical over 150 ps on 54 of 9,055 pins, on leaf
#   nets whose far registers lie up to 950 um from the leaf buffer, after
#   the split guard had taken back 44 of 98 splits in round 1 and 18 of 23
#   in round 2.
# Here every net is extracted except the few that this stage changes, so
# the first two are mended where they stand, and only the nets whose pins
# change or move are routed again:
# 1. Drivers on a path within 0.1 ns of its bound in scan_shift or func
#    whose load pin sees over 0.5 ns of slew at slow are sized up one
#    step, for up to three rounds.
# 2. Drivers within 5% of their Liberty capacitance limit, or within 10%
#    of their slew limit, are sized up one step, or buffered where no
#    larger size exists.
# 3. Hold and removal into clk_half are repaired at the fast corner alone
#    (flow/half_hold.tcl), since step 0 moves clk_half's divider too.
# 0. clk_core's insertion and skew are balanced first, on the extracted
#    tree (flow/touchup_clock.tcl), and hold is repaired where that broke
#    it.
# The clock-pin slew is not mended here. Run 26's touch-up split the
# scattered leaf nets with a buffer at each far group, judged on this
# extraction: it took 34 pins under the limit, but its splits put beam 2's
# search offset registers 0.12 ns past the latest register at sign-off
# (skew 0.624 ns against 0.6), and it left the worst pins alone. A variant
# with the ECO's estimate scale, the bound at the latest register and the
# delay-buffer nets included kept 7 of 18 splits: every split of the search
# offset clocks came 0.06 to 0.41 ns past the latest register, and the bank
# splits broke hold at the banks. A buffer after a long leaf wire comes
# late, so those leaf nets have to be built short in the tree step.
#
# ECO_STEM names the database that the stage reads (the ECO's 5_route),
# with the SPEF files that flow/eco_extract.tcl wrote from it, ECO_OUTPUT
# the database that it writes and ECO_REPORT the stem of its reports.

source $::env(SCRIPTS_DIR)/util.tcl
set ::eco_stem $::env(RESULTS_DIR)/$::env(ECO_STEM)
set ::eco_report $::env(REPORTS_DIR)/$::env(ECO_REPORT)
read_db $::eco_stem.odb
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_sdc $::env(CAT_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use [get_lib_cells */sg13g2_buf_1]
source [file join $::env(FLOW_DIR) fanout_tree.tcl]
source [file join $::env(FLOW_DIR) repair_modes.tcl]
source [file join $::env(FLOW_DIR) path_tags.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  lsort $pins
}

# Connections, masters and places before the edits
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

# Extracted wires, and placement estimates for the nets whose pins this
# stage changes (sized-up drivers keep their extracted wire until they are
# routed again)
proc touchup_parasitics { } {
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
  utl::info FLW 901 "Touch-up: $changed changed nets estimated, the rest extracted."
}
set ::repair_parasitics touchup_parasitics

remove_fillers
global_route -start_incremental

# clk_core arrival at each register clock pin in func, in seconds at slow;
# banks and delay cells left out, as in the clock figures
proc clk_core_arrivals { } {
  sta::worst_slack_cmd max
  clock_tags_reset
  set arrivals [dict create]
  foreach pin [all_registers -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if { [string match RM_IHPSG13_* $cell] || [string match sg13g2_dl* $cell] } {
      continue
    }
    set arrival [clock_arrival [lindex [$pin vertices] 0] clk_core max]
    if { $arrival ne "" } {
      dict set arrivals [get_full_name $pin] $arrival
    }
  }
  if { [dict size $arrivals] == 0 } {
    utl::error FLW 902 "No register is clocked by clk_core."
  }
  return $arrivals
}

# clk_core registers before the edits, for the stage's record (the
# specification's skew budget, Clocks and resets, is judged at sign-off)
read_mode func
set arrivals [clk_core_arrivals]
utl::info FLW 903 [format "Touch-up: clk_core registers from %.3f to %.3f ns at slow in func before the edits." \
  [expr { [tcl::mathfunc::min {*}[dict values $arrivals]] * 1e9 }] \
  [expr { [tcl::mathfunc::max {*}[dict values $arrivals]] * 1e9 }]]

# 0. clk_core's insertion and skew (flow/touchup_clock.tcl says how), then
# hold in every mode where the moved clock arrivals broke it: in run 29 the
# step's delay buffers left scan_shift at -0.071 ns at fast by this
# extraction. Setup is left to step 1 and to sign-off.
source [file join $::env(FLOW_DIR) touchup_clock.tcl]
clock_balance
foreach mode $::repair_modes {
  read_mode $mode
  set slacks [mode_slacks $mode "after the clock balance"]
  set worst_hold [expr { min([dict get $slacks hold/slow], [dict get $slacks hold/fast]) }]
  if { $worst_hold < 0 } {
    repair_timing_helper -hold
    mode_slacks $mode "after its hold repair"
  }
}

# One size up, or "" without a larger size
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

proc size_up { cell } {
  set larger [next_size $cell]
  set inst [sta::sta_to_db_inst $cell]
  if { $larger eq "" || [$inst isDoNotTouch] || [string match sg13g2_IOPad* [get_property $cell ref_name]] } {
    return 0
  }
  replace_cell $cell [lindex [get_lib_cells */$larger] 0]
  return 1
}

# 1. Weak drivers on near-critical paths
# A path within 0.1 ns of its bound whose load pin sees over 0.5 ns of slew
# at slow has its driver sized up; fanout24300 in run 24 drove 1.38 ns.
# scan_capture has scan_shift's reset bound, and bist shares func's data
# paths, so those two modes are read here, each load taking minutes.
set sized 0
foreach mode { scan_shift func } {
  for { set round 1 } { $round <= 3 } { incr round } {
    read_mode $mode
    set cells [dict create]
    set paths [find_timing_paths -path_delay max -corner slow -slack_max 0.1 -group_path_count 200 -endpoint_path_count 1]
    set worst ""
    foreach path $paths {
      set slack [get_property $path slack]
      if { $worst eq "" || $slack < $worst } {
        set worst $slack
      }
    }
    utl::info FLW 913 "Touch-up: $mode round $round, [llength $paths] endpoints within 0.1 ns at slow, worst [expr { $worst eq {} ? {none} : [format %.3f $worst] }] ns."
    foreach path $paths {
      set previous ""
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if { [get_property $pin direction] eq "output" } {
          set previous $pin
          continue
        }
        set slew [get_property $pin slew_max]
        if { $previous ne "" && $slew ne "" && $slew > 0.5 } {
          dict set cells [get_full_name [get_cells -of_objects $previous]] 1
        }
        set previous ""
      }
    }
    set count 0
    foreach name [dict keys $cells] {
      incr count [size_up [sta::find_instance $name]]
    }
    utl::info FLW 908 "Touch-up: $mode round $round, [dict size $cells] drivers behind over 0.5 ns of slew on paths within 0.1 ns, $count sized up."
    incr sized $count
    if { $count == 0 } {
      break
    }
    uplevel #0 $::repair_parasitics
  }
}

# 2. Drivers close to their capacitance or slew limit
# Sign-off extracts with its own rules; run 24's one capacitance pin was
# 2.2 fF over 300 fF, so a margin of 5% on load and 10% on slew is kept.
sta::clear_sta
read_sdc $::env(CAT_SDC_FILE)
set_propagated_clock [all_clocks]
uplevel #0 $::repair_parasitics
set cap_scale 0.95
set slew_scale 0.90

# Capacitance limits of the standard cells' outputs, from the slow Liberty
# file (the timer keeps them, but does not hand them out)
set cap_limits [dict create]
set default_cap ""
foreach lib_file $::env(SLOW_LIB_FILES) {
  if { ![string match *sg13g2_stdcell* [file tail $lib_file]] } {
    continue
  }
  set stream [open $lib_file]
  set cell ""
  set lib_pin ""
  while { [gets $stream line] >= 0 } {
    if { [regexp {^\s*default_max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value] } {
      set default_cap $value
    } elseif { [regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> cell] } {
      set lib_pin ""
    } elseif { [regexp {^\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> lib_pin] } {
    } elseif { $lib_pin ne "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value] } {
      dict set cap_limits $cell/$lib_pin $value
    }
  }
  close $stream
}
if { $default_cap eq "" || [dict size $cap_limits] == 0 } {
  utl::error FLW 912 "No capacitance limits read from the slow standard cell Liberty file."
}

set near [dict create]
set slow_scene [sta::find_scene slow]
foreach net [get_nets -hierarchical *] {
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if { [llength $drivers] != 1 } {
    continue
  }
  set cell [get_cells -of_objects $drivers]
  set ref [get_property $cell ref_name]
  if { ![string match sg13g2_* $ref] || [string match sg13g2_IOPad* $ref] } {
    continue
  }
  set key $ref/[get_property $drivers lib_pin_name]
  set cap_limit [expr { [dict exists $cap_limits $key] ? [dict get $cap_limits $key] : $default_cap }]
  set total [sta::capacitance_sta_ui [$net capacitance $slow_scene max]]
  if { $total > $cap_scale * $cap_limit } {
    dict set near [get_full_name $cell] [format "%.1f of %.1f fF" [expr { $total * 1e3 }] [expr { $cap_limit * 1e3 }]]
  }
}
# Every standard cell input has the Liberty file's 2.5074 ns; the design
# limit holds them to 90% of that, and pad pins are left to sign-off's
# configuration
set_max_transition [expr { $slew_scale * 2.5074 }] [current_design]
set report ${::eco_report}_slew.rpt
report_check_types -max_slew -violators > $report
set stream [open $report]
while { [gets $stream line] >= 0 } {
  if { ![regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+ \(VIOLATED\)} $line -> name] || [string match u_pad_* $name] } {
    continue
  }
  set pin [sta::find_pin $name]
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    dict set near [get_full_name [get_cells -of_objects $driver]] "slew at $name"
  }
}
close $stream
set count 0
set buffered 0
dict for {name reason} $near {
  set cell [sta::find_instance $name]
  set done [size_up $cell]
  incr count $done
  if { $done } {
    utl::info FLW 909 "Touch-up: $name near its limit ($reason), sized up."
    continue
  }
  # No larger cell (a22oi_1 and o21ai_1 have none): as in the ECO, a buffer
  # beside the driver takes the net. Run 29 signed off 2.539 ns of slew
  # against 2.507 ns behind g_beam[2].u_queue/_0811_, an a22oi_1 that this
  # step had found and left.
  set driver [get_pins -quiet -of_objects $cell -filter "direction == output"]
  if { [llength $driver] != 1 || [[sta::sta_to_db_inst $cell] isDoNotTouch]
       || [string match sg13g2_IOPad* [get_property $cell ref_name]] } {
    utl::info FLW 909 "Touch-up: $name near its limit ($reason), left, no larger size and not buffered."
    continue
  }
  lassign [iterm_location [sta::sta_to_db_pin $driver]] x y
  set buffer_name touchup_driver_buffer_$buffered
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $driver] \
    -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
    -buffer_name $buffer_name -net_name ${buffer_name}_net
  incr buffered
  utl::info FLW 909 "Touch-up: $name near its limit ($reason), no larger size, buffered by $buffer_name."
}
utl::info FLW 910 "Touch-up: [dict size $near] drivers near their load or slew limit, $count sized up, $buffered buffered; $sized sized up on near-critical paths."

read_mode func
set arrivals [clk_core_arrivals]
utl::info FLW 907 [format "Touch-up: clk_core registers from %.3f to %.3f ns at slow in func after the edits." \
  [expr { [tcl::mathfunc::min {*}[dict values $arrivals]] * 1e9 }] \
  [expr { [tcl::mathfunc::max {*}[dict values $arrivals]] * 1e9 }]]

# 3. Hold and removal into clk_half at the fast corner alone, as in the
# ECO (flow/half_hold.tcl says why the two-corner session above cannot
# judge them). clk_half's divider hangs on clk_core's tree, so step 0's
# delay buffers move clk_half too: in run 30 one in front of the early
# registers' subtree (clock_skew_024061) put the divider 0.126 ns later at
# fast, and sign-off read -0.0006 ns of removal from
# u_output_reset/release_q into u_out_tx/out_data[5], which run 29 met by
# +0.131 ns.
proc touchup_changed_nets { } {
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
set ::env(HALF_HOLD_DB) ${::eco_stem}_touchup_half.odb
set ::env(HALF_HOLD_NETS) ${::eco_stem}_touchup_half_nets.txt
set ::env(HALF_HOLD_JOURNAL) ${::eco_stem}_touchup_half.tcl
set ::env(HALF_HOLD_MARGIN_NS) $::env(HOLD_SLACK_MARGIN)
set file [open $::env(HALF_HOLD_NETS) w]
puts $file [join [touchup_changed_nets] \n]
close $file
write_db $::env(HALF_HOLD_DB)
file delete -force $::env(HALF_HOLD_JOURNAL)
exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) \
  -exit [file join $::env(FLOW_DIR) half_hold.tcl] >@ stdout 2>@ stderr
source $::env(HALF_HOLD_JOURNAL)
file delete -force $::env(HALF_HOLD_DB)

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
  # again whole, as in the ECO: run 25's touch-up left them to the router,
  # whose incremental pass cut them where it worked near the new cells (the
  # spine net under clk_core_spine_buf_coregates_1_1 kept 0.049 of run 24's
  # 0.375 pF, and clk_core's registers came 0.3 to 0.5 ns early).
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
utl::info FLW 911 "Touch-up: $rerouted nets to route again."
global_route -end_incremental -allow_congestion
detailed_route -output_drc ${::eco_report}_drc.rpt -verbose 1

# Antenna repair on the rerouted nets, jumpers first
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
