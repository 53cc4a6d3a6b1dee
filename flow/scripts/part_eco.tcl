source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_edit.odb 6_0_eco_in.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc read_names {name} {
  set channel [open $::env(RESULTS_DIR)/$name]
  set names [split [string trim [read $channel]] "\n"]
  close $channel
  return $names
}
set edited_nets [read_names 6_0_eco_nets.txt]
set edited_cells [read_names 6_0_eco_cells.txt]

# only the new and resized cells move
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $edited_cells [$inst getName]] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# the edited nets and every net on a moved cell are routed afresh
foreach name $edited_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend edited_nets [$net getName]
    }
  }
}

# Pins beside a moved cell can lose their access points to its old routes
# (DRT-1231 on a scan input next to a delay cell), so the nets of its
# neighbours within 2 um are routed afresh too.
set dbu [$block getDbUnitsPerMicron]
set reach [expr {2 * $dbu}]
set boxes {}
foreach name $edited_cells {
  set box [[$block findInst $name] getBBox]
  lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  foreach near $boxes {
    lassign $near x0 y0 x1 y1
    if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend edited_nets [$net getName]
        }
      }
      break
    }
  }
}
set edited_nets [lsort -unique $edited_nets]
foreach name $edited_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $edited_cells] cells placed, [llength $edited_nets] nets routed afresh"

source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -congestion_iterations 30
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
