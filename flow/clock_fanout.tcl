# Clock drivers over the fanout limit
#
# Where a net's sinks lie within one buffer distance, the tree builder hangs
# every sink cluster on the root (32 on the link clock), above the cells'
# fanout limit of 8. Such loads are split here by place into groups of at
# most eight, each behind a buffer at its centre, so that every load of the
# net gains the same stage.

set block [ord::get_db_block]
set fanout_limit 8
set split_master [[ord::get_db] findMaster sg13g2_buf_16]

proc iterm_location { iterm } {
  set box [[$iterm getInst] getBBox]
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

set split 0
set added 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [llength [$net getITerms]] <= $fanout_limit + 1 } {
    continue
  }
  set driver NULL
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if { $driver == "NULL" || [llength $loads] <= $fanout_limit || [llength [$net getBTerms]] > 0 } {
    continue
  }
  if { [string match sg13g2_IOPad* [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  if { ![sta::is_clock [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]] } {
    continue
  }
  # Each round puts one stage under the driver, until it drives few enough
  set round 0
  while { [llength $loads] > $fanout_limit } {
    set next_loads {}
    set index 0
    foreach group [group_loads $loads $fanout_limit] {
      set sum_x 0
      set sum_y 0
      foreach item $group {
        incr sum_x [lindex $item 1]
        incr sum_y [lindex $item 2]
      }
      set name "clock_split_${split}_${round}_$index"
      set output [odb::dbNet_create $block $name]
      $output setSigType CLOCK
      set buffer [odb::dbInst_create $block $split_master ${name}_buf]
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
  incr split
}
utl::info FLW 520 "$split clock nets over the fanout limit split with $added buffers."
