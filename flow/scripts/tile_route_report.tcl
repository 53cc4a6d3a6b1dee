# routing results of the tile and the bump feed points against the final grid
set summary [open $::env(REPORTS_DIR)/6_route_summary.txt w]

proc read_lines {path} {
  if {![file exists $path]} {
    utl::error FLW 950 "$path is missing"
  }
  set channel [open $path]
  set lines [split [read $channel] "\n"]
  close $channel
  return $lines
}

# global route, last congestion table of the stage
set lines [read_lines $::env(LOG_DIR)/5_1_grt.log]
set start -1
for {set index 0} {$index < [llength $lines]} {incr index} {
  if {[string match "*Final congestion report*" [lindex $lines $index]]} {
    set start $index
  }
}
if {$start < 0} {
  utl::error FLW 951 "no congestion report in 5_1_grt.log"
}
puts $summary "global route"
foreach line [lrange $lines $start [expr {$start + 16}]] {
  puts $summary "  $line"
}
set overflow {}
foreach line $lines {
  if {[regexp {Total\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> total horizontal vertical]} {
    set overflow $total
  }
}
puts $summary "overflow $overflow"

# detailed route
set violations {}
foreach line [read_lines $::env(LOG_DIR)/5_2_route.log] {
  if {[regexp {Total number of violations = (\d+)} $line -> count]} {
    set violations $count
  }
}
set markers 0
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
if {[file exists $drc_report]} {
  foreach line [read_lines $drc_report] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
}
puts $summary "detailed route: $violations violations at the last iteration, $markers markers in [file tail $drc_report]"

# feed points on the final grid
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set found 0
set missed 0
foreach line [read_lines $::env(REPORTS_DIR)/power_sources.toml] {
  if {![regexp {^(\w+)\s*=\s*\[(.*)\]$} $line -> net_name points]} {
    continue
  }
  set net [$block findNet $net_name]
  foreach {- layer x y} [regexp -all -inline {\["(\w+)",\s*([0-9.]+),\s*([0-9.]+)\]} $points] {
    set hit 0
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq $layer
            && [$wire xMin] <= $x * $dbu && $x * $dbu <= [$wire xMax]
            && [$wire yMin] <= $y * $dbu && $y * $dbu <= [$wire yMax]} {
          set hit 1
        }
      }
    }
    if {$hit} {
      incr found
    } else {
      incr missed
      puts $summary "feed point $net_name $layer ($x, $y) lies on no strap of its net"
    }
  }
}
puts $summary "power sources: $found of [expr {$found + $missed}] feed points on a strap of their net in 6_final.odb"
close $summary
if {$missed || !$found} {
  utl::error FLW 952 "$missed feed points off the final grid, $found on it"
}
