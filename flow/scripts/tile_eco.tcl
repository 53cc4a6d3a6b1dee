# repair of the routed tile on its own extraction
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/scripts/open_nets.tcl
load_design $::env(ECO_INPUT).odb $::env(ECO_INPUT).sdc
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_INPUT).spef
}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
# names of new cells and nets, one prefix a round
set prefix [expr {[info exists ::env(ECO_PREFIX)] ? $::env(ECO_PREFIX) : "eco"}]
set touched {}
set moved {}

proc report_state {label} {
  puts [format "eco: %s setup %.1f ps, tns %.1f ps, hold %.1f ps, tns %.1f ps, %d pins over %.0f ps" $label \
    [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [sta::worst_slack -min] [sta::total_negative_slack -min] \
    [llength [slow_pins $::env(ECO_SLEW_LIMIT)]] $::env(ECO_SLEW_LIMIT)]
}

# Pins whose slowest edge over the loaded corners exceeds a limit. The
# partitions' views carry no transition limit, so the timer leaves their
# input pins out of its own count, but the partitions were built for the
# edge of a port buffer and the same limit holds there.
# With ECO_SLEW_BLOCK_PINS = 0 the partitions' pins are left out, as the
# timer's own count leaves them.
proc slow_pins {limit} {
  set pins {}
  set cells [get_cells *]
  if {[info exists ::env(ECO_SLEW_BLOCK_PINS)] && !$::env(ECO_SLEW_BLOCK_PINS)} {
    set cells [lmap cell $cells {
      expr {[[[sta::sta_to_db_inst $cell] getMaster] isBlock] ? [continue] : $cell}}]
  }
  foreach pin [get_pins -of_objects $cells] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $limit} {
      lappend pins $pin
    }
  }
  return $pins
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Cells on clock nets, clock gates, held cells and the partitions keep
# their masters.
proc swappable {iterm} {
  set inst [$iterm getInst]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]} {
    return 0
  }
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return 0
  }
  foreach load [$net getITerms] {
    if {[[$load getMTerm] getSigType] eq "CLOCK" && [$load isInputSignal]} {
      return 0
    }
  }
  return 1
}

remove_fillers
source $::env(FASTROUTE_TCL)
if {$::env(ECO_REROUTE) ne "all"} {
  global_route -start_incremental
}
report_state "extracted"

# setup by threshold voltage
# A cell keeps its footprint and pins when it changes flavor, so its wires
# stay. The cells of every path below the margin are collected before any
# change, since a change invalidates the timer's paths.
proc slvt_master {inst} {
  if {[regexp {^(.*_ASAP7_75t_)(L|R)$} [[$inst getMaster] getName] -> stem]} {
    return [[ord::get_db] findMaster ${stem}SL]
  }
  return NULL
}

proc setup_by_flavor {label} {
  set margin $::env(ECO_SETUP_MARGIN)
  for {set pass 1} {$pass <= 6} {incr pass} {
    set plan [dict create]
    foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set iterm [lindex [sta::sta_to_db_pin [get_property $point pin]] 0]
        if {$iterm eq "NULL" || ![$iterm isOutputSignal] || ![swappable $iterm]} {
          continue
        }
        set inst [$iterm getInst]
        set faster [slvt_master $inst]
        if {$faster ne "NULL"} {
          dict set plan [$inst getName] [list $inst $faster]
        }
      }
      # With ECO_SETUP_CAPTURE = 1 the capturing register goes to SLVT too,
      # for its shorter setup time.
      if {[info exists ::env(ECO_SETUP_CAPTURE)] && $::env(ECO_SETUP_CAPTURE)} {
        set iterm [lindex [sta::sta_to_db_pin [get_property $path endpoint]] 0]
        if {$iterm ne "NULL" && [swappable $iterm]} {
          set inst [$iterm getInst]
          set faster [slvt_master $inst]
          if {$faster ne "NULL"} {
            dict set plan [$inst getName] [list $inst $faster]
          }
        }
      }
    }
    dict for {name change} $plan {
      lassign $change inst master
      $inst swapMaster $master
    }
    report_state "$label pass $pass, [dict size $plan] cells to SLVT,"
    if {![dict size $plan]} {
      break
    }
  }
}
setup_by_flavor "setup"

