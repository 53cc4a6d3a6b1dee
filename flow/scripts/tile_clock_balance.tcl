# The spine's registers are clocked later than the partition pins by the
# partitions' own insertion, so that both levels meet at the registers.
# Delay buffers go ahead of the tap drivers (or of the branches, if the
# spine's tree is the slower one) until the means agree within half a stage.

# sinks below a net, through buffers and inverters of the tree
# Dummy loads of the tree builder end there, since their outputs are open.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output [$inst findITerm Y]
    if {[regexp {^(BUF|INV|CKINV)} $master] && $output ne "NULL"} {
      if {[$output getNet] ne "NULL"} {
        lappend sinks {*}[clock_sinks [$output getNet]]
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# register clock pins by their database terminal
proc sta_pin {iterm} {
  if {![info exists ::tile_register_pins]} {
    set ::tile_register_pins {}
    foreach pin [all_registers -clock_pins] {
      dict set ::tile_register_pins [lindex [sta::sta_to_db_pin $pin] 0] $pin
    }
  }
  if {![dict exists $::tile_register_pins $iterm]} {
    return {}
  }
  return [dict get $::tile_register_pins $iterm]
}

proc arrival {iterm} {
  set pin [sta_pin $iterm]
  if {$pin eq {}} {
    return {}
  }
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    return {}
  }
  return [expr {[$path arrival] * 1e12}]
}

proc arrival_stats {iterms} {
  set values {}
  foreach iterm $iterms {
    set value [arrival $iterm]
    if {$value ne {}} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    utl::error FLW 941 "no clock arrival found"
  }
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [expr {$sum / [llength $values]}] [tcl::mathfunc::min {*}$values] \
    [tcl::mathfunc::max {*}$values] [llength $values]]
}

# Liberty's clock tree path of the partition clock pin, mean of its min and max
proc partition_insertion {master_name pin_name} {
  if {[info exists ::env(TILE_PART_INSERTION)] && $::env(TILE_PART_INSERTION) ne ""} {
    return $::env(TILE_PART_INSERTION)
  }
  foreach file $::env(SLOW_LIB_FILES) {
    if {![string match "*${master_name}*" [file tail $file]]} {
      continue
    }
    set text [read [set channel [open $file]]]
    close $channel
    set start [string first "pin(\"$pin_name\")" $text]
    if {$start < 0} {
      set start [string first "pin($pin_name)" $text]
    }
    set end [string first "pin(" $text [expr {$start + 4}]]
    set pin_text [string range $text $start $end]
    set values {}
    foreach kind {min max} {
      if {[regexp "timing_type\\s*:\\s*${kind}_clock_tree_path;.*?cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[0-9.\]+)\"" \
          $pin_text -> value]} {
        dict set values $kind $value
      }
    }
    if {[dict exists $values max]} {
      set low [expr {[dict exists $values min] && [dict get $values min] > 0 ? [dict get $values min] : [dict get $values max]}]
      return [expr {($low + [dict get $values max]) / 2.0}]
    }
  }
  utl::error FLW 942 "no clock tree path for $master_name/$pin_name in SLOW_LIB_FILES"
}

proc add_delay {inst stages master} {
  set block [ord::get_db_block]
  set input [$inst findITerm A]
  set net [$input getNet]
  set held [$net isDoNotTouch]
  set inst_held [$inst isDoNotTouch]
  $net setDoNotTouch 0
  $inst setDoNotTouch 0
  set chain [list $net]
  lassign [$inst getLocation] x y
  for {set index 0} {$index < $stages} {incr index} {
    set name "[$inst getName]_delay_[incr ::tile_delay_count]"
    set buffer [odb::dbInst_create $block $master $name]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    lappend chain $net
  }
  $input disconnect
  $input connect $net
  foreach net $chain {
    $net setDoNotTouch 1
  }
  [lindex $chain 0] setDoNotTouch $held
  $inst setDoNotTouch $inst_held
}

set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster $::env(TILE_DELAY_BUFFER)]
if {![info exists ::tile_delay_count]} {
  set ::tile_delay_count 0
}
set turns {}
set partition_pins {}
foreach inst [$block getInsts] {
  if {[string match clk_turn_* [$inst getName]]} {
    lappend turns $inst
  }
  if {[[$inst getMaster] isBlock]} {
    set master_name [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [string match clk_leaf_* [[$iterm getNet] getName]]} {
        lappend partition_pins $iterm
        set pin_name [[$iterm getMTerm] getName]
      }
    }
  }
}

# register clock pins below each tap, through its gates
set taps {}
foreach name {clk_tap_flops clk_tap_gates clk_tap_wide_gates} {
  set driver [$block findInst $name]
  if {$driver eq "NULL"} {
    continue
  }
  set pins {}
  foreach sink [clock_sinks [[$driver findITerm Y] getNet]] {
    set output [[$sink getInst] findITerm GCLK]
    if {$output eq "NULL"} {
      lappend pins $sink
    } elseif {[$output getNet] ne "NULL"} {
      lappend pins {*}[clock_sinks [$output getNet]]
    }
  }
  if {[llength $pins]} {
    dict set taps $driver $pins
  }
  puts "balance: [llength $pins] register pins below $name"
}
set insertion [partition_insertion $master_name $pin_name]
puts [format "balance: partition insertion %.1f ps" $insertion]

# The target is set in the first round and rises only where a group has
# passed it. The first round adds whole stages below the gap and later
# rounds round to the nearest stage, with the stage delay measured on the
# first round's additions.
set stage_delay 20.0
set history {}
set target 0.0
for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -placement
  report_worst_slack -max
  report_worst_slack -min
  set partition [lindex [arrival_stats $partition_pins] 0]
  set means {}
  dict for {driver pins} $taps {
    dict set means $driver [lindex [arrival_stats $pins] 0]
  }
  set target [tcl::mathfunc::max $target [expr {$partition + $insertion}] {*}[dict values $means]]
  set line [format "balance: round %d, partition pins %.1f" $round $partition]
  dict for {driver mean} $means {
    append line [format ", %s %.1f" [$driver getName] $mean]
  }
  puts [format "%s, target %.1f ps" $line $target]

  set measured {}
  dict for {driver mean} $means {
    if {[dict exists $history $driver]} {
      lassign [dict get $history $driver] before stages
      if {$stages > 0 && $mean > $before} {
        lappend measured [expr {($mean - $before) / $stages}]
      }
    }
  }
  if {[llength $measured]} {
    set stage_delay [expr {[tcl::mathop::+ {*}$measured] / [llength $measured]}]
  }
  set plan [list $turns [expr {$target - $insertion - $partition}]]
  dict for {driver mean} $means {
    lappend plan [list $driver] [expr {$target - $mean}]
  }
  set added 0
  set history {}
  foreach {drivers late} $plan {
    set stages [expr {int(floor($late / $stage_delay + ($round == 1 ? 0.0 : 0.5)))}]
    foreach driver $drivers {
      if {[dict exists $means $driver]} {
        dict set history $driver [list [dict get $means $driver] $stages]
      }
      if {$stages > 0} {
        add_delay $driver $stages $delay_master
        puts [format "balance: %d delay stages ahead of %s (%.1f ps each)" $stages [$driver getName] $stage_delay]
      }
    }
    incr added [expr {max($stages, 0)}]
  }
  if {!$added} {
    break
  }
}
