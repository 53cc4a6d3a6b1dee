# bump feed points, one every 50 um on each rail
# Each bump stands on a crossing of its rail's M9 and M8 straps, so that
# its current reaches M8 through the via array under it. Each rail's array
# starts at the strap that centers it best on the die. In tile-route-2 the
# VSS bumps stood 12.5 um from the nearest VSS M8 strap, and the M9 strap
# between them (0.25 ohm per um) took most of the 7.08% VSS drop, against
# 3.94% on VDD.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc every_50um {values start} {
  set picked {}
  foreach value $values {
    if {$value >= $start && (![llength $picked] || $value >= [lindex $picked end] + 49.99)} {
      lappend picked $value
    }
  }
  return $picked
}

proc centered {values low high} {
  set values [lsort -real -unique $values]
  set best {}
  set best_margin 1e9
  foreach start $values {
    if {$start >= [lindex $values 0] + 50.0} {
      break
    }
    set picked [every_50um $values $start]
    set margin [expr {max([lindex $picked 0] - $low, $high - [lindex $picked end])}]
    if {$margin < $best_margin - 0.01} {
      set best $picked
      set best_margin $margin
    }
  }
  return $best
}

set sources [open $::env(REPORTS_DIR)/power_sources.toml w]
puts $sources {[power.sources]}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set columns {}
  set rows {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      if {$layer eq "M9"} {
        lappend columns [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
      } elseif {$layer eq "M8"} {
        lappend rows [expr {([$wire yMin] + [$wire yMax]) / 2.0 / $dbu}]
      }
    }
  }
  set columns [centered $columns [expr {[$die xMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}]]
  set rows [centered $rows [expr {[$die yMin] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  set points {}
  foreach x $columns {
    foreach y $rows {
      lappend points [format {["M9", %.3f, %.3f]} $x $y]
    }
  }
  if {![llength $points]} {
    utl::error FLW 950 "no M8 and M9 straps of $net_name"
  }
  puts $sources "$net_name = \[[join $points {, }]\]"
  puts "power: [llength $points] $net_name bumps on M9, [llength $columns] columns from x = [lindex $columns 0] um, [llength $rows] rows from y = [lindex $rows 0] um"
}
close $sources
