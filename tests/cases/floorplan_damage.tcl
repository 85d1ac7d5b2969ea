# Bad input for flow/check_floorplan.tcl: a placed database with one fault of each kind

read_db [file join $::env(RESULTS_DIR) $::env(CHECK_ODB)]
set block [ord::get_db_block]

# Lower bank of the first beam row left unmirrored
set banks [lsort -command { apply { { a b } { expr { [[$a getBBox] yMin] - [[$b getBBox] yMin] } } } } \
  [lmap inst [$block getInsts] { expr { [[$inst getMaster] isBlock] ? $inst : [continue] } }]]
[lindex $banks 0] setPlacementStatus PLACED
[lindex $banks 0] setOrient R0

# Two link pads swapped
set first [$block findInst u_pad_link_data_3]
set second [$block findInst u_pad_link_data_4]
$first setPlacementStatus PLACED
$second setPlacementStatus PLACED
set first_location [$first getLocation]
$first setLocation {*}[$second getLocation]
$second setLocation {*}$first_location

# One plain flop that scan replacement missed
set flop [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dfrbpq_1] missed_flop]
$flop setLocation [[$block getCoreArea] xMin] [[$block getCoreArea] yMin]
$flop setPlacementStatus PLACED

# One cell moved against a bank, inside its halo
set bank_box [[lindex $banks 1] getBBox]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isCore] } {
    $inst setPlacementStatus PLACED
    $inst setLocation [expr { [$bank_box xMax] + 100 }] [$bank_box yMin]
    break
  }
}

# Die of the first pass, 2,600 um, around the same core
set old_side [expr { 2600 * [$block getDbUnitsPerMicron] }]
set old_die [odb::Rect]
$old_die init 0 0 $old_side $old_side
$block setDieArea $old_die

write_db $::env(DAMAGED_ODB)
