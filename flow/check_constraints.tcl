# Constraint check on a flow database: the SDC (the flow SDC unless
# CHECK_SDC names a mode's) matches every name it uses, every endpoint is
# constrained, and check_setup finds no unclocked register, no loop and no
# bad generated clock.

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Unmatched objects
# OpenSTA only warns about a name that matches nothing, so the warnings of
# read_sdc are caught and turned into an error.
set sdc_file $::env(CAT_SDC_FILE)
if { [env_var_exists_and_non_empty CHECK_SDC] } {
  set sdc_file $::env(CHECK_SDC)
}
tee -variable sdc_log [list read_sdc $sdc_file]
set unmatched [regexp -all -inline -line {^.*(?:not found|no valid objects).*$} $sdc_log]
if { [llength $unmatched] } {
  utl::error FLW 501 "read_sdc found [llength $unmatched] unmatched objects in $sdc_file."
}

# Ports without a delay, for the record
# A reset port is bounded by set_max_delay alone and a forwarded clock has
# no delay of its own, so these are reported and judged by their endpoints.
check_setup -verbose -no_input_delay -no_output_delay

# Unconstrained endpoints
# The port of a forwarded clock is its clock's source, not a data endpoint.
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
tee -variable endpoint_log { check_setup -verbose -unconstrained_endpoints }
set unconstrained {}
foreach line [lrange [split $endpoint_log "\n"] 1 end] {
  set name [string trim $line]
  if { $name != "" && [lsearch -exact $clock_sources $name] < 0 } {
    lappend unconstrained $name
  }
}
if { [llength $unconstrained] } {
  utl::error FLW 502 "[llength $unconstrained] unconstrained endpoints, first [lindex $unconstrained 0]."
}

# Clocks and loops
# A register with several clocks is allowed here: the flow SDC leaves the
# test controls free, so the clock muxes pass both of their clocks.
tee -variable clock_log { check_setup -verbose -no_clock -loops -generated_clocks }
if { [regexp -line {^Warning: .*$} $clock_log finding] } {
  utl::error FLW 503 "check_setup: $finding"
}
utl::info FLW 504 "$sdc_file matches the netlist and constrains every endpoint."
