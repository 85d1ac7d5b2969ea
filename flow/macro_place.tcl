# Bank placement
#
# The twelve banks stand in two columns of three beam rows at the top of the
# core, beams 0 to 2 on the left and 3 to 5 on the right, beam 0 and 3 in the
# lowest row. In each beam row the lower bank (2b) is mirrored so that its
# pins face up, and the upper bank (2b+1) keeps its pins at the bottom, so
# both pin edges face one channel that holds the beam's logic.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [expr { [[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu) }]
set site_width [expr { [[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu) }]

# Banks by master, in bank order
# The instance path holds the beam and the bank within the beam
# (g_beam[b].g_bank[h]), which make bank 2b + h.
set banks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "RM_IHPSG13_1P_256x64_c2_bm_bist" } {
    continue
  }
  set indices [regexp -all -inline {[0-9]+} [$inst getName]]
  if { [llength $indices] != 2 } {
    utl::error FLW 201 "No beam and bank index in [$inst getName]."
  }
  lassign $indices beam half
  lappend banks [list [expr { 2 * $beam + $half }] $inst]
}
set banks [lsort -integer -index 0 $banks]
set numbers [lmap entry $banks { lindex $entry 0 }]
if { $numbers != {0 1 2 3 4 5 6 7 8 9 10 11} } {
  utl::error FLW 202 "Expected banks 0 to 11, found $numbers."
}

set master [[lindex $banks 0 1] getMaster]
set macro_width [expr { [$master getWidth] / double($dbu) }]
set macro_height [expr { [$master getHeight] / double($dbu) }]

# Column and row grid
# Edges that face logic sit on the site and row grid, so the rows in the
# channels are whole. The side channels are 84 sites (40 um) wide, which
# leaves 250 um between the columns for the aligner outputs on their way
# down to the lanes. The beam channel is 40 rows (151.2 um),
# and beam rows repeat every 106 rows, which leaves 12 um between the back
# sides.
set core_x [expr { [$core xMin] / double($dbu) }]
set core_y [expr { [$core yMin] / double($dbu) }]
set core_width [expr { [$core dx] / double($dbu) }]
set core_height [expr { [$core dy] / double($dbu) }]

set side_channel [expr { 84 * $site_width }]
set left_x [expr { $core_x + $side_channel }]
set right_sites [expr { int(($core_width - $side_channel - $macro_width) / $site_width) }]
set right_x [expr { $core_x + $right_sites * $site_width }]

set channel [expr { 40 * $row_height }]
set row_pitch [expr { 106 * $row_height }]
set top_rows [expr { int(($core_height - $macro_height) / $row_height) }]
set top_upper_y [expr { $core_y + $top_rows * $row_height }]

foreach entry $banks {
  lassign $entry bank inst
  set beam [expr { $bank / 2 }]
  set column_x [expr { $beam < 3 ? $left_x : $right_x }]
  set upper_y [expr { $top_upper_y - (2 - $beam % 3) * $row_pitch }]
  if { $bank % 2 } {
    set y $upper_y
    set orientation R0
  } else {
    set y [expr { $upper_y - $channel - $macro_height }]
    set orientation MX
  }
  place_macro -macro_name [$inst getName] -location [list $column_x $y] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  utl::info FLW 203 [format "Bank %2d %s at (%.2f, %.2f) %s" $bank [$inst getName] $column_x $y $orientation]
}

# Corridors
# Soft blockages keep global placement out of the narrow channels between
# the bank columns and the core edges, which carry the pad signals. Repair
# buffers may still go there.
set bank_bottom [expr { $top_upper_y - 2 * $row_pitch - $channel - $macro_height }]
set core_top [expr { $core_y + $core_height }]
create_blockage -soft -region [list $core_x $bank_bottom $left_x $core_top]
create_blockage -soft -region [list [expr { $right_x + $macro_width }] $bank_bottom \
  [expr { $core_x + $core_width }] $core_top]
