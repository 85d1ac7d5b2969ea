# Timing of the placed design in one mode (func unless CAT_MODE says
# otherwise), with its SDC's derates and uncertainties. Clocks are ideal
# until the tree is built.

# Database, Liberty and the mode's constraints, with their checks
set mode func
if {[info exists ::env(CAT_MODE)]} {
  set mode $::env(CAT_MODE)
}
set ::env(CHECK_SDC) $::env(CAT_PROJECT_DIR)/constraints/$mode.sdc
source $::env(FLOW_DIR)/check_constraints.tcl

# Placement
set placement_log $::env(REPORTS_DIR)/3_8_${mode}_placement.rpt
check_placement -verbose -report_file_name $placement_log
report_design_area

# Parasitics from placement
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Setup at the slow corner
# set_scene is broken in this OpenROAD build, so the scene is selected
# through the command that it wraps.
sta::set_cmd_scene [sta::find_scene slow]
report_checks -scenes slow -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 \
  > $::env(REPORTS_DIR)/3_8_${mode}_setup_slow.rpt
report_checks -scenes slow -path_delay max -group_path_count 1000 -format end \
  > $::env(REPORTS_DIR)/3_8_${mode}_setup_slow_end.rpt
report_wns -max -digits 3
report_tns -max -digits 3
utl::info FLW 901 "Setup endpoints violated at the slow corner: [sta::endpoint_violation_count max]"
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $::env(REPORTS_DIR)/3_8_${mode}_electrical_slow.rpt

# Hold at the fast corner, ideal clocks
sta::set_cmd_scene [sta::find_scene fast]
report_checks -scenes fast -path_delay min -group_path_count 20 -digits 3 \
  > $::env(REPORTS_DIR)/3_8_${mode}_hold_fast.rpt
report_worst_slack -min -digits 3

# Database view for the picture
if {$mode eq "func"} {
  write_def $::env(RESULTS_DIR)/3_place.def
}
