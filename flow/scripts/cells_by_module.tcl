read_db $::env(RESULTS_DIR)/1_synth.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# module of each hierarchical instance, from the synthesized netlist
set children [dict create]
set module ""
set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*module\s+([^\s(]+)} $line -> module]} {
    set module [string trimleft $module \\]
  } elseif {[regexp {^\s*(\S+)\s+(\S+)\s*\($} $line -> cell instance]} {
    dict lappend children $module [list [string trimleft $cell \\] [string trimleft $instance \\]]
  }
}
close $netlist

set modules [dict create "" $::env(DESIGN_NAME)]
set pending [list [list $::env(DESIGN_NAME) ""]]
while {[llength $pending] > 0} {
  lassign [lindex $pending 0] module prefix
  set pending [lrange $pending 1 end]
  foreach child [dict get $children $module] {
    lassign $child cell instance
    if {[dict exists $children $cell]} {
      set path [expr {$prefix eq "" ? $instance : "$prefix/$instance"}]
      regsub {\$.*} $cell "" name
      dict set modules $path $name
      lappend pending [list $cell $path]
    }
  }
}

# cells, flops and area, each counted in every enclosing instance
set cells [dict create]
set flops [dict create]
set area [dict create]
foreach path [dict keys $modules] {
  dict set cells $path 0
  dict set flops $path 0
  dict set area $path 0.0
}
set slvt 0
set total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  incr total
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set is_flop [string match DFF* [$master getName]]
  regsub -all {\\} [$inst getName] "" name
  set parts [split $name /]
  for {set depth 0} {$depth < [llength $parts]} {incr depth} {
    set path [join [lrange $parts 0 [expr {$depth - 1}]] /]
    if {![dict exists $modules $path]} {
      continue
    }
    dict incr cells $path
    dict incr flops $path $is_flop
    dict set area $path [expr {[dict get $area $path] + $cell_area}]
  }
}

set report [open $::env(REPORTS_DIR)/cells_by_module.txt w]
puts $report [format "%-44s %-20s %8s %7s %10s" instance module cells flops "area um2"]
foreach path [lsort -dictionary [dict keys $modules]] {
  set label [expr {$path eq "" ? "(top)" : $path}]
  puts $report [format "%-44s %-20s %8d %7d %10.1f" $label [dict get $modules $path] \
    [dict get $cells $path] [dict get $flops $path] [dict get $area $path]]
}
puts $report [format "\nSLVT cells: %d of %d (%.1f%%)" $slvt $total [expr {100.0 * $slvt / $total}]]
close $report
puts [exec cat $::env(REPORTS_DIR)/cells_by_module.txt]