# slow edges
# A driver whose own edge is slow is replaced by the same cell two sizes
# up. Where the wire slows a fast edge, or the driver is already the
# largest, a partition or a port, a buffer halfway between the driver and
# the middle of the loads takes them over.
set slew_limit [expr {$::env(ECO_SLEW_LIMIT) * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0)}]
set repeater [$db findMaster $::env(ECO_REPEATER)]
set index 0
proc larger_masters {master} {
  if {![regexp {^(.*)x([0-9]+)(p[0-9]+)?(f?)(_ASAP7_75t_[A-Z]+)$} [$master getName] -> base size fraction suffix flavor]} {
    return {}
  }
  set found {}
  foreach candidate {1 2 3 4 5 6 8 10 12 16 24} {
    if {$candidate <= $size} {
      continue
    }
    foreach tail {"" f} {
      set other [[ord::get_db] findMaster ${base}x${candidate}${tail}${flavor}]
      if {$other ne "NULL" && [llength [$other getMTerms]] == [llength [$master getMTerms]]} {
        lappend found $other
      }
    }
  }
  return $found
}

# Loads of a net with more than ECO_REPEATER_LOADS of them are split by
# position into groups of that size at most, each behind a repeater of its
# own at the group's centre: one BUFx4f on 120 loads of a select in u_res
# left 60 of them at 451 ps (tile-eco-1).
set group_size [expr {[info exists ::env(ECO_REPEATER_LOADS)] ? $::env(ECO_REPEATER_LOADS) : 0}]
proc load_groups {loads size} {
  if {$size <= 0 || [llength $loads] <= $size} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [load_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [load_groups [lrange $sorted $half end] $size]]
}

set slow [slow_pins $slew_limit]
if {![catch {sta::max_slew_violation_count} count]} {
  puts "eco: $count slew limit violations by the timer's own count"
}
set ranked {}
foreach pin $slow {
  lappend ranked [list [get_property $pin slew_max] [get_full_name $pin]]
}
foreach entry [lrange [lsort -real -index 0 -decreasing $ranked] 0 19] {
  puts [format "eco: slew %.1f ps at %s" {*}$entry]
}
set slow_nets [dict create]
foreach pin $slow {
  lassign [sta::sta_to_db_pin $pin] iterm bterm
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    dict set slow_nets [[$iterm getNet] getName] 1
  }
}
puts "eco: [dict size $slow_nets] nets with a pin over [format %.0f $slew_limit] ps"
set resizes [dict create]
set splits {}
foreach name [dict keys $slow_nets] {
  set net [$block findNet $name]
  if {[$net getSigType] eq "CLOCK" || [$net isSpecial]} {
    continue
  }
  set driver [net_driver $net]
  set larger {}
  if {$driver ne "NULL" && [swappable $driver]} {
    set driver_pin [lindex [get_pins -of_objects [get_nets $name] -filter "direction==output"] 0]
    if {[get_property $driver_pin slew_max] > 0.7 * $slew_limit} {
      set larger [larger_masters [[$driver getInst] getMaster]]
    }
  }
  set fanout [llength [get_pins -of_objects [get_nets $name] -filter "direction==input"]]
  if {[llength $larger]} {
    dict set resizes [[$driver getInst] getName] [lindex $larger [expr {min(1, [llength $larger] - 1)}]]
  }
  if {![llength $larger] || ($group_size > 0 && $fanout > $group_size)} {
    lappend splits $name
  }
}
dict for {name master} $resizes {
  set inst [$block findInst $name]
  puts "eco: $name [[$inst getMaster] getName] to [$master getName]"
  $inst swapMaster $master
  lappend moved $name
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend touched [[$iterm getNet] getName]
    }
  }
}
foreach name $splits {
  set net [$block findNet $name]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found pin_x pin_y
      lappend loads [list $iterm $pin_x $pin_y]
    }
  }
  if {![llength $loads]} {
    continue
  }
  set groups [load_groups $loads $group_size]
  foreach group $groups {
    set buffer [odb::dbInst_create $block $repeater ${prefix}_repeater_$index]
    set far_net [odb::dbNet_create $block ${prefix}_repeater_net_$index]
    set x 0.0
    set y 0.0
    foreach load $group {
      lassign $load iterm pin_x pin_y
      $iterm disconnect
      $iterm connect $far_net
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $far_net
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    set driver [net_driver $net]
    if {$driver ne "NULL" && [llength $groups] == 1} {
      lassign [$driver getAvgXY] found driver_x driver_y
      set x [expr {($x + $driver_x) / 2.0}]
      set y [expr {($y + $driver_y) / 2.0}]
    }
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    lappend touched [$far_net getName]
    lappend moved [$buffer getName]
    puts "eco: [$buffer getName] on [llength $group] pins of $name"
    incr index
  }
  lappend touched $name
}
report_state "slow edges mended,"

