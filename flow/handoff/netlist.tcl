# Final netlist, checked to be the one that the database gives

source [file join [file dirname [info script]] load.tcl]
source $::env(SCRIPTS_DIR)/util.tcl

# The flow writes 6_final.v from 6_final.odb with its physical-only cells
# left out. Writing it again the same way must give the same text. A cell
# without signal pins counts as physical-only unless Liberty has it, so
# the session needs the flow's slow Liberty, or the supply pads drop out.
set given [required_env HANDOFF_NETLIST]
if { ![file exists $given] } {
  utl::error FLW 1206 "Netlist $given does not exist."
}
set written [file join $work_dir netlist_of_database.v]
write_verilog -remove_cells [find_physical_only_masters] $written

set stream [open $given]
set given_text [read $stream]
close $stream
set stream [open $written]
set written_text [read $stream]
close $stream
if { $given_text ne $written_text } {
  set given_lines [split $given_text "\n"]
  set written_lines [split $written_text "\n"]
  set line 0
  while { [lindex $given_lines $line] eq [lindex $written_lines $line] } {
    incr line
  }
  utl::error FLW 1207 "$given is not the netlist of $odb_file: from line [expr { $line + 1 }] it reads\
    '[string range [lindex $given_lines $line] 0 80]' where the database gives\
    '[string range [lindex $written_lines $line] 0 80]' ([llength $given_lines] against\
    [llength $written_lines] lines)."
}

set temporary [file join $work_dir cat_chip.v]
file copy -force $given $temporary
finish_view $temporary [file join $view_dir cat_chip.v]
