# The stock report reads the extracted parasitics once. Each corner reads
# them again so that its hold is timed as sign-off times it.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_metrics 6 "finish"
