# bump feed points, one on each M9 strap every 50 um
# VSS bumps sit 25 um above the VDD bumps, so each rail keeps a 50 um pitch.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set sources [open $::env(REPORTS_DIR)/power_sources.toml w]
puts $sources {[power.sources]}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set first_y [expr {$net_name eq "VDD" ? 25.0 : 50.0}]
  set points {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
        continue
      }
      set x [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
      for {set y $first_y} {$y < $die_height} {set y [expr {$y + 50.0}]} {
        lappend points [format {["M9", %.3f, %.3f]} $x $y]
      }
    }
  }
  puts $sources "$net_name = \[[join $points {, }]\]"
  puts "power: [llength $points] $net_name bumps on M9"
}
close $sources
