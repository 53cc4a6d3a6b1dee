# Legalization moves cells on the longest loops by up to 30 um, so setup is
# repaired once more on the legal placement and the repairs are legalized.
source $::env(FLOW_DIR)/scripts/place_repair.tcl
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
