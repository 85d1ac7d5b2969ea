# Pad ring of cat_chip in the pad order of the interface specification

set block [ord::get_db_block]

# Pad order
# South and north run left to right, east and west bottom to top. Supply pads
# are numbered in ring order, starting at the lower-left corner.
set south {
  u_pad_clk_core u_pad_rst_n u_pad_test_mode u_pad_scan_en
  u_pad_vdd_0 u_pad_vss_0 u_pad_iovdd_0
  u_pad_tck u_pad_tms u_pad_tdi u_pad_tdo u_pad_trst_n
  u_pad_iovss_0 u_pad_vdd_1 u_pad_vss_1
}
set east {
  u_pad_iovss_1 u_pad_out_err
  u_pad_out_data_0 u_pad_out_data_1 u_pad_out_data_2 u_pad_out_data_3
  u_pad_out_data_4 u_pad_out_data_5 u_pad_out_data_6 u_pad_out_data_7
  u_pad_iovdd_1 u_pad_out_clk u_pad_iovss_2 u_pad_out_valid
  u_pad_out_data_8 u_pad_out_data_9 u_pad_out_data_10 u_pad_out_data_11
  u_pad_out_data_12 u_pad_out_data_13 u_pad_out_data_14 u_pad_out_data_15
  u_pad_iovdd_2
}
set north {
  u_pad_iovdd_3 u_pad_vdd_2 u_pad_vss_2 u_pad_iovss_3 u_pad_vdd_3
  u_pad_vss_3 u_pad_iovdd_4 u_pad_vdd_4 u_pad_vss_4 u_pad_iovss_4
}
set west {
  u_pad_link_rst_n u_pad_iovdd_5
  u_pad_link_data_0 u_pad_link_data_1 u_pad_link_data_2 u_pad_link_data_3
  u_pad_link_data_4 u_pad_link_data_5 u_pad_link_data_6 u_pad_link_data_7
  u_pad_vdd_5 u_pad_link_clk u_pad_vss_5 u_pad_link_valid
  u_pad_link_data_8 u_pad_link_data_9 u_pad_link_data_10 u_pad_link_data_11
  u_pad_link_data_12 u_pad_link_data_13 u_pad_link_data_14 u_pad_link_data_15
  u_pad_iovss_5
}

# Check the netlist against the order
# Every pad of the netlist is placed exactly once, and a signal pad
# u_pad_<port>[_<bit>] drives or reads the port of its name.
set listed [concat $south $east $north $west]
foreach name $listed {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 101 "Pad $name of the pad order is not in the netlist."
  }
  if { ![string match "sg13g2_IOPad*" [[$inst getMaster] getName]] } {
    utl::error FLW 102 "$name is a [[$inst getMaster] getName], not a pad."
  }
  set pad_pin [$inst findITerm pad]
  if { $pad_pin == "NULL" } {
    continue
  }
  regsub {^u_pad_} $name {} port
  regsub {_([0-9]+)$} $port {[\1]} port
  set bterm [$block findBTerm $port]
  if { $bterm == "NULL" || [$pad_pin getNet] != [$bterm getNet] } {
    utl::error FLW 103 "Pad $name is not on port $port."
  }
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match "sg13g2_IOPad*" $master] && [lsearch -exact $listed [$inst getName]] < 0 } {
    utl::error FLW 104 "Pad [$inst getName] ($master) is missing from the pad order."
  }
}
utl::info FLW 105 "Pad order: [llength $listed] pads checked against the netlist."

# Pad supplies
add_global_connection -net {VDD} -pin_pattern {^vdd$} -power
add_global_connection -net {VSS} -pin_pattern {^vss$} -ground
add_global_connection -net {IOVDD} -pin_pattern {^iovdd$} -power
add_global_connection -net {IOVSS} -pin_pattern {^iovss$} -ground

# IO rows
# The bond pads and the seal ring take the 140 um outside the pad cells.
set io_offset [expr { $::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET) }]
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
  -corner_site IOLibCSite -offset $io_offset

# Pads, evenly spaced along each edge
place_pads -row IO_SOUTH {*}$south
place_pads -row IO_EAST {*}$east
place_pads -row IO_NORTH {*}$north
place_pads -row IO_WEST {*}$west

# Corners and fillers
# Even spacing leaves a gap between every two pads, so no supply pad abuts
# another pad and each gap gets an I/O filler.
place_corners sg13g2_Corner
set io_fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment

# Bond pads
set bondpad_y [expr { -1.0 * $::env(IO_BONDPAD_SIZE) }]
place_bondpad -bond $::env(IO_BONDPAD_NAME) u_pad_* -offset "5.0 $bondpad_y"

remove_io_rows
