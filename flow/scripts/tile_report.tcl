# timing and clock of one stage at one corner
# Run with CORNERS set to a single corner, so that no view of the other
# corner enters the delays.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc
set corner $::env(CORNERS)
set prefix $::env(REPORTS_DIR)/$::env(REPORT_STAGE)_$corner

set_wire_rc -clock -layer M5
set spef $::env(RESULTS_DIR)/6_final.spef
if {$::env(REPORT_STAGE) eq "6_final" && [file exists $spef]} {
  source $::env(FLOW_DIR)/scripts/tile_layer_rc.tcl
  read_spef -corner $corner $spef
  set parasitics "extracted ($::env(REPORT_STAGE), [file tail $spef])"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set_propagated_clock [all_clocks]

# worst paths
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > ${prefix}_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > ${prefix}_hold.rpt

set ::tile_report [open ${prefix}_summary.txt w]
puts $::tile_report "stage $::env(REPORT_STAGE), corner $corner, $parasitics"

# clock
source $::env(FLOW_DIR)/scripts/tile_clock_report.tcl

tile_report_line [format "setup wns %.1f ps, tns %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
tile_report_line [format "hold wns %.1f ps, tns %.1f ps" [sta::worst_slack -min] [sta::total_negative_slack -min]]

foreach kind {max min} {
  tile_report_line [format "worst ten %s paths" [expr {$kind eq "max" ? "setup" : "hold"}]]
  foreach path [find_timing_paths -path_delay $kind -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    tile_report_line [format "  %8.1f  %-60s %s" [get_property $path slack] \
      [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
  }
}

report_clock_skew -setup >> ${prefix}_summary.txt
report_clock_skew -hold >> ${prefix}_summary.txt

# threshold voltage mix of the spine
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavor
  dict incr counts $flavor
}
set total 0
dict for {flavor count} $counts {
  incr total $count
}
dict for {flavor count} $counts {
  tile_report_line [format "cells %-3s %6d  %5.1f%%" $flavor $count [expr {100.0 * $count / $total}]]
}
close $::tile_report
unset ::tile_report