# slow clock edges
# With ECO_CLOCK_SLEW (ps, at the loaded slow corner) set, a leaf whose
# driver is itself slow gets a driver two sizes up, and one whose wire slows
# a fast edge hands its slow pins to a clock buffer of their own, placed at
# their centre. The partition's third round left 10 u_result clock pins at
# 69.9 ps at TT against 60 ps (part-eco-5).
if {[info exists ::env(ECO_CLOCK_SLEW)]} {
  set limit $::env(ECO_CLOCK_SLEW)
  set slow_leaves [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $limit} {
      set iterm [lindex [sta::sta_to_db_pin $pin] 0]
      dict lappend slow_leaves [[$iterm getNet] getName] $iterm
    }
  }
  # the tile's tree has no CTS_BUF_LIST and is built of SLVT buffers
  set sizes {BUFx4 BUFx4f BUFx6f BUFx8 BUFx12 BUFx12f BUFx16f BUFx24}
  if {[info exists ::env(ECO_CLOCK_BUFFER)]} {
    set clock_buffer [$db findMaster $::env(ECO_CLOCK_BUFFER)]
  } else {
    set clock_buffer [$db findMaster [lindex $::env(CTS_BUF_LIST) 0]]
  }
  set plan {}
  dict for {name iterms} $slow_leaves {
    set net [$block findNet $name]
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    set driver_slew [get_property [get_pins -of_objects [get_nets $name] -filter "direction==output"] slew_max]
    lappend plan [list $name $iterms $driver $driver_slew]
  }
  foreach entry $plan {
    lassign $entry name iterms driver driver_slew
    set net [$block findNet $name]
    set inst [$driver getInst]
    set driver_base ""
    set flavor ""
    regexp {^(.*)(_ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] whole driver_base flavor
    set size [lsearch -exact $sizes $driver_base]
    set master NULL
    if {$driver_slew > 0.7 * $limit && $size >= 0 && $size < [llength $sizes] - 1} {
      set master [$db findMaster [lindex $sizes [expr {min($size + 2, [llength $sizes] - 1)}]]$flavor]
    }
    if {$master ne "NULL"} {
      puts [format "eco: %s %s to %s for %d clock pins (driver edge %.1f ps)" [$inst getName] \
        [[$inst getMaster] getName] [$master getName] [llength $iterms] $driver_slew]
      $inst swapMaster $master
      lappend moved [$inst getName]
      lappend touched $name
      continue
    }
    set buffer [odb::dbInst_create $block $clock_buffer ${prefix}_clock_buffer_$index]
    set far_net [odb::dbNet_create $block ${prefix}_clock_net_$index]
    $far_net setSigType CLOCK
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found pin_x pin_y
      set x [expr {$x + $pin_x / double([llength $iterms])}]
      set y [expr {$y + $pin_y / double([llength $iterms])}]
      $iterm disconnect
      $iterm connect $far_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $far_net
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    lappend touched $name [$far_net getName]
    lappend moved [$buffer getName]
    puts [format "eco: %s on %d far clock pins of %s (driver edge %.1f ps)" [$buffer getName] [llength $iterms] $name $driver_slew]
    incr index
  }
  global_connect
  set left 0
  foreach pin [sta::all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $limit} {
      incr left
    }
  }
  report_state "slow clock edges mended, $left clock pins over $limit ps,"
}

