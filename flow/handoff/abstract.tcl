# LEF abstract of the die: outline, a pin for every port on its bond pads,
# and each used layer blocked over the die

source [file join [file dirname [info script]] load.tcl]

set temporary [file join $work_dir cat_chip.lef]
file delete $temporary
write_abstract_lef -bloat_occupied_layers $temporary

# The abstract must carry the die's outline and one pin for each port
set stream [open $temporary]
set text [read $stream]
close $stream
set microns [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr { double([$die dx]) / $microns }]
set height [expr { double([$die dy]) / $microns }]
if { ![regexp {SIZE ([0-9.]+) BY ([0-9.]+) ;} $text -> lef_width lef_height]
     || abs($lef_width - $width) > 0.001 || abs($lef_height - $height) > 0.001 } {
  utl::error FLW 1208 "The abstract's SIZE does not give the die of $width x $height um."
}
set pins [regexp -all -line {^\s*PIN \S+} $text]
set ports [llength [$block getBTerms]]
if { $pins != $ports } {
  utl::error FLW 1209 "The abstract has $pins pins for the database's $ports ports."
}

finish_view $temporary [file join $view_dir cat_chip.lef]
