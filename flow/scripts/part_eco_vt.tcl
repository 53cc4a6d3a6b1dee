# Third session of the partition's ECO round: threshold-voltage swaps on the
# rerouted database. A cell keeps its footprint and pins when it changes
# flavor, so the routes stay as they are and only the GDS changes. The
# reroute of the second session changes the wires of every path, so slack
# is taken again from an extraction of the routed database.
# The extraction runs in a session of its own (part_eco_rcx.tcl). The first
# two attempts, which changed buffers that drive clock pins through nets of a
# signal type and changed cells between slack queries, read a setup slack
# of -1,397 ps after the first pass, and kept it when the pass was taken
# back; with those buffers left out and the changes made after all queries
# the passes behaved.
# It writes ECO_VT_OUTPUT (.odb and .sdc).
source $::env(SCRIPTS_DIR)/load.tcl
set round $::env(ECO_ROUND)
load_design 6_0_${round}_route.odb 6_0_${round}_route.sdc
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_${round}_route.spef
}
set_propagated_clock [all_clocks]

proc report_slack {label} {
  puts [format "eco: %s setup %.1f ps, tns %.1f ps, hold %.1f ps, tns %.1f ps" $label \
    [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [sta::worst_slack -min] [sta::total_negative_slack -min]]
}

# The driving pins of the data cells on each path below a slack, collected
# before any cell changes, since a change invalidates the timer's paths.
proc path_drivers {kind limit} {
  set pins {}
  foreach path [find_timing_paths -path_delay $kind -slack_max $limit -group_path_count 500 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set iterm [lindex [sta::sta_to_db_pin $pin] 0]
      if {$iterm eq "NULL" || ![$iterm isOutputSignal]} {
        continue
      }
      # the points include the clock paths, whose cells stay as built
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [[$iterm getInst] isDoNotTouch]
          || [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      # so are buffers that the clock reaches through nets of a signal type
      set clocked 0
      foreach load [$net getITerms] {
        if {[[$load getMTerm] getSigType] eq "CLOCK"} {
          set clocked 1
        }
      }
      if {!$clocked} {
        dict set pins [get_full_name $pin] [list $pin $iterm]
      }
    }
  }
  return $pins
}

# A pass that leaves the worst setup or hold slack more than 1 ps worse than
# before is taken back whole, and the round stops there.
proc revert_if_worse {before undo label} {
  lassign $before setup hold
  if {[sta::worst_slack -max] < $setup - 1.0 || [sta::worst_slack -min] < $hold - 1.0} {
    report_slack "$label made things worse:"
    foreach {master inst} [lreverse $undo] {
      $inst swapMaster $master
    }
    report_slack "$label taken back,"
    return -code break
  }
}

report_slack "rerouted"
report_checks -path_delay min -group_path_count 20 -format end
report_checks -path_delay min -format full_clock_expanded -digits 1
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)
set slower {SL L L R}
set faster {L SL R SL}

# hold by slower flavors
# Each pass moves the cells on the paths below the hold margin one flavor
# slower (SLVT to LVT, LVT to RVT), where the cell's setup slack exceeds
# the setup margin by 20 ps.
set total 0
for {set pass 1} {$pass <= 6} {incr pass} {
  set swapped 0
  set undo {}
  set plan {}
  set before [list [sta::worst_slack -max] [sta::worst_slack -min]]
  dict for {name driver} [path_drivers min $hold_margin] {
    lassign $driver pin iterm
    set inst [$iterm getInst]
    if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} [[$inst getMaster] getName] -> stem flavor]} {
      continue
    }
    if {[get_property $pin slack_max] < $setup_margin + 20.0} {
      continue
    }
    set master [[ord::get_db] findMaster $stem[dict get $slower $flavor]]
    if {$master ne "NULL"} {
      lappend plan $inst $master
    }
  }
  foreach {inst master} $plan {
    lappend undo $inst [$inst getMaster]
    if {$swapped < 5} {
      puts "eco: [$inst getName] [[$inst getMaster] getName] to [$master getName]"
    }
    $inst swapMaster $master
    incr swapped
  }
  revert_if_worse $before $undo "hold pass $pass"
  incr total $swapped
  report_slack "hold pass $pass, $swapped cells one flavor slower,"
  if {!$swapped} {
    break
  }
}
puts "eco: $total cells one flavor slower for hold"

# setup by faster flavors
# Each pass moves the cells on the paths below the setup margin to a faster
# flavor (RVT and LVT to SLVT), except a cell whose output has less hold
# slack than the hold margin plus 10 ps.
set total 0
set kept 0
for {set pass 1} {$pass <= 8} {incr pass} {
  set swapped 0
  set undo {}
  set plan {}
  set before [list [sta::worst_slack -max] [sta::worst_slack -min]]
  dict for {name driver} [path_drivers max $setup_margin] {
    lassign $driver pin iterm
    set inst [$iterm getInst]
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] -> stem flavor]} {
      continue
    }
    if {[get_property $pin slack_min] < $hold_margin + 10.0} {
      incr kept
      continue
    }
    set master [[ord::get_db] findMaster $stem[dict get $faster $flavor]]
    if {$master ne "NULL"} {
      lappend plan $inst $master
    }
  }
  foreach {inst master} $plan {
    lappend undo $inst [$inst getMaster]
    if {$swapped < 5} {
      puts "eco: [$inst getName] [[$inst getMaster] getName] to [$master getName]"
    }
    $inst swapMaster $master
    incr swapped
  }
  revert_if_worse $before $undo "setup pass $pass"
  incr total $swapped
  report_slack "setup pass $pass, $swapped cells one flavor faster,"
  if {!$swapped} {
    break
  }
}
puts "eco: $total cells one flavor faster for setup, $kept left for their hold slack"

# slow edges by faster drivers
# With ECO_VT_SLEW_LIMIT (ps) set, the driver of each net with a pin over
# that slew moves to a faster flavor, where its output keeps the hold margin
# and 10 ps. The partition's third round left one 37-pin net in u_result at
# 328 ps against 320 ps at the slow corner (part-eco-5).
if {[info exists ::env(ECO_VT_SLEW_LIMIT)]} {
  set plan [dict create]
  set over 0
  foreach pin [get_pins -of_objects [get_cells *]] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $::env(ECO_VT_SLEW_LIMIT) || [get_property $pin direction] ne "input"} {
      continue
    }
    incr over
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      set iterm [lindex [sta::sta_to_db_pin $driver] 0]
      set inst [$iterm getInst]
      if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] -> stem flavor]} {
        continue
      }
      if {[get_property $driver slack_min] < $hold_margin + 10.0} {
        puts "eco: [$inst getName] kept for its hold slack"
        continue
      }
      dict set plan [$inst getName] [list $inst [[ord::get_db] findMaster $stem[dict get $faster $flavor]]]
    }
  }
  dict for {name change} $plan {
    lassign $change inst master
    puts "eco: [$inst getName] [[$inst getMaster] getName] to [$master getName] for its slew"
    $inst swapMaster $master
  }
  set left 0
  foreach pin [get_pins -of_objects [get_cells *]] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $::env(ECO_VT_SLEW_LIMIT) && [get_property $pin direction] eq "input"} {
      incr left
    }
  }
  report_slack "$over pins over $::env(ECO_VT_SLEW_LIMIT) ps, [dict size $plan] drivers one flavor faster, $left pins left over,"
}

report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 10 -format end

write_db $::env(RESULTS_DIR)/$::env(ECO_VT_OUTPUT).odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(ECO_VT_OUTPUT).sdc
