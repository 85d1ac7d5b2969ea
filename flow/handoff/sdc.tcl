# One mode's constraints on the final database, written out flat

source [file join [file dirname [info script]] load.tcl]

set sdc_in [required_env HANDOFF_SDC_IN]
set sdc_out [required_env HANDOFF_SDC_OUT]
read_sdc $sdc_in
file delete $sdc_out
write_sdc -no_timestamp $sdc_out
if { ![file exists $sdc_out] || [file size $sdc_out] == 0 } {
  utl::error FLW 1212 "write_sdc wrote nothing for $sdc_in."
}
