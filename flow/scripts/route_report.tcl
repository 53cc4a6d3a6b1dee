proc read_lines {file_name} {
  if {![file exists $file_name]} {
    utl::error FLW 950 "missing $file_name"
  }
  set channel [open $file_name]
  set lines [split [read $channel] "\n"]
  close $channel
  return $lines
}

set summary [open $::env(REPORTS_DIR)/5_route_summary.txt w]

# global route usage and overflow, as the router printed them after repair
set lines [read_lines $::env(LOG_DIR)/5_1_grt.log]
set starts [lsearch -all -regexp $lines {GRT-0096}]
if {[llength $starts] == 0} {
  utl::error FLW 951 "no congestion report in 5_1_grt.log"
}
puts $summary "global route, last congestion report"
foreach line [lrange $lines [lindex $starts end] end] {
  puts $summary $line
  if {[string match "*Total*" $line]} {
    break
  }
}
# the router writes its congestion markers only when some edge overflows
set congestion $::env(REPORTS_DIR)/congestion.rpt
if {[file exists $congestion]} {
  set markers 0
  foreach line [read_lines $congestion] {
    if {[string match "*violation type*" $line]} {
      incr markers
    }
  }
  puts $summary "congestion markers in congestion.rpt: $markers"
} else {
  puts $summary "congestion markers: none written"
}

# detailed route
set violations ""
foreach line [read_lines $::env(LOG_DIR)/5_2_route.log] {
  if {[regexp {Number of violations = ([0-9]+)} $line -> count]} {
    set violations $count
  }
}
if {$violations eq ""} {
  utl::error FLW 952 "no violation count in 5_2_route.log"
}
set markers 0
foreach line [read_lines $::env(REPORTS_DIR)/5_route_drc.rpt] {
  if {[string match "*violation type*" $line]} {
    incr markers
  }
}
puts $summary "detailed route: $violations violations in the last iteration, $markers markers in 5_route_drc.rpt"
foreach line [read_lines $::env(REPORTS_DIR)/drt_antennas.log] {
  if {[regexp {violated|Net violations|Pin violations} $line]} {
    puts $summary "antennas: [string trim $line]"
  }
}
close $summary
puts [exec cat $::env(REPORTS_DIR)/5_route_summary.txt]
