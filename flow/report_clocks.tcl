# Clock tree figures of a layout at one corner, in the functional mode

# Paths count from the project's root, since ORFS runs in its own folder
proc required_env { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    utl::error FLW 1001 "$name is not set."
  }
  return $::env($name)
}

proc project_path { path } {
  file join $::env(CAT_PROJECT_DIR) $path
}

# Latencies of one clock's active edge at the given clock pins, as a list of
# {pin seconds}. A pin counts only where this clock reaches it under the
# mode's case analysis, and only its rising edge at the pin is read, because
# every register and macro in the design captures on a rising clock pin.
proc clock_latencies { clock_name pins side } {
  set found {}
  foreach pin $pins {
    if { [lsearch -exact [get_full_name [get_property $pin clocks]] $clock_name] < 0 } {
      continue
    }
    set latency [clock_arrival [lindex [$pin vertices] 0] $clock_name $side]
    if { $latency ne "" } {
      lappend found [list [get_full_name $pin] $latency]
    }
  }
  return $found
}

proc range_of { latencies } {
  set values {}
  foreach item $latencies {
    lappend values [lindex $item 1]
  }
  if { [llength $values] == 0 } {
    return {}
  }
  set total 0.0
  foreach value $values {
    set total [expr { $total + $value }]
  }
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr { $total / [llength $values] }]
}

proc ns { seconds } {
  format %.3f [expr { $seconds * 1e9 }]
}

# Inputs
set odb_file [project_path [required_env FIGURES_ODB]]
set report_dir [project_path [required_env FIGURES_DIR]]
set corner [required_env FIGURES_CORNER]
set lib_key "[string toupper $corner]_LIB_FILES"
if { ![file exists $odb_file] } {
  utl::error FLW 1002 "Database $odb_file does not exist."
}
if { ![info exists ::env($lib_key)] } {
  utl::error FLW 1003 "No Liberty list $lib_key for corner $corner."
}
file mkdir $report_dir

# One corner per session
# With several corners loaded, a generated clock's latency mixes them, so
# each corner is read in a session of its own.
read_db $odb_file
foreach lib_file $::env($lib_key) {
  read_liberty $lib_file
}
set ::clock_tree_built 1
read_sdc $::env(CAT_PROJECT_DIR)/constraints/func.sdc
if { [info exists ::env(FIGURES_EXTRA_SDC)] && $::env(FIGURES_EXTRA_SDC) ne "" } {
  read_sdc [project_path $::env(FIGURES_EXTRA_SDC)]
}
set_propagated_clock [all_clocks]

# Parasitics
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join $::env(FLOW_DIR) path_tags.tcl]
if { [info exists ::env(FIGURES_SPEF)] && $::env(FIGURES_SPEF) ne "" } {
  set spef_file [project_path $::env(FIGURES_SPEF)]
  if { ![file exists $spef_file] } {
    utl::error FLW 1004 "SPEF $spef_file does not exist."
  }
  read_spef $spef_file
  set parasitics "SPEF $spef_file"
} else {
  set estimate placement
  if { [info exists ::env(FIGURES_ESTIMATE)] && $::env(FIGURES_ESTIMATE) ne "" } {
    set estimate $::env(FIGURES_ESTIMATE)
  }
  estimate_parasitics -$estimate
  set parasitics "estimated from $estimate"
}
utl::info FLW 1005 "Clock figures of $odb_file at corner $corner, parasitics $parasitics."
sta::worst_slack_cmd max
# The timing graph stands from here on, so one tag cache serves every clock
clock_tags_reset

# Clock pins of flops, latches and banks
set flop_pins {}
set latch_pins {}
set bank_pins {}
foreach pin [all_registers -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if { [string match RM_IHPSG13_* $cell] } {
    lappend bank_pins $pin
  } elseif { [string match sg13g2_dl* $cell] } {
    lappend latch_pins $pin
  } else {
    lappend flop_pins $pin
  }
}
if { [llength $flop_pins] == 0 || [llength $bank_pins] == 0 } {
  utl::error FLW 1006 "Found [llength $flop_pins] flop and [llength $bank_pins] bank clock pins."
}

# Latency ranges by clock
set rows {}
set figures [dict create]
foreach clock_name {clk_core clk_half link_clk tck} {
  if { [llength [get_clocks -quiet $clock_name]] == 0 } {
    utl::error FLW 1007 "Clock $clock_name is not defined."
  }
  foreach side {max min} {
    set latencies [clock_latencies $clock_name $flop_pins $side]
    set range [range_of $latencies]
    if { [llength $range] == 0 } {
      utl::error FLW 1008 "No flop is clocked by $clock_name."
    }
    lassign $range low high mean
    dict set figures $clock_name $side [list [llength $latencies] $low $high $mean]
    set flop_latencies($clock_name,$side) $latencies
    lappend rows [list $clock_name $side flops [llength $latencies] [ns $low] [ns $high] [ns [expr { $high - $low }]] [ns $mean]]
  }
}

# Banks against the core flops
foreach side {max min} {
  set latencies [clock_latencies clk_core $bank_pins $side]
  if { [llength $latencies] != [llength $bank_pins] } {
    utl::error FLW 1009 "[llength $latencies] of [llength $bank_pins] bank clock pins are clocked by clk_core."
  }
  lassign [range_of $latencies] low high mean
  dict set figures banks $side [list [llength $latencies] $low $high $mean]
  lappend rows [list clk_core $side banks [llength $latencies] [ns $low] [ns $high] [ns [expr { $high - $low }]] [ns $mean]]
  set bank_latencies($side) $latencies
}

