# Second session of an ECO round: the new and resized cells are legalized
# and the nets routed again, every signal net (ECO_REROUTE = all) or those
# with a pin within ECO_REROUTE_RADIUS um of a moved cell (ECO_REROUTE =
# near), or only those whose pins all lie there (ECO_REROUTE = local), or
# the edited nets alone by an incremental global route (ECO_REROUTE =
# edited); the edited nets are rerouted in each case.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/scripts/open_nets.tcl
set round $::env(ECO_ROUND)
load_design 6_0_${round}_edit.odb $::env(ECO_INPUT).sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc read_names {name} {
  set channel [open $::env(RESULTS_DIR)/$name]
  set names [split [string trim [read $channel]] "\n"]
  close $channel
  return $names
}

# a net of the same name, type and pins in place of the old one
proc replace_net {block net} {
  set name [$net getName]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $net rename ${name}_replaced
  set fresh [odb::dbNet_create $block $name]
  $fresh setSigType [$net getSigType]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set inst_held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $fresh
    $inst setDoNotTouch $inst_held
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
    $bterm connect $fresh
  }
  odb::dbNet_destroy $net
  $fresh setDoNotTouch $held
  return $fresh
}

set edited_nets [read_names 6_0_${round}_nets.txt]
set edited_cells [read_names 6_0_${round}_cells.txt]

# only the new and resized cells move
remove_fillers
if {$::env(ECO_REROUTE) eq "edited"} {
  source $::env(PLATFORM_DIR)/fastroute.tcl
  global_route -start_incremental
}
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

# In the first round every signal net is routed afresh on the unchanged
# placement (all). Rerouting only the edited nets, and then also every net
# within 2 um of a moved cell, stopped both times in detailed routing on
# DRT-1231 (no access point) at a scan input with no edited cell within
# 3 um, most likely because kept wires of untouched nets covered its access
# points. The full reroute took about an hour and a half and changed the
# wires of every path. A later round with a handful of new cells reroutes
# the nets of every pin within a wider radius of them (near). That stopped
# on DRT-1231 at a scan-enable pin of u_accum far from every edit, on a
# scan-enable net that the radius had taken in by one of its pins
# (part-eco-3), so local takes only the nets whose pins all lie within the
# radius, besides the edited nets.
set edited_nets [lsort -unique $edited_nets]
set rerouted 0
if {$::env(ECO_REROUTE) eq "all"} {
  set nets [$block getNets]
} elseif {$::env(ECO_REROUTE) eq "edited"} {
  # The incremental global route leaves out nets that were made before its
  # start, in the edit session, so the nets without a guide are made again
  # here under the same name. A pin taken off and put back, or a cell moved
  # and put back, did not bring them in: 61 of the 185 new nets of the first
  # round stayed open (part-signoff-4).
  set nets {}
  set replaced 0
  foreach name $edited_nets {
    set net [$block findNet $name]
    if {[llength [$net getGuides]] == 0} {
      set net [replace_net $block $net]
      incr replaced
    }
    lappend nets $net
  }
  puts "eco: $replaced nets without a guide made again"
} else {
  set dbu [$block getDbUnitsPerMicron]
  set radius [expr {round($::env(ECO_REROUTE_RADIUS) * $dbu)}]
  set boxes {}
  foreach name $edited_cells {
    set box [[$block findInst $name] getBBox]
    lappend boxes [list [expr {[$box xMin] - $radius}] [expr {[$box yMin] - $radius}] \
      [expr {[$box xMax] + $radius}] [expr {[$box yMax] + $radius}]]
  }
  set near [dict create]
  set inside [dict create]
  foreach name $edited_nets {
    dict set near $name 1
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set hit 0
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
        set hit 1
        break
      }
    }
    if {$hit} {
      dict set inside [$inst getName] 1
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set near [$net getName] 1
        }
      }
    }
  }
  set nets {}
  foreach name [dict keys $near] {
    set net [$block findNet $name]
    if {$::env(ECO_REROUTE) eq "local" && [lsearch -exact $edited_nets $name] < 0} {
      set outside 0
      foreach iterm [$net getITerms] {
        if {![dict exists $inside [[$iterm getInst] getName]]} {
          set outside 1
          break
        }
      }
      if {$outside || [llength [$net getBTerms]]} {
        continue
      }
    }
    lappend nets $net
  }
}
# The nets of the pins in ECO_REROUTE_PINS are routed afresh too: the
# detailed route of a round stopped on DRT-1231 (no access point) at each of
# them while their kept wires stood.
if {[info exists ::env(ECO_REROUTE_PINS)]} {
  foreach name [split [string trim $::env(ECO_REROUTE_PINS)]] {
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name [expr {$slash + 1}] end]]}]
    if {$iterm eq "NULL"} {
      utl::error FLW 954 "ECO_REROUTE_PINS names no pin $name"
    }
    lappend nets [$iterm getNet]
  }
}
foreach net $nets {
  if {![$net isSpecial]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
puts "eco: [llength $edited_cells] cells placed, [llength $edited_nets] nets edited, $rerouted nets routed afresh"

# With ECO_GRID the supply grid is built again, from the grid script and
# ECO_GRID's additions, once every signal wire is gone.
if {[info exists ::env(ECO_GRID)] && $::env(ECO_GRID) ne ""} {
  if {$::env(ECO_REROUTE) ne "all"} {
    utl::error FLW 971 "ECO_GRID needs ECO_REROUTE = all"
  }
  foreach rail {VDD VSS} {
    foreach wire [[$block findNet $rail] getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
  source $::env(PDN_TCL)
  source $::env(ECO_GRID)
  pdngen
}

# With ECO_CLEAR_NDR = 1 the clock nets lose the tree's double spacing
# before a partial route, since the router read their kept wires as too
# close to the rails at their drivers' pins (part-eco-7).
if {[info exists ::env(ECO_CLEAR_NDR)] && $::env(ECO_CLEAR_NDR)} {
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }
}

if {$::env(ECO_REROUTE) eq "edited"} {
  global_route -end_incremental -allow_congestion -verbose
} elseif {[info exists ::env(ECO_GRID)] && $::env(ECO_GRID) ne ""} {
  source $::env(PLATFORM_DIR)/fastroute.tcl
  global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/6_0_${round}_congestion.rpt
  write_db $::env(RESULTS_DIR)/6_0_${round}_grt.odb
} else {
  source $::env(PLATFORM_DIR)/fastroute.tcl
  global_route -congestion_iterations 30
}
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_${round}_drc.rpt -verbose 1

stop_on_open_nets $block
check_antennas -report_file $::env(REPORTS_DIR)/6_0_${round}_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_0_${round}_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_0_${round}_route.sdc
