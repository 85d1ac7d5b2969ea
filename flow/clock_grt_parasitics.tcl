# Global-route parasitics of a tree trial, one SPEF for each corner
estimate_parasitics -global_routing -spef_file $::env(RESULTS_DIR)/5_1_grt.spef
