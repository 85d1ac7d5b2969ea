# Parasitics of the routed design, for the ECO
#
# The extractor reorders the wires that it reads, and the detailed router
# then refuses them (DRT-1010), so it runs in a session of its own that
# writes only the SPEF.

read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_3_fillcell.spef