# Clock-path slew limits
# The limits are read back from the constraints as OpenSTA holds them, so a
# limit set by any file of the mode is seen.
set sdc_copy [file join $report_dir clocks_$corner.sdc]
write_sdc -no_timestamp $sdc_copy
set sdc_stream [open $sdc_copy]
set sdc_text [read $sdc_stream]
close $sdc_stream
set slew_limits [dict create]
foreach { line value clocks } [regexp -all -inline -line {^set_max_transition\s+(?:-\S+\s+)*-clock_path\s+(?:-\S+\s+)*([0-9.eE+-]+)\s+\[get_clocks\s+\{?([^\]\}]*)\}?\]} $sdc_text] {
  foreach clock_name $clocks {
    dict set slew_limits $clock_name $value
  }
}

# Clock network slew
# Every pin that a clock reaches is read: pads, buffers, muxes, gates and the
# clock pins of flops, latches and banks. The bond side of the out_clk pad
# and its bond pad drive the board's 8 pF and are left out.
set slew_rows {}
set slew_violations 0
set worst_slew 0.0
set worst_slew_pin ""
set network_pins 0
foreach pin [get_pins -hierarchical *] {
  if { ![sta::is_clock $pin] } {
    continue
  }
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if { [get_property $pin lib_pin_name] eq "pad" && ([string match sg13g2_IOPad* $cell] || [string match bondpad* $cell]) } {
    continue
  }
  incr network_pins
  set slew [expr { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
  if { $slew > $worst_slew } {
    set worst_slew $slew
    set worst_slew_pin [get_full_name $pin]
  }
  foreach clock_name [get_full_name [get_property $pin clocks]] {
    if { [dict exists $slew_limits $clock_name] && $slew > [dict get $slew_limits $clock_name] } {
      incr slew_violations
      lappend slew_rows [list [get_full_name $pin] $clock_name [format %.3f $slew] [dict get $slew_limits $clock_name]]
    }
  }
}
if { $network_pins == 0 } {
  utl::error FLW 1010 "No pin is on a clock network."
}

# Report
set csv [open [file join $report_dir clocks_$corner.csv] w]
puts $csv "clock,edge,pins,count,min_ns,max_ns,spread_ns,mean_ns"
foreach row $rows {
  puts $csv [join $row ,]
}
close $csv
set slew_file [open [file join $report_dir clock_slew_$corner.csv] w]
puts $slew_file "pin,clock,slew_ns,limit_ns"
foreach row $slew_rows {
  puts $slew_file [join $row ,]
}
close $slew_file

puts [format "%-9s %-4s %-6s %6s %8s %8s %8s %8s" clock edge pins count min_ns max_ns spread mean]
foreach row $rows {
  puts [format "%-9s %-4s %-6s %6d %8s %8s %8s %8s" {*}$row]
}

lassign [dict get $figures clk_core max] count core_low core_high core_mean
set insertion $core_high
set skew [expr { $core_high - $core_low }]
lassign [dict get $figures banks max] bank_count bank_low bank_high bank_mean
set early_sorted [lsort -real -index 1 $bank_latencies(max)]
puts "clk_core insertion, pad to flop clock pins: [ns $insertion] ns"
set late_sorted [lsort -real -index 1 $flop_latencies(clk_core,max)]
puts "clk_core flop skew: [ns $skew] ns over $count flops, earliest [lindex [lindex $late_sorted 0] 0],\
  latest [lindex [lindex $late_sorted end] 0]"
puts "Bank clock pins against the clk_core flops: [ns [expr { $bank_low - $core_mean }]] to\
  [ns [expr { $bank_high - $core_mean }]] ns from their mean, [ns [expr { $bank_low - $core_low }]] ns\
  from the earliest flop; earliest bank [lindex [lindex $early_sorted 0] 0]"
puts "Skew of the clk_core flops and banks together:\
  [ns [expr { max($core_high, $bank_high) - min($core_low, $bank_low) }]] ns"
puts "[llength $latch_pins] lockup latches are left out of the flop figures."
puts [format "Worst clock network slew: %.3f ns at %s, over %d pins" $worst_slew $worst_slew_pin $network_pins]
if { [dict size $slew_limits] == 0 } {
  puts "The constraints set no clock-path slew limit (set_max_transition -clock_path), so clock slew is reported only."
} else {
  puts "Clock-path slew limits: $slew_limits, $slew_violations pins over them"
}

# Verdict
# The insertion and skew limits hold at the slow corner. The other corners
# are reported only, and the slew limits hold at every corner.
set failures {}
if { $corner eq "slow" } {
  if { $insertion > 3.5e-9 } {
    lappend failures "insertion [ns $insertion] ns above 3.5 ns"
  }
  if { $skew > 0.6e-9 } {
    lappend failures "skew [ns $skew] ns above 0.6 ns"
  }
}
if { $slew_violations > 0 } {
  lappend failures "$slew_violations clock pins over their slew limit"
}
if { [llength $failures] } {
  puts "FAIL clocks $corner: [join $failures {, }]"
  utl::error FLW 1011 "Clock figures at $corner miss their limits."
}
if { $corner eq "slow" } {
  puts "PASS clocks $corner: insertion [ns $insertion] ns, skew [ns $skew] ns"
} else {
  puts "PASS clocks $corner: figures complete, insertion and skew reported only"
}
