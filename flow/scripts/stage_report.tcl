source $::env(PLATFORM_TCL)
source $::env(FLOW_DIR)/scripts/sram_clock.tcl
set stage $::env(REPORT_STAGE)
set corner $::env(REPORT_CORNER)

# one corner a session, so that every arrival below is that corner's
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb
read_sdc $::env(RESULTS_DIR)/$stage.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

set prefix $::env(REPORTS_DIR)/${stage}_$corner
set fields {slew cap fanout}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields $fields \
  -digits 1 > ${prefix}_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields $fields \
  -digits 1 > ${prefix}_hold.rpt
report_clock_skew -digits 1 > ${prefix}_skew.rpt
report_sram_offsets ${prefix}_sram_clock.txt

set summary [open ${prefix}_summary.txt w]

# slack
set hold_misses [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 \
  -endpoint_path_count 1]]
puts $summary [format "setup: wns %.1f ps, tns %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $summary [format "hold: worst %.1f ps, tns %.1f ps, %d endpoints below 0" \
  [sta::worst_slack -min] [sta::total_negative_slack -min] $hold_misses]

# clock insertion, late and early, to flops and to macro clock pins
set late [dict create flops {} macros {}]
set early [dict create flops {} macros {}]
foreach pin [all_registers -clock_pins] {
  set kind [expr {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeram_256x64" ? "macros" : "flops"}]
  dict lappend late $kind [late_arrival $pin]
  dict lappend early $kind [early_arrival $pin]
}
foreach kind {flops macros} {
  set late_values [dict get $late $kind]
  set early_values [dict get $early $kind]
  puts $summary [format "insertion to %s (%d): late %.1f to %.1f (spread %.1f, mean %.1f), early %.1f to %.1f ps" \
    $kind [llength $late_values] [tcl::mathfunc::min {*}$late_values] [tcl::mathfunc::max {*}$late_values] \
    [expr {[tcl::mathfunc::max {*}$late_values] - [tcl::mathfunc::min {*}$late_values]}] [mean $late_values] \
    [tcl::mathfunc::min {*}$early_values] [tcl::mathfunc::max {*}$early_values]]
}
set all_late [concat [dict get $late flops] [dict get $late macros]]
puts $summary [format "insertion to all sinks: late %.1f to %.1f, spread %.1f ps" \
  [tcl::mathfunc::min {*}$all_late] [tcl::mathfunc::max {*}$all_late] \
  [expr {[tcl::mathfunc::max {*}$all_late] - [tcl::mathfunc::min {*}$all_late]}]]

# hold buffers, and those in front of macro inputs
set block [ord::get_db_block]
set hold_buffers {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    lappend hold_buffers [$inst getName]
  }
}
set on_sram {}
foreach inst [sram_instances] {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [driver_iterm [$iterm getNet]]
    while {$driver ne "NULL" && [string match hold* [[$driver getInst] getName]]} {
      lappend on_sram [[$driver getInst] getName]
      set driver [driver_iterm [[[$driver getInst] findITerm A] getNet]]
    }
  }
}
puts $summary [format "hold buffers: %d, %d of them in front of macro inputs" \
  [llength $hold_buffers] [llength [lsort -unique $on_sram]]]

# threshold voltage mix of the logic cells
set counts [dict create L 0 R 0 SL 0]
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[string match FILLER* $master_name] || [string match DECAP* $master_name]} {
    continue
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock] || [string match TAPCELL* $master_name]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master_name -> vt]} {
    dict incr counts $vt
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
puts $summary [format "cells: %d, LVT %d, RVT %d, SLVT %d (%.1f%%)" $cells [dict get $counts L] \
  [dict get $counts R] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $cells}]]

# utilization counts cells, taps and macros over the core, as the floorplan check does
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
puts $summary [format "utilization: %.1f%% of %.1f um2" [expr {100.0 * $area / $core_area}] $core_area]
close $summary
puts [exec cat ${prefix}_summary.txt]
