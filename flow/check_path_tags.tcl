# Check of flow/path_tags.tcl: clock_arrival, which reads each tag string
# once per tag group, against a walk that reads every tag of every path, for
# clk_core, clk_half, link_clk and tck, latest and earliest, at every
# register clock pin but the lockup latches'; then its guard, on a cache
# made stale on purpose. Fails on any difference or if the guard does not
# stop. CHECK_ODB names the database in the results folder, CHECK_MODE the
# mode's constraints, and CHECK_PARASITICS the command that gives the wires.

source $::env(SCRIPTS_DIR)/util.tcl
foreach name {CHECK_ODB CHECK_MODE CHECK_PARASITICS} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    utl::error FLW 1302 "$name is not set."
  }
}
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join $::env(FLOW_DIR) repair_modes.tcl]
source [file join $::env(FLOW_DIR) path_tags.tcl]
set ::repair_parasitics $::env(CHECK_PARASITICS)
read_mode $::env(CHECK_MODE)
sta::worst_slack_cmd max

set pins {}
foreach pin [all_registers -clock_pins] {
  if { ![string match sg13g2_dl* [get_property [get_cells -of_objects $pin] ref_name]] } {
    lappend pins $pin
  }
}
set clocks {clk_core clk_half link_clk tck}

set start [clock milliseconds]
clock_tags_reset
set cached [dict create]
foreach side {max min} {
  foreach clock_name $clocks {
    foreach pin $pins {
      dict set cached "$clock_name $side [get_full_name $pin]" \
        [clock_arrival [lindex [$pin vertices] 0] $clock_name $side]
    }
  }
}
utl::info FLW 1303 [format "clock_arrival: %d pins, 8 readings in %.1f s, %d tag groups read." \
  [llength $pins] [expr { ([clock milliseconds] - $start) / 1000.0 }] [dict size $::clock_tags_cache]]

set start [clock milliseconds]
set full [dict create]
foreach side {max min} {
  foreach pin $pins {
    set best [dict create]
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while { [$paths has_next] } {
      set path [$paths next]
      if { ![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> name mark] } {
        continue
      }
      set time [expr { [$path arrival] - [[sta::find_clock $name] time [expr { $mark eq "^" ? "rise" : "fall" }]] }]
      if { ![dict exists $best $name] || ($side eq "max" && $time > [dict get $best $name]) \
             || ($side eq "min" && $time < [dict get $best $name]) } {
        dict set best $name $time
      }
    }
    $paths finish
    foreach clock_name $clocks {
      dict set full "$clock_name $side [get_full_name $pin]" \
        [expr { [dict exists $best $clock_name] ? [dict get $best $clock_name] : "" }]
    }
  }
}
utl::info FLW 1304 [format "Full tag walk: both sides in %.1f s." [expr { ([clock milliseconds] - $start) / 1000.0 }]]

set differ 0
set found 0
dict for {key value} $full {
  if { $value ne "" } {
    incr found
  }
  if { [dict get $cached $key] ne $value } {
    incr differ
    if { $differ <= 10 } {
      utl::warn FLW 1305 "$key: full walk $value, clock_arrival [dict get $cached $key]."
    }
  }
}
utl::info FLW 1306 "Compared [dict size $full] readings, $found with an arrival, $differ differ."
if { $differ > 0 || $found == 0 } {
  utl::error FLW 1307 "clock_arrival differs from the full tag walk on $differ of [dict size $full] readings."
}

# A cached tag list with one tag more than the vertex's paths must stop
set vertex [lindex [[lindex $pins 0] vertices] 0]
clock_tags_reset
clock_arrival $vertex clk_core max
dict lappend ::clock_tags_cache [lindex [dict keys $::clock_tags_cache] 0] {clk_core ^}
if { ![catch { clock_arrival $vertex clk_core max } message] } {
  utl::error FLW 1308 "clock_arrival read a stale tag cache without stopping."
}
utl::info FLW 1309 "Guard on a stale tag cache stopped: $message"
