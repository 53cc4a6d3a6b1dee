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

# the edited nets and the nets on moved cells, counted for the log
foreach name $edited_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend edited_nets [$net getName]
    }
  }
}

# Every signal net is routed afresh on the unchanged placement. Rerouting
# only the edited nets, and then also every net within 2 um of a moved
# cell, stopped both times in detailed routing on DRT-1231 (no access
# point) at a scan input with no edited cell within 3 um, most likely
# because kept wires of untouched nets covered its access points.
set edited_nets [lsort -unique $edited_nets]
set rerouted 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
puts "eco: [llength $edited_cells] cells placed, [llength $edited_nets] nets edited, $rerouted nets routed afresh"

source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -congestion_iterations 30
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_0_eco_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_0_eco_route.sdc
