# Macro placement check: every block is placed inside the core, on the
# manufacturing grid, mirrored only about x, and clear of the others.

set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]

set macros {}
foreach inst [$block getInsts] {
  if { [$inst isBlock] } {
    lappend macros $inst
  }
}

set errors 0
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if { ![$inst isPlaced] } {
    utl::warn FLW 301 "Macro $name is not placed."
    incr errors
    continue
  }
  if { [lsearch -exact {R0 MX} [$inst getOrient]] < 0 } {
    utl::warn FLW 302 "Macro $name has orientation [$inst getOrient]."
    incr errors
  }
  if { [$box xMin] % $grid || [$box yMin] % $grid || [$box xMax] % $grid || [$box yMax] % $grid } {
    utl::warn FLW 303 "Macro $name is off the manufacturing grid."
    incr errors
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    utl::warn FLW 304 "Macro $name is not inside the core."
    incr errors
  }
  foreach other [lrange $macros [expr { [lsearch -exact $macros $inst] + 1 }] end] {
    if { ![$other isPlaced] } {
      continue
    }
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
         [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      utl::warn FLW 305 "Macro $name overlaps [$other getName]."
      incr errors
    }
  }
}

if { $errors } {
  utl::error FLW 306 "Illegal macro placement: $errors problems."
}
utl::info FLW 307 "Macro placement legal: [llength $macros] macros."
