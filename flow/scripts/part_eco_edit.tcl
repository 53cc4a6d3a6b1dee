# First session of an ECO round on the routed partition: edits in the
# database, written with the lists of nets and cells that the second session
# routes and legalizes. ECO_ROUND names the round, its files
# (6_0_ROUND_*) and its new cells; ECO_INPUT is the database and SDC that it
# starts from and ECO_INPUT_SPEF their extraction.
source $::env(SCRIPTS_DIR)/load.tcl
set round $::env(ECO_ROUND)
load_design $::env(ECO_INPUT).odb $::env(ECO_INPUT).sdc
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_INPUT_SPEF)
}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set touched {}
set moved {}

proc report_slack {label} {
  puts [format "eco: %s setup %.1f ps, tns %.1f ps, hold %.1f ps" $label \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
}

report_slack "extracted"

# early clocks for shared launches
# Most of the last setup misses start at two registers, each broadcast to
# many lanes (u_correct/op_low to 80 of 128 endpoints below 30 ps, and
# u_value/slot to 46, part-eco-5). With ECO_LAUNCH_SETUP set, a register
# that launches paths to ECO_LAUNCH_ENDPOINTS or more endpoints below that
# setup slack takes its clock from the input of its leaf buffer, one tree
# level earlier, where its own inputs' setup slack and the hold slack of
# its paths can pay for it. Delaying the capturing branches instead broke
# hold on hundreds of scan hops between them. The moved pin has no
# parasitics until the route.
if {[info exists ::env(ECO_LAUNCH_SETUP)]} {
  set launches [dict create]
  foreach path [find_timing_paths -path_delay max -slack_max $::env(ECO_LAUNCH_SETUP) -group_path_count 5000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    if {![$start is_top_level_port]} {
      dict incr launches [get_full_name [get_cells -of_objects $start]]
    }
  }
  set plan {}
  dict for {name count} $launches {
    if {$count < $::env(ECO_LAUNCH_ENDPOINTS)} {
      continue
    }
    set clock_pin [lindex [sta::sta_to_db_pin [get_pins $name/CLK]] 0]
    set leaf [$clock_pin getNet]
    set driver "NULL"
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set parent [expr {$driver eq "NULL" ? "NULL" : [[$driver findITerm A] getNet]}]
    set input_setup [expr {min([get_property [get_pins $name/D] slack_max], [get_property [get_pins $name/SI] slack_max])}]
    set output_hold [get_property [get_pins $name/QN] slack_min]
    if {$parent eq "NULL" || $input_setup < 100.0 || $output_hold < $::env(ECO_HOLD_MARGIN) + 20.0} {
      puts [format "eco: %s left on its leaf, %d endpoints (input setup %.1f ps, output hold %.1f ps)" $name $count $input_setup $output_hold]
      continue
    }
    lappend plan [list $name $count $clock_pin $parent $input_setup $output_hold]
  }
  foreach entry $plan {
    lassign $entry name count clock_pin parent input_setup output_hold
    set before [get_property [get_pins $name/CLK] arrival_max_rise]
    lappend touched [[$clock_pin getNet] getName] [$parent getName]
    $clock_pin disconnect
    $clock_pin connect $parent
    puts [format "eco: %s clocked from %s, %d endpoints, input setup %.1f ps, output hold %.1f ps, clock %.1f to %.1f ps" \
      $name [$parent getName] $count $input_setup $output_hold $before [get_property [get_pins $name/CLK] arrival_max_rise]]
  }
  report_slack "launches clocked earlier,"
}

# setup by threshold voltage
# A cell keeps its footprint when it changes flavor, so the routes stay as
# they are. Each pass moves every cell on the failing paths to SLVT.
set margin $::env(ECO_SETUP_MARGIN)
for {set pass 1} {$pass <= 8} {incr pass} {
  set swapped 0
  set paths [find_timing_paths -path_delay max -slack_max $margin -group_path_count 500 -endpoint_path_count 1]
  if {![llength $paths]} {
    break
  }
  foreach path $paths {
    foreach point [get_property $path points] {
      set iterm [lindex [sta::sta_to_db_pin [get_property $point pin]] 0]
      if {$iterm eq "NULL"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} {
        continue
      }
      set faster [[ord::get_db] findMaster ${stem}SL]
      if {$faster ne "NULL"} {
        $inst swapMaster $faster
        incr swapped
      }
    }
  }
  report_slack "pass $pass, $swapped cells to SLVT,"
  if {!$swapped} {
    break
  }
}

# With ECO_SETUP_FLOPS = 1, a capturing flop of a path below the margin
# moves to SLVT as well, for its shorter setup time, where the hold slack at
# its data pins and its outputs leaves the hold margin and 10 ps.
if {[info exists ::env(ECO_SETUP_FLOPS)] && $::env(ECO_SETUP_FLOPS)} {
  set plan {}
  foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 500 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set iterm [lindex [sta::sta_to_db_pin $pin] 0]
    if {$iterm eq "NULL"} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^(SDFH.*_ASAP7_75t_)(L|R)$} [[$inst getMaster] getName] -> stem]} {
      continue
    }
    set worst_hold 1e9
    foreach flop_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
      if {[get_property $flop_pin is_clock]} {
        continue
      }
      set hold [get_property $flop_pin slack_min]
      if {$hold ne "" && $hold < $worst_hold} {
        set worst_hold $hold
      }
    }
    if {$worst_hold < $::env(ECO_HOLD_MARGIN) + 10.0} {
      puts [format "eco: %s kept for its hold slack of %.1f ps" [$inst getName] $worst_hold]
      continue
    }
    dict set plan [$inst getName] [list $inst [[ord::get_db] findMaster ${stem}SL]]
  }
  dict for {name change} $plan {
    lassign $change inst master
    if {$master ne "NULL"} {
      puts "eco: capturing flop $name [[$inst getMaster] getName] to [$master getName]"
      $inst swapMaster $master
    }
  }
  report_slack "capturing flops to SLVT,"
}

