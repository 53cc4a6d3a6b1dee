source $::env(PLATFORM_TCL)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(REPORT_STAGE).odb
read_sdc $::env(RESULTS_DIR)/$::env(REPORT_STAGE).sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/$::env(REPORT_STAGE)_timing_ss.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report

# worst endpoints and their depth
set summary [open $::env(REPORTS_DIR)/$::env(REPORT_STAGE)_worst_ss.txt w]
puts $summary [format "wns %.1f ps, tns %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $summary [format "%-8s %-6s %-60s %s" slack levels endpoint startpoint]
foreach path [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
  set levels 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && [get_ports -quiet [get_full_name $pin]] eq ""} {
      incr levels
    }
  }
  puts $summary [format "%-8.1f %-6d %-60s %s" [get_property $path slack] $levels \
    [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
}
close $summary

report_design_area
report_worst_slack -max
report_tns
