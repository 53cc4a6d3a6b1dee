set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc input_iterms {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# clock domain of a flop, traced through gates, buffers and inverters
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
    } else {
      set inputs [input_iterms $inst]
      if {[llength $inputs] != 1} {
        return ""
      }
      set iterm [lindex $inputs 0]
    }
  }
  return ""
}

# synchronizer instances from the hierarchy of the synthesized netlist
set children [dict create]
set module ""
set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*module\s+([^\s(]+)} $line -> module]} {
    set module [string trimleft $module \\]
  } elseif {[regexp {^\s*(\S+)\s+(\S+)\s*\($} $line -> cell instance]} {
    dict lappend children $module [list [string trimleft $cell \\] [string trimleft $instance \\]]
  }
}
close $netlist

set sync_paths {}
set pending [list [list $::env(DESIGN_NAME) ""]]
while {[llength $pending] > 0} {
  lassign [lindex $pending 0] module prefix
  set pending [lrange $pending 1 end]
  if {![dict exists $children $module]} {
    continue
  }
  foreach child [dict get $children $module] {
    lassign $child cell instance
    set path [expr {$prefix eq "" ? $instance : "$prefix/$instance"}]
    if {[string match *sync_2ff* $cell]} {
      lappend sync_paths $path
    } elseif {[dict exists $children $cell]} {
      lappend pending [list $cell $path]
    }
  }
}

# database names escape the brackets that the netlist writes plainly
proc inside {path name} {
  set name [string map {\\ ""} $name]
  return [string equal -length [string length $path/] $path/ $name]
}

# scan flops by clock domain
set flops [dict create]
set first_stages {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_port [$inst findITerm CLK]]
  if {$domain eq ""} {
    utl::error FLW 920 "no clock port found for [$inst getName]"
  }
  dict lappend flops $domain $inst
  set name [$inst getName]
  foreach path $sync_paths {
    if {![inside $path $name]} {
      continue
    }
    # a first stage takes its D from outside the synchronizer
    set iterm [$inst findITerm D]
    set source "NULL"
    for {set depth 0} {$depth < 4} {incr depth} {
      set driver [driver_iterm [$iterm getNet]]
      if {$driver eq "NULL"} {
        break
      }
      set source [$driver getInst]
      set inputs [input_iterms $source]
      if {[string match SDF* [[$source getMaster] getName]] || [llength $inputs] != 1 \
          || ![inside $path [$source getName]]} {
        break
      }
      set iterm [lindex $inputs 0]
    }
    if {$source eq "NULL" || ![string match SDF* [[$source getMaster] getName]] \
        || ![inside $path [$source getName]]} {
      lappend first_stages $name
    }
  }
}
puts "scan: [llength $sync_paths] synchronizers, [llength $first_stages] first stages"

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 921 "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# chains by location
# A chain runs over its band in rows of about 5 um, east to west and back, so
# that it starts and ends near the scan pins.
set domains [split $::env(SCAN_CHAIN_DOMAINS)]
foreach domain [lsort -unique $domains] {
  if {$domain eq "-"} {
    continue
  }
  set chains [lsearch -all $domains $domain]
  if {![dict exists $flops $domain]} {
    utl::error FLW 922 "no scan flops on $domain"
  }
  set members [dict get $flops $domain]
  set located {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    lappend located [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  set located [lsort -real -decreasing -index 2 $located]
  set count [llength $located]
  set per_chain [expr {int(ceil($count / double([llength $chains])))}]

  foreach chain $chains {
    set band [lrange $located 0 [expr {$per_chain - 1}]]
    set located [lrange $located $per_chain end]
    set y_top [lindex $band 0 2]
    set y_bottom [lindex $band end 2]
    set rows [expr {max(2, 2 * int(round(($y_top - $y_bottom) / 10.0)))}]
    set row_height [expr {max(0.27, ($y_top - $y_bottom) / double($rows))}]
    set keyed {}
    foreach item $band {
      lassign $item inst x y
      set row [expr {min($rows - 1, int(($y_top - $y) / $row_height))}]
      set order [expr {$row % 2 == 0 ? -$x : $x}]
      lappend keyed [list $inst $row $order]
    }
    set ordered {}
    foreach item [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {
      lappend ordered [lindex $item 0]
    }

    # never end on a synchronizer's first stage
    for {set index [expr {[llength $ordered] - 1}]} {$index > 0} {incr index -1} {
      if {[lsearch -exact $first_stages [[lindex $ordered $index] getName]] < 0} {
        break
      }
    }
    set last [lindex $ordered $index]
    set ordered [concat [lreplace $ordered $index $index] [list $last]]

    set previous [port_net $block "scan_in\[$chain\]"]
    foreach inst $ordered {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous
      set previous [output_net $block $inst]
    }

    # scan_out is tied low in the RTL and may already have a port buffer
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set target $bterm
    set net [$bterm getNet]
    if {$net ne "NULL"} {
      set driver [driver_iterm $net]
      if {$driver ne "NULL"} {
        set driver_inst [$driver getInst]
        set inputs [input_iterms $driver_inst]
        if {[string match BUF* [[$driver_inst getMaster] getName]] && [llength $inputs] == 1} {
          set target [lindex $inputs 0]
        }
      }
    }
    set old_net [$target getNet]
    if {$old_net ne "NULL"} {
      $target disconnect
      set tie [driver_iterm $old_net]
      if {$tie ne "NULL" && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
        set tie_inst [$tie getInst]
        odb::dbNet_destroy $old_net
        if {[string match TIE* [[$tie_inst getMaster] getName]]} {
          odb::dbInst_destroy $tie_inst
        }
      }
    }
    if {$target eq $bterm && [info exists ::env(SCAN_PORT_BUFFER)] && $::env(SCAN_PORT_BUFFER) ne ""} {
      # no port buffer: the chain's last flop would drive the port and its
      # wire straight, so a buffer goes beside the port
      set master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
      if {$master eq "NULL"} {
        utl::error FLW 923 "no cell $::env(SCAN_PORT_BUFFER)"
      }
      set buffer [odb::dbInst_create $block $master "scan_out_buffer_$chain"]
      [$buffer findITerm A] connect $previous
      if {[$bterm getNet] eq "NULL"} {
        $bterm connect [odb::dbNet_create $block "scan_out_${chain}_port"]
      }
      [$buffer findITerm Y] connect [$bterm getNet]
      set box [[lindex [$bterm getBPins] 0] getBBox]
      set core [$block getCoreArea]
      set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
      set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      puts "scan: port buffer [$buffer getName] at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
    } else {
      $target connect $previous
    }
    puts "scan: chain $chain on $domain, [llength $ordered] flops"
  }
}