# clock buffers fed from afar
# With ECO_CLOCK_FEED_DISTANCE (um) set, a clock buffer of an earlier round
# whose driver lies farther than that is fed from the net that feeds its
# driver, where that net's driver lies within ECO_CLOCK_FEED_NEAR (um) of
# the buffer, so that the long wire goes. The first round placed a
# buffer at the centre of a leaf's far pins, 94 um from the leaf's driver,
# whose wire then took 60.5 ps at FF, and the two registers behind it missed
# hold by up to 38.6 ps (tile-eco-11). A change that leaves a register of
# the buffer below the setup margin is taken back.
if {[info exists ::env(ECO_CLOCK_FEED_DISTANCE)]} {
  set reach [expr {$::env(ECO_CLOCK_FEED_DISTANCE) * [$block getDbUnitsPerMicron]}]
  set near [expr {$::env(ECO_CLOCK_FEED_NEAR) * [$block getDbUnitsPerMicron]}]
  foreach inst [$block getInsts] {
    if {![string match *_clock_buffer_* [$inst getName]]} {
      continue
    }
    set input [$inst findITerm A]
    set net [$input getNet]
    set driver [net_driver $net]
    if {$driver eq "NULL" || [set driver_input [[$driver getInst] findITerm A]] eq "NULL"} {
      continue
    }
    set parent_net [$driver_input getNet]
    set parent [net_driver $parent_net]
    if {$parent eq "NULL"} {
      continue
    }
    lassign [$input getAvgXY] found x y
    lassign [$driver getAvgXY] found driver_x driver_y
    lassign [$parent getAvgXY] found parent_x parent_y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    set parent_distance [expr {abs($x - $parent_x) + abs($y - $parent_y)}]
    if {$distance <= $reach || $parent_distance > $near} {
      continue
    }
    $input disconnect
    $input connect $parent_net
    set worst {}
    foreach pin [get_pins -of_objects [get_cells -of_objects [get_pins -of_objects [get_nets [[[$inst findITerm Y] getNet] getName]] -filter "direction==input"]] -filter "direction==input"] {
      if {![get_property $pin is_clock]} {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
          set worst $slack
        }
      }
    }
    if {$worst ne "" && $worst < $::env(ECO_SETUP_MARGIN)} {
      $input disconnect
      $input connect $net
      puts [format "eco: %s kept on %s, setup %.1f ps from %s" [$inst getName] [$net getName] $worst [$parent_net getName]]
      continue
    }
    lappend touched [$net getName] [$parent_net getName]
    puts [format "eco: %s fed from %s (%.1f um) in place of %s (%.1f um)" [$inst getName] [$parent_net getName] \
      [expr {$parent_distance / double([$block getDbUnitsPerMicron])}] [$net getName] [expr {$distance / double([$block getDbUnitsPerMicron])}]]
  }
  report_state "clock buffers fed again,"
}
setup_by_flavor "setup again,"

# setup by size
# With ECO_SETUP_SIZE = 1, each driver on a path below the setup margin is
# tried one size up in turn, and the one that gains the path most keeps its
# new size. The timer keeps each net's extracted wire, so a trial costs no
# route.
if {[info exists ::env(ECO_SETUP_SIZE)] && $::env(ECO_SETUP_SIZE)} {
  set sized {}
  foreach path [find_timing_paths -path_delay max -slack_max $::env(ECO_SETUP_MARGIN) -group_path_count 100 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    set candidates {}
    foreach point [get_property $path points] {
      set iterm [lindex [sta::sta_to_db_pin [get_property $point pin]] 0]
      if {$iterm ne "NULL" && [$iterm isOutputSignal] && [swappable $iterm]} {
        lappend candidates [$iterm getInst]
      }
    }
    set best_slack [get_property $endpoint slack_max]
    set best {}
    foreach inst $candidates {
      set larger [larger_masters [$inst getMaster]]
      if {![llength $larger]} {
        continue
      }
      set old [$inst getMaster]
      $inst swapMaster [lindex $larger 0]
      set slack [get_property $endpoint slack_max]
      $inst swapMaster $old
      if {$slack > $best_slack} {
        set best_slack $slack
        set best [list $inst [lindex $larger 0]]
      }
    }
    if {[llength $best]} {
      lassign $best inst master
      puts [format "eco: %s %s to %s for setup at %s (%.1f ps)" [$inst getName] [[$inst getMaster] getName] \
        [$master getName] [get_full_name $endpoint] $best_slack]
      $inst swapMaster $master
      lappend sized [$inst getName]
      lappend moved [$inst getName]
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          lappend touched [[$iterm getNet] getName]
        }
      }
    }
  }
  report_state "setup by size, [llength $sized] cells one size up,"
}

