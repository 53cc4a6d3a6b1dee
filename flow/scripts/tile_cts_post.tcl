# port budgets against the built tree
set ::clock_tree_built 1
source $::env(TILE_SDC)
set_propagated_clock [all_clocks]

source $::env(FLOW_DIR)/scripts/tile_clock_balance.tcl
detailed_placement
estimate_parasitics -placement
source $::env(FLOW_DIR)/scripts/tile_clock_report.tcl

# Either repair can be left out while the spine's worst paths are beyond
# what sizing and buffering can close.
if {!$::env(TILE_SKIP_SETUP_REPAIR)} {
  repair_timing_helper -setup
}
if {!$::env(TILE_SKIP_HOLD_REPAIR)} {
  repair_timing_helper -hold
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
