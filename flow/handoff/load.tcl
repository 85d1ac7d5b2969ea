# Database and, where a corner is named, that corner's Liberty

proc required_env { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    utl::error FLW 1201 "$name is not set."
  }
  return $::env($name)
}

# A view is written under a temporary name and renamed once complete, so
# that a failed session leaves nothing under the view's own name.
proc finish_view { temporary final } {
  if { ![file exists $temporary] || [file size $temporary] == 0 } {
    utl::error FLW 1202 "$temporary was not written or is empty."
  }
  file rename -force $temporary $final
  utl::info FLW 1203 "Wrote $final ([file size $final] bytes)."
}

set odb_file [required_env HANDOFF_ODB]
set view_dir [required_env HANDOFF_DIR]
set work_dir [required_env HANDOFF_WORK]
if { ![file exists $odb_file] } {
  utl::error FLW 1204 "Database $odb_file does not exist."
}
file mkdir $view_dir $work_dir

read_db $odb_file
set block [ord::get_db_block]

# Corner names are sign-off's, such as slow_1p08V_125C; the first word
# picks the flow's Liberty list.
if { [info exists ::env(HANDOFF_CORNER)] && $::env(HANDOFF_CORNER) ne "" } {
  set corner $::env(HANDOFF_CORNER)
  set lib_key "[string toupper [lindex [split $corner _] 0]]_LIB_FILES"
  if { ![info exists ::env($lib_key)] } {
    utl::error FLW 1205 "No Liberty list $lib_key for corner $corner."
  }
  foreach lib_file $::env($lib_key) {
    read_liberty $lib_file
  }
}