# hold by delay cells
# Every register input below the hold margin at a loaded corner gets a
# delay cell, sized by the miss, where setup slack can pay for it. A later
# pass adds to the inputs that are still short.
set hold_cells $::env(ECO_HOLD_CELLS)
set added 0
for {set pass 1} {$pass <= 4} {incr pass} {
  set misses {}
  foreach pin [all_registers -data_pins] {
    set hold [get_property $pin slack_min]
    if {$hold ne "" && $hold < $::env(ECO_HOLD_MARGIN)} {
      lappend misses [list $pin [lindex [sta::sta_to_db_pin $pin] 0] [get_full_name $pin] $hold [get_property $pin slack_max]]
    }
  }
  puts "eco: pass $pass, [llength $misses] register inputs below $::env(ECO_HOLD_MARGIN) ps of hold"
  if {![llength $misses]} {
    break
  }
  # Where the register input has too little setup slack, the delay goes in
  # front of the last input pin on the earliest path that has enough; the
  # paths that set up late come in elsewhere.
  set inserted 0
  foreach miss $misses {
    lassign $miss endpoint iterm name hold setup
    set need [expr {$::env(ECO_HOLD_MARGIN) - $hold}]
    set step [expr {min([llength $hold_cells] - 1, int($need / $::env(ECO_HOLD_STEP)))}]
    set room [expr {$::env(ECO_HOLD_SETUP_GUARD) + 3.0 * $need}]
    if {$setup < $room} {
      set iterm NULL
      set path [lindex [find_timing_paths -path_delay min -to $endpoint -group_path_count 1] 0]
      foreach point [lrange [lreverse [get_property $path points]] 1 end-1] {
        set pin [get_property $point pin]
        set candidate [lindex [sta::sta_to_db_pin $pin] 0]
        if {$candidate eq "NULL" || ![$candidate isInputSignal] || [get_property $pin is_clock]
            || [[$candidate getMTerm] getSigType] eq "CLOCK" || [[[$candidate getInst] getMaster] isBlock]} {
          continue
        }
        set pin_setup [get_property $pin slack_max]
        if {$pin_setup ne "" && $pin_setup >= $room} {
          set iterm $candidate
          puts [format "eco: hold at %s %.1f ps short, delay in front of %s with %.1f ps of setup slack" $name $need [get_full_name $pin] $pin_setup]
          break
        }
      }
      if {$iterm eq "NULL"} {
        puts [format "eco: hold at %s left, %.1f ps short with %.1f ps of setup slack" $name $need $setup]
        continue
      }
    }
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $block [$db findMaster [lindex $hold_cells $step]] ${prefix}_hold_$added]
    set delayed [odb::dbNet_create $block ${prefix}_hold_net_$added]
    $iterm disconnect
    $iterm connect $delayed
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
    lassign [$iterm getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend touched [$net getName] [$delayed getName]
    lappend moved [$buffer getName]
    incr added
    incr inserted
  }
  report_state "hold pass $pass, $inserted delay cells,"
  if {!$inserted} {
    break
  }
}
global_connect

