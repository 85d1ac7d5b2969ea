# Parasitics of the routed database at the slow, typical and fast corners

source [file join [file dirname [info script]] load.tcl]

# Via resistance
# The database holds the values that the platform's setRC.tcl gave the
# flow (2 ohm a cut on Via1 to Via4), while the kit's technology LEF gives
# 20 ohm. The cuts take the LEF's values, as sign-off's extraction does.
set stream [open [required_env TECH_LEF]]
set lef [read $stream]
close $stream
set tech [ord::get_db_tech]
foreach {layer_block name body} [regexp -all -inline {\nLAYER (\S+)\n(.*?)\nEND \1\n} $lef] {
  if { [regexp -line {^\s*TYPE\s+CUT\s*;} $body]
       && [regexp -line {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $body -> ohms] } {
    [$tech findLayer $name] setResistance $ohms
    utl::info FLW 1210 "Cut layer $name at $ohms ohm."
  }
}

# Extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [required_env RCX_RULES]

# Corners
# The kit's rules are nominal only. The slow and fast corners take
# sign-off's spread of the capacitance, 12% up and down, with the
# resistance left nominal. adjust_rc scales the extracted values, not
# those of the corner before, which the first net's total confirms.
set reference ""
foreach {corner factor} {typ_1p20V_25C 1.0 slow_1p08V_125C 1.12 fast_1p32V_m40C 0.88} {
  adjust_rc -cc_factor $factor -gndc_factor $factor
  set raw [file join $work_dir cat_chip_$corner.raw]
  write_spef $raw
  set stream [open $raw]
  set text [read $stream]
  close $stream
  file delete $raw

  if { ![regexp {\n\*D_NET (\S+) ([0-9.eE+-]+)\n} $text -> net total] } {
    utl::error FLW 1211 "The $corner SPEF holds no net."
  }
  if { $reference eq "" } {
    set reference [list $net $total]
  } elseif { $net ne [lindex $reference 0]
             || abs($total - $factor * [lindex $reference 1]) > 1e-3 * [lindex $reference 1] } {
    utl::error FLW 1216 "Net $net totals $total pF at $corner, not $factor times [lindex $reference 1]."
  }

  # The layout is flat and many names hold a slash, so the divider is
  # declared as | and a slash reads as part of a name, as in sign-off's
  # own parasitics.
  set at [string first "\n*DIVIDER /\n" $text]
  if { $at < 0 } {
    utl::error FLW 1217 "The $corner SPEF has no divider line."
  }
  set text [string replace $text [expr { $at + 10 }] [expr { $at + 10 }] "|"]

  set temporary [file join $work_dir cat_chip_$corner.spef]
  set stream [open $temporary w]
  puts -nonewline $stream $text
  close $stream
  finish_view $temporary [file join $view_dir cat_chip_$corner.spef]
}
