# Parasitics of the routed design, for the ECO
#
# The extractor reorders the wires that it reads, and the detailed router
# then refuses them (DRT-1010), so it runs in a session of its own that
# writes only the SPEF files.

# ECO_STEM names the database: the router's 5_3_fillcell, or the first ECO
# round's result for the second round.
set stem $::env(RESULTS_DIR)/$::env(ECO_STEM)
read_db $stem.odb
source [file join $::env(FLOW_DIR) lef_via_resistance.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

# Slow and fast corners
# The kit's rules are nominal only, and sign-off spreads the capacitance
# 12% up and down. With the nominal values the ECO met setup at slow where
# sign-off read -1.58 ns (run 18, trial 2). adjust_rc scales the extracted
# values, not those of the corner before.
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef ${stem}_slow.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef ${stem}_fast.spef