# output ports driven straight from logic
# A port's net must run from a buffer of its own, so that the chip's load
# never meets a flop or the partition's logic. Repair may not take the
# buffer out again.
set port_buffer [[ord::get_db] findMaster $::env(ECO_PORT_BUFFER)]
set added 0
set port_buffers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]
      && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 1} {
    continue
  }
  set name [$bterm getName]
  set buffer [odb::dbInst_create $block $port_buffer "${round}_port_buffer_$added"]
  set port_net [odb::dbNet_create $block "${round}_port_net_$added"]
  $bterm disconnect
  $bterm connect $port_net
  lappend touched [$net getName] [$port_net getName]
  lappend moved [$buffer getName]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$port_buffer getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend port_buffers $buffer
  puts "eco: buffer [$buffer getName] on port $name"
  incr added
}
global_connect
foreach buffer $port_buffers {
  $buffer setDoNotTouch 1
}
puts "eco: $added port buffers"
# clock pins with a slow edge
# A weak driver is sized up. Where the driver's own edge is fast and the
# wire slows it, the far pins get a buffer of their own.
set limit $::env(ECO_CLOCK_SLEW)
set slow_nets [dict create]
foreach pin [sta::all_registers -clock_pins] {
  if {[get_property $pin slew_max] > $limit} {
    set iterm [lindex [sta::sta_to_db_pin $pin] 0]
    dict lappend slow_nets [[$iterm getNet] getName] $pin
  }
}
set driver_slews [dict create]
dict for {name pins} $slow_nets {
  dict set driver_slews $name [get_property [get_pins -of_objects [get_nets $name] -filter "direction==output"] slew_max]
}
set clock_buffers $::env(CTS_BUF_LIST)
set sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set resizes [dict create]
set splits {}
dict for {name pins} $slow_nets {
  set net [$block findNet $name]
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set driver_slew [dict get $driver_slews $name]
  set size [lsearch -exact $sizes [[$inst getMaster] getName]]
  if {$driver_slew > 0.7 * $limit && $size >= 0 && $size < [llength $sizes] - 1} {
    set master [lindex $sizes [expr {min($size + 2, [llength $sizes] - 1)}]]
    dict set resizes [$inst getName] $master
    puts [format "eco: %s to %s for %d pins (driver edge %.1f ps)" [$inst getName] $master [llength $pins] $driver_slew]
  } else {
    set x 0.0
    set y 0.0
    foreach pin $pins {
      lassign [[lindex [sta::sta_to_db_pin $pin] 0] getAvgXY] found pin_x pin_y
      set x [expr {$x + $pin_x / double($dbu) / [llength $pins]}]
      set y [expr {$y + $pin_y / double($dbu) / [llength $pins]}]
    }
    lappend splits [list $name $pins $x $y $driver_slew]
  }
}