# legalization of the new and resized cells alone
set locked {}
set names [lsort -unique $moved]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -sorted -exact $names [$inst getName]] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# wires of the changed nets and of every net on a moved cell
foreach name $names {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend touched [$net getName]
    }
  }
}
# An incremental detailed route that kept the other nets' wires stopped in
# its third iteration on DRT-1231 (no access point) at a scan input in
# u_res, as the partition's partial reroutes did. With every wire removed
# but the incremental global route, changed nets took long detours (one
# result net 6.7 times its old capacitance), and command and result paths
# missed setup by up to 3.2 ns (tile-eco-1). With ECO_REROUTE = all every
# signal net is therefore routed afresh, globally and in detail.
set rerouted 0
set nets [lsort -unique $touched]
# With ECO_REROUTE = near the signal nets of every cell within
# ECO_REROUTE_DISTANCE of a placed cell are routed again too, since a
# partial route stopped on DRT-1231 at a pin beside an edit whose net kept
# its wires (tile-eco-1).
if {$::env(ECO_REROUTE) eq "near"} {
  set reach [expr {round($::env(ECO_REROUTE_DISTANCE) * [$block getDbUnitsPerMicron])}]
  set areas {}
  foreach name $names {
    set box [[$block findInst $name] getBBox]
    lappend areas [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  set near 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach area $areas {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
            lappend nets [$net getName]
          }
        }
        incr near
        break
      }
    }
  }
  set nets [lsort -unique $nets]
  puts "eco: $near cells within $::env(ECO_REROUTE_DISTANCE) um of the placed cells"
}
# With ECO_REROUTE_CELLS naming registers as the RTL names them, their
# signal nets are routed again too. On the first round's database every
# detailed route, one without any edit as well, ripped up the scan-enable
# net of one u_res register in its first iteration and stopped on DRT-1231
# at that register; with its nets routed afresh the route went on
# (tile-eco-12).
if {[info exists ::env(ECO_REROUTE_CELLS)] && $::env(ECO_REROUTE_CELLS) ne ""} {
  set wanted $::env(ECO_REROUTE_CELLS)
  set found 0
  foreach inst [$block getInsts] {
    set plain [string map {\\ ""} [$inst getName]]
    set base [lindex [split $plain "\$"] 0]
    if {[lsearch -exact $wanted $base] < 0} {
      continue
    }
    incr found
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
        lappend nets [$net getName]
      }
    }
  }
  if {$found != [llength $wanted]} {
    utl::error FLW 974 "ECO_REROUTE_CELLS names [llength $wanted] registers, $found found"
  }
  set nets [lsort -unique $nets]
  puts "eco: the signal nets of $found registers of ECO_REROUTE_CELLS routed again as well"
}
if {$::env(ECO_REROUTE) eq "all"} {
  set nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      lappend nets [$net getName]
    }
  }
}
# With ECO_EXTRA_NETS naming a file, its nets are routed again too: those
# that a new partition abstract reaches (tile_part_master.tcl).
if {[info exists ::env(ECO_EXTRA_NETS)] && $::env(ECO_EXTRA_NETS) ne ""} {
  set extra [split [string trim [read [set handle [open $::env(ECO_EXTRA_NETS)]]]] "\n"]
  close $handle
  foreach name $extra {
    if {$name eq ""} {
      continue
    }
    if {[$block findNet $name] eq "NULL"} {
      utl::error FLW 972 "$::env(ECO_EXTRA_NETS) names $name, which is no net"
    }
    lappend nets $name
  }
  set nets [lsort -unique $nets]
  puts "eco: [llength $extra] nets of $::env(ECO_EXTRA_NETS) routed again as well"
}
foreach name $nets {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: [llength $names] cells placed, [llength [lsort -unique $touched]] nets edited, $rerouted wires removed"

# With ECO_CLEAR_NDR = 1 the clock nets lose the tree's non-default rule
# (double spacing) before a partial route. The router then read the kept
# wires of those nets as too close to the supply rails where they leave
# their drivers' pins on M1 and M2: 568 of the partition's 665 markers after
# two iterations of a 15-net route, which stopped on DRT-1231 at a register
# far from the edits (part-eco-7). The wires keep their shapes.
if {[info exists ::env(ECO_CLEAR_NDR)] && $::env(ECO_CLEAR_NDR)} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  puts "eco: non-default rule taken off $cleared nets"
}

# grid additions
# The supply wires are removed and the grid built again with the tile's
# own grid script and ECO_GRID's additions. Signal wires must all be gone
# by then, so this needs ECO_REROUTE = all.
if {[info exists ::env(ECO_GRID)] && $::env(ECO_GRID) ne ""} {
  if {$::env(ECO_REROUTE) ne "all"} {
    utl::error FLW 970 "ECO_GRID needs ECO_REROUTE = all"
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

# edge keep-out
# With ECO_EDGE_KEEPOUT (um) set, signal routing stays that far from the
# north and south edges of the die. A block's abstract obstructs the box
# of all its shapes, and wires on the edge tracks grow it past the one that
# its parent was routed against (part-eco-5).
set keepouts {}
if {[info exists ::env(ECO_EDGE_KEEPOUT)]} {
  set die [$block getDieArea]
  set band [expr {round($::env(ECO_EDGE_KEEPOUT) * [$block getDbUnitsPerMicron])}]
  foreach layer {M2 M3 M4 M5 M6} {
    set tech_layer [[$db getTech] findLayer $layer]
    lappend keepouts [odb::dbObstruction_create $block $tech_layer \
      [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $band}]]
    lappend keepouts [odb::dbObstruction_create $block $tech_layer \
      [$die xMin] [expr {[$die yMax] - $band}] [$die xMax] [$die yMax]]
  }
}

if {$::env(ECO_REROUTE) eq "all"} {
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
} else {
  global_route -end_incremental -allow_congestion -verbose
}
write_db $::env(RESULTS_DIR)/6_0_eco_grt.odb
# ECO_DRC_REPORT_STEP writes the router's markers every that many iterations
set report_step {}
if {[info exists ::env(ECO_DRC_REPORT_STEP)]} {
  set report_step [list -drc_report_iter_step $::env(ECO_DRC_REPORT_STEP)]
}
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1 {*}$report_step

stop_on_open_nets $block
foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_0_eco_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_0_eco_route.sdc
