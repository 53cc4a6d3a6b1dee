# port budgets against the built tree
set ::clock_tree_built 1
source $::env(TILE_SDC)
set_propagated_clock [all_clocks]

source $::env(FLOW_DIR)/scripts/tile_clock_balance.tcl
detailed_placement
estimate_parasitics -placement
source $::env(FLOW_DIR)/scripts/tile_clock_report.tcl

# Slew and load repair again on the built tree, with the margins of the
# configuration: the route after tile-route-2's tree, which had none, left
# 912 pins over the 320 ps limit at SS (long wires from partition outputs,
# the crossbar queues' selects, the scan enables), and the tile's global
# route has no repair stage of its own.
repair_design_helper
detailed_placement
estimate_parasitics -placement

# Either repair can be left out while the spine's worst paths are beyond
# what sizing and buffering can close.
if {!$::env(TILE_SKIP_SETUP_REPAIR)} {
  repair_timing_helper -setup
}
if {!$::env(TILE_SKIP_HOLD_REPAIR)} {
  # The port inputs need over 100 ps of hold delay at SS. With buffers alone
  # repair stopped at -48 ps, and with the delay cells it closed (tile-cts-2).
  if {$::env(TILE_HOLD_CELLS) ne ""} {
    unset_dont_use [get_lib_cells $::env(TILE_HOLD_CELLS)]
  }
  repair_timing_helper -hold
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