set index 0
foreach split $splits {
  lassign $split name pins x y driver_slew
  set net [$block findNet $name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $clock_buffers 0]] ${round}_clock_buffer_$index]
  set far_net [odb::dbNet_create $block ${round}_clock_net_$index]
  lappend touched $name [$far_net getName]
  lappend moved ${round}_clock_buffer_$index
  $far_net setSigType CLOCK
  foreach pin $pins {
    set iterm [lindex [sta::sta_to_db_pin $pin] 0]
    $iterm disconnect
    $iterm connect $far_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $far_net
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  puts [format "eco: %s_clock_buffer_%d on %d far pins of %s (driver edge %.1f ps)" $round $index [llength $pins] $name $driver_slew]
  incr index
}
dict for {name master} $resizes {
  set inst [$block findInst $name]
  $inst swapMaster [[ord::get_db] findMaster $master]
  lappend moved $name
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend touched [[$iterm getNet] getName]
    }
  }
}
global_connect
set slow 0
foreach pin [sta::all_registers -clock_pins] {
  if {[get_property $pin slew_max] > $limit} {
    incr slow
  }
}
puts "eco: $slow clock pins over $limit ps at the slow corner"

# hold by delay cells
# Each endpoint that misses the hold margin at either corner gets a delay
# cell in front of its pin, if its setup slack can pay for it.
set delay_master [[ord::get_db] findMaster $::env(ECO_HOLD_CELL)]
set misses {}
foreach pin [all_registers -data_pins] {
  set hold [get_property $pin slack_min]
  if {$hold < $::env(ECO_HOLD_MARGIN)} {
    set iterm [lindex [sta::sta_to_db_pin $pin] 0]
    lappend misses [list $iterm [get_full_name $pin] $hold [get_property $pin slack_max]]
  }
}
puts "eco: [llength $misses] register inputs below $::env(ECO_HOLD_MARGIN) ps of hold"
set index 0
foreach miss $misses {
  lassign $miss iterm name hold setup
  if {$setup < 60.0} {
    puts [format "eco: hold at %s left, %.1f ps of setup slack" $name $setup]
    continue
  }
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block $delay_master ${round}_hold_buffer_$index]
  set delayed [odb::dbNet_create $block ${round}_hold_net_$index]
  $iterm disconnect
  $iterm connect $delayed
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $delayed
  lassign [$iterm getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend touched [$net getName] [$delayed getName]
  lappend moved [$buffer getName]
  puts [format "eco: %s in front of %s (hold %.1f ps, setup %.1f ps)" [$buffer getName] $name $hold $setup]
  incr index
}
global_connect
report_slack "edited"

# nets whose wires no longer match their pins, and cells to legalize
set channel [open $::env(RESULTS_DIR)/6_0_${round}_nets.txt w]
puts $channel [join [lsort -unique $touched] "\n"]
close $channel
set channel [open $::env(RESULTS_DIR)/6_0_${round}_cells.txt w]
puts $channel [join [lsort -unique $moved] "\n"]
close $channel
puts "eco: [llength [lsort -unique $touched]] nets edited"
write_db $::env(RESULTS_DIR)/6_0_${round}_edit.odb
