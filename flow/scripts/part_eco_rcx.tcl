# Extraction of the rerouted partition for the flavor changes of
# part_eco_vt.tcl, as the final report extracts it.
source $::env(SCRIPTS_DIR)/load.tcl
set round $::env(ECO_ROUND)
load_design 6_0_${round}_route.odb 6_0_${round}_route.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_${round}_route.spef
