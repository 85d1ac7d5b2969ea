# Buffer trees by place, for nets with more loads than a driver may take

proc iterm_location { iterm } {
  set box [$iterm getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

# Loads in strips by x, each strip cut by y, into groups of at most limit
proc group_loads { loads limit } {
  set count [llength $loads]
  set groups [expr { int(ceil($count / double($limit))) }]
  set columns [expr { int(ceil(sqrt($groups))) }]
  set placed {}
  foreach iterm $loads {
    lappend placed [list $iterm {*}[iterm_location $iterm]]
  }
  set placed [lsort -integer -index 1 $placed]
  set per_column [expr { int(ceil($count / double($columns))) }]
  set result {}
  for { set start 0 } { $start < $count } { incr start $per_column } {
    set column [lsort -integer -index 2 [lrange $placed $start [expr { $start + $per_column - 1 }]]]
    set size [expr { int(ceil([llength $column] / ceil([llength $column] / double($limit)))) }]
    for { set first 0 } { $first < [llength $column] } { incr first $size } {
      lappend result [lrange $column $first [expr { $first + $size - 1 }]]
    }
  }
  return $result
}

# Each round puts one stage of buffers under the driver, each at the centre
# of its group, until the driver has at most limit loads. Returns the number
# of buffers added.
proc build_fanout_tree { net master_name limit prefix sig_type } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      lappend loads $iterm
    }
  }
  set added 0
  set round 0
  while { [llength $loads] > $limit } {
    set next_loads {}
    set index 0
    foreach group [group_loads $loads $limit] {
      set sum_x 0
      set sum_y 0
      foreach item $group {
        incr sum_x [lindex $item 1]
        incr sum_y [lindex $item 2]
      }
      set name "${prefix}_${round}_$index"
      set output [odb::dbNet_create $block $name]
      $output setSigType $sig_type
      set buffer [odb::dbInst_create $block $master ${name}_buf]
      $buffer setLocation [expr { $sum_x / [llength $group] }] [expr { $sum_y / [llength $group] }]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm VDD] connect [$block findNet VDD]
      [$buffer findITerm VSS] connect [$block findNet VSS]
      foreach item $group {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $output
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      lappend next_loads [$buffer findITerm A]
      incr index
      incr added
    }
    set loads $next_loads
    incr round
  }
  return $added
}
