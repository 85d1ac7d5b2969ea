# Clock arrivals at register clock pins, read from the timer's path tags
#
# A path's tag string names its clock and the clock's edge, but it also
# spells out every exception state that the path carries. With the flow's
# false paths and path delays one string took about 37 ms on run 32's
# global route (22.1 s for the two tags of each of 300 register clock
# pins), so a walk that read every tag of the 9,000 clk_core register
# clock pins took 5 to 7 minutes on run 31's machine and over an hour in
# run 32's ECO. Vertices that share a tag group carry the same tags in the
# same order, so the strings are read once for each tag group, edge and
# side: on run 32's global route one walk read 1,834 groups in about
# 100 s.
#
# The cache holds only while the timing graph stands: an edit, new
# constraints or new parasitics make new tags and tag groups.
# clock_tags_reset must therefore come after every such change and after
# the query that brings the arrivals up to date, before the first walk,
# and clock_arrival stops with an error where a vertex's paths do not
# match its cached tags.

set ::clock_tags_cache [dict create]

proc clock_tags_reset { } {
  set ::clock_tags_cache [dict create]
}

# {clock mark} for each path of the vertex at edge rf and side, in the
# order of its path iterator; {} for a path that is not a propagated clock
# path. mark is the clock's edge, ^ or v.
proc clock_tags { vertex rf side } {
  set key "[$vertex tag_group_index] $rf $side"
  if { [dict exists $::clock_tags_cache $key] } {
    return [dict get $::clock_tags_cache $key]
  }
  set tags {}
  set paths [$vertex path_iterator $rf $side]
  while { [$paths has_next] } {
    set path [$paths next]
    if { [regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> name mark] } {
      lappend tags [list $name $mark]
    } else {
      lappend tags {}
    }
  }
  $paths finish
  dict set ::clock_tags_cache $key $tags
  return $tags
}

# Latest (side max) or earliest (side min) arrival of clock_name's
# propagated clock at the vertex's rising edge, less the time of the clock
# edge that it comes from, in seconds; "" where that clock does not reach
# the vertex. With both corners loaded, the latest is the slow corner's
# and the earliest the fast corner's.
proc clock_arrival { vertex clock_name side } {
  set clock [sta::find_clock $clock_name]
  set tags [clock_tags $vertex rise $side]
  set latency ""
  set index 0
  set paths [$vertex path_iterator rise $side]
  while { [$paths has_next] } {
    set path [$paths next]
    lassign [lindex $tags $index] name mark
    incr index
    if { $name ne $clock_name } {
      continue
    }
    set time [expr { [$path arrival] - [$clock time [expr { $mark eq "^" ? "rise" : "fall" }]] }]
    if { $latency eq "" || ($side eq "max" && $time > $latency) || ($side eq "min" && $time < $latency) } {
      set latency $time
    }
  }
  $paths finish
  if { $index != [llength $tags] } {
    utl::error FLW 1301 "[get_full_name [$vertex pin]]: $index paths against [llength $tags] cached tags."
  }
  return $latency
}
