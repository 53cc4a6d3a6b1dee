proc sram_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
      lappend found $inst
    }
  }
  return $found
}

# database names escape the brackets that the timer writes plainly
proc timer_pin {inst pin_name} {
  return [sta::find_pin "[string map {\\ ""} [$inst getName]]/$pin_name"]
}

proc late_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc early_arrival {pin} {
  return [get_property $pin arrival_min_rise]
}

# clock pins of the registers that drive the macro's inputs
proc sram_source_clock_pins {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $pin_name ne "clk"} {
      lappend inputs [timer_pin $inst $pin_name]
    }
  }
  set pins {}
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    if {[get_property $pin is_register_clock]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# clock nets from a register's leaf net up to the port, each with the late
# arrival at its driver
proc tree_path {clock_pin} {
  set net [[sta::sta_to_db_pin $clock_pin] getNet]
  set path {}
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      lappend path [list $net 0.0]
      break
    }
    set inst [$driver getInst]
    lappend path [list $net [late_arrival [timer_pin $inst [[$driver getMTerm] getName]]]]
    set input "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set input $iterm
      }
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $path
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# buffer beside the macro's clock pin, outside its keep-out
proc place_sram_clock_buffer {block inst master name} {
  set dbu [$block getDbUnitsPerMicron]
  set pin_box [[$inst findITerm clk] getBBox]
  set macro_box [$inst getBBox]
  set gap [expr {round(1.5 * $dbu)}]
  if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
    set x [expr {[$macro_box xMin] - $gap - [$master getWidth]}]
  } else {
    set x [expr {[$macro_box xMax] + $gap}]
  }
  set y [expr {min([$pin_box yMin], [$macro_box yMax] - [$master getHeight])}]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# A swapped master drops the parasitics of both nets of the cell.
proc estimate_buffer_nets {buffer} {
  foreach pin_name {A Y} {
    est::estimate_parasitic_net [get_nets -of_objects [timer_pin $buffer $pin_name]]
  }
}

# Each macro clock pin gets its own buffer, driven from the register tree at
# the point whose arrival best places the pin the wanted offset ahead of the
# registers that drive its inputs. A trial for each tap and buffer size is
# timed, since the tree's levels are too coarse to predict the offset. Called
# again on a hung macro, it chooses anew with the other macros in place.
proc hang_sram_clock {inst offset masters} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set sources [sram_source_clock_pins $inst]
  if {[llength $sources] == 0} {
    utl::error FLW 941 "no registers drive [$inst getName]"
  }
  set arrivals {}
  foreach pin $sources {
    lappend arrivals [late_arrival $pin]
  }
  # the mean arrival, against which the clock report counts the offset
  # (the routed partition of part-eco-7 read 44 to 58 ps against the
  # midpoint of the earliest and the latest that this used to take)
  set middle [mean $arrivals]

  # register nearest the macro's clock pin
  set pin_box [[$inst findITerm clk] getBBox]
  set nearest ""
  set best_distance 1e30
  foreach pin $sources {
    set source_box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    set distance [expr {abs([$source_box xMin] - [$pin_box xMin]) + abs([$source_box yMin] - [$pin_box yMin])}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set nearest $pin
    }
  }

  set net [[$inst findITerm clk] getNet]
  if {$net eq "NULL"} {
    set name [string map {\\ "" / _ . _ \[ _ \] _} [$inst getName]]
    set buffer [place_sram_clock_buffer $block $inst [$db findMaster [lindex $masters 0]] ${name}_clkbuf]
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    [$inst findITerm clk] connect $net
  } else {
    set buffer [[driver_iterm $net] getInst]
    set old_tap [get_nets -of_objects [timer_pin $buffer A]]
    [$buffer findITerm A] disconnect
    est::estimate_parasitic_net $old_tap
  }
  set sram_pin [timer_pin $inst clk]

  set best {}
  foreach tap [tree_path $nearest] {
    lassign $tap tap_net tap_arrival
    # a balance stage (part_clock_balance.tcl) is too weak to take a load
    set tap_driver [driver_iterm $tap_net]
    if {$tap_driver ne "NULL" && [string match clkbal_* [[$tap_driver getInst] getName]]} {
      continue
    }
    if {$middle - $tap_arrival < $offset} {
      continue
    }
    [$buffer findITerm A] connect $tap_net
    foreach master_name $masters {
      $buffer swapMaster [$db findMaster $master_name]
      estimate_buffer_nets $buffer
      set found [expr {$middle - [late_arrival $sram_pin]}]
      set error [expr {abs($found - $offset)}]
      if {$best eq "" || $error < [lindex $best 0]} {
        set best [list $error $tap_net $master_name $found]
      }
    }
    [$buffer findITerm A] disconnect
    est::estimate_parasitic_net [sta::find_net [string map {\\ ""} [$tap_net getName]]]
    if {$middle - $tap_arrival > $offset + 60} {
      break
    }
  }
  if {$best eq ""} {
    utl::error FLW 942 "no tap of the tree is early enough for [$inst getName]"
  }
  lassign $best error tap_net master_name found
  $buffer swapMaster [$db findMaster $master_name]
  [$buffer findITerm A] connect $tap_net
  estimate_buffer_nets $buffer
  puts [format "sram clock: %s on %s through %s, %.1f ps ahead of %d registers" \
    [$inst getName] [$tap_net getName] $master_name $found [llength $sources]]
}

# offset of each macro against its source registers, at the late and the
# early arrivals, with the hold slack of its inputs
proc report_sram_offsets {file_name} {
  set report [open $file_name w]
  puts $report [format "%-48s %7s %7s %7s %7s %7s %7s %8s" macro late_min late_max \
    early_min early_max sram_late sram_early hold_ps]
  foreach inst [sram_instances] {
    set sram_pin [timer_pin $inst clk]
    set late {}
    set early {}
    foreach pin [sram_source_clock_pins $inst] {
      lappend late [expr {[late_arrival $pin] - [late_arrival $sram_pin]}]
      lappend early [expr {[early_arrival $pin] - [early_arrival $sram_pin]}]
    }
    set hold 1e30
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk"} {
        set hold [expr {min($hold, [get_property [timer_pin $inst [[$iterm getMTerm] getName]] slack_min])}]
      }
    }
    puts $report [format "%-48s %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %8.1f" [string map {\\ ""} [$inst getName]] \
      [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
      [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] \
      [late_arrival $sram_pin] [early_arrival $sram_pin] $hold]
  }
  close $report
  puts [exec cat $file_name]
}
