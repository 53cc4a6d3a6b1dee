source $::env(FLOW_DIR)/scripts/sram_clock.tcl

# register groups to one arrival, before the macros are hung against them
source $::env(FLOW_DIR)/scripts/part_clock_balance.tcl

# macro clocks ahead of their registers
# A second round corrects for the load that the later macros added to the
# taps of the earlier ones.
estimate_parasitics -placement
foreach round {1 2} {
  foreach inst [sram_instances] {
    hang_sram_clock $inst $::env(SRAM_CLOCK_OFFSET) $::env(SRAM_CLOCK_BUFFERS)
  }
}
global_connect
estimate_parasitics -placement
report_sram_offsets $::env(REPORTS_DIR)/4_sram_clock_tree.txt

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
uplevel #0 [list source $::env(PART_FLOW_SDC)]
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_sram_offsets $::env(REPORTS_DIR)/4_sram_clock.txt
report_worst_slack -max
report_worst_slack -min
report_tns
