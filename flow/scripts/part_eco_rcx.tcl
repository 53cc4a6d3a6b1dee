# Extraction of the rerouted partition for the flavor changes of
# part_eco_vt.tcl, as the final report extracts it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_route.odb 6_0_eco_route.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_eco_route.spef
