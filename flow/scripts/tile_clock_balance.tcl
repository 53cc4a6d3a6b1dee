# The spine's registers are clocked later than the partition pins by the
# partitions' own insertion, so that both levels meet at the registers.
# Delay that every register group below clk_spine needs goes ahead of
# clk_spine, so that it is common to the paths between those groups and the
# on-chip variation derates do not count it as skew. What a tap still lacks
# goes ahead of that tap, and what a clock gate's registers still lack goes
# ahead of that gate's clock pin. Delay goes ahead of the branches to the
# partitions instead if the spine is the slower side. A group is the free
# flops of a tap or the registers of one gate.
#
# tile-route-2 put 7, 7 and 4 stages ahead of each tap on its own and left
# the gated groups where the tree builder put them (565 to 650 ps at SS on
# placement estimates). Its worst setup path, between the flops' tap and a
# wide gate, lost about 46 ps to derates on the unshared part of the tree,
# and hold cells on it made up for the spread of the gated groups.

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
    # The first value after each arc type is its cell_rise. A regular
    # expression across both arcs took the max arc's value for the min arc
    # too (Tcl gives the whole expression the greed of its first quantifier),
    # so that the insertion read as the latest path, 319.9 ps in tile-cts-5,
    # where the mean of the two is 269.0 ps.
    foreach kind {min max} {
      set at [string first "${kind}_clock_tree_path" $pin_text]
      if {$at < 0} {
        continue
      }
      if {[regexp -start $at {values\("([0-9.]+)"} $pin_text -> value]} {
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

proc add_delay {inst stages master {pin A}} {
  set block [ord::get_db_block]
  set input [$inst findITerm $pin]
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

# register clock pins below each tap, its free flops, and below each gate
set taps {}
set free {}
set gates {}
set gate_tap {}
set spine [$block findInst clk_spine]
if {$spine eq "NULL"} {
  utl::error FLW 943 "no clk_spine buffer ahead of the taps"
}
set spine_net [[$spine findITerm Y] getNet]
set spine_taps {}
foreach name {clk_tap_flops clk_tap_gates clk_tap_wide_gates} {
  set driver [$block findInst $name]
  if {$driver eq "NULL"} {
    continue
  }
  if {[[$driver findITerm A] getNet] eq $spine_net} {
    lappend spine_taps $driver
  }
  set pins {}
  set flops {}
  foreach sink [clock_sinks [[$driver findITerm Y] getNet]] {
    set output [[$sink getInst] findITerm GCLK]
    if {$output eq "NULL"} {
      lappend pins $sink
      lappend flops $sink
    } elseif {[$output getNet] ne "NULL"} {
      set gated [clock_sinks [$output getNet]]
      lappend pins {*}$gated
      if {[llength $gated]} {
        dict set gates [$sink getInst] $gated
        dict set gate_tap [$sink getInst] $driver
      }
    }
  }
  if {[llength $pins]} {
    dict set taps $driver $pins
  }
  if {[llength $flops]} {
    dict set free $driver $flops
  }
  puts "balance: [llength $pins] register pins below $name, [llength $flops] of them free"
}
puts "balance: [dict size $gates] clock gates below the taps, [llength $spine_taps] taps below clk_spine"
set insertion [partition_insertion $master_name $pin_name]
puts [format "balance: partition insertion %.1f ps" $insertion]

# stages for a lateness, whole stages below it in the first round and the
# nearest stage later
proc stages_for {late stage_delay round} {
  return [expr {max(0, int(floor($late / $stage_delay + ($round == 1 ? 0.0 : 0.5))))}]
}

proc smallest {values} {
  return [tcl::mathfunc::min {*}$values]
}

# The target is fixed in the first round, at the partition pins plus the
# insertion or at the latest tap, whichever is later; a group later than the
# target is left as it is. Each level (common, tap, gate) counts the stages
# that the levels above it add in the same round. The stage delay is
# measured on the flops' tap, from the stages that the round before put
# above it.
set stage_delay 20.0
set target {}
set flops_tap [$block findInst clk_tap_flops]
set flops_history {}
for {set round 1} {$round <= 5} {incr round} {
  estimate_parasitics -placement
  report_worst_slack -max
  report_worst_slack -min
  set partition [lindex [arrival_stats $partition_pins] 0]
  set means {}
  dict for {driver pins} $taps {
    dict set means $driver [lindex [arrival_stats $pins] 0]
  }
  set free_means {}
  dict for {driver pins} $free {
    dict set free_means $driver [lindex [arrival_stats $pins] 0]
  }
  set gate_means {}
  dict for {gate pins} $gates {
    dict set gate_means $gate [lindex [arrival_stats $pins] 0]
  }
  if {$target eq {}} {
    set target [tcl::mathfunc::max [expr {$partition + $insertion}] {*}[dict values $means]]
  }
  set line [format "balance: round %d, partition pins %.1f" $round $partition]
  dict for {driver mean} $means {
    append line [format ", %s %.1f" [$driver getName] $mean]
  }
  set gate_values [dict values $gate_means]
  append line [format ", gates %.1f to %.1f" [smallest $gate_values] [tcl::mathfunc::max {*}$gate_values]]
  puts [format "%s, target %.1f ps" $line $target]

  if {[llength $flops_history] && [dict exists $free_means $flops_tap]} {
    lassign $flops_history before stages
    set now [dict get $free_means $flops_tap]
    if {$stages > 0 && $now > $before} {
      set stage_delay [expr {($now - $before) / $stages}]
    }
  }
  set flops_history {}
  set added 0

  # what each group lacks, by tap
  set lacks {}
  dict for {driver mean} $free_means {
    dict lappend lacks $driver [expr {$target - $mean}]
  }
  dict for {gate mean} $gate_means {
    dict lappend lacks [dict get $gate_tap $gate] [expr {$target - $mean}]
  }

  # partition side
  set stages [stages_for [expr {$target - $insertion - $partition}] $stage_delay $round]
  foreach turn $turns {
    if {$stages > 0} {
      add_delay $turn $stages $delay_master
      puts [format "balance: %d delay stages ahead of %s (%.1f ps each)" $stages [$turn getName] $stage_delay]
    }
  }
  incr added $stages

  # common to the taps below clk_spine
  set spine_lacks {}
  foreach driver $spine_taps {
    if {[dict exists $lacks $driver]} {
      lappend spine_lacks {*}[dict get $lacks $driver]
    }
  }
  set common [expr {[llength $spine_lacks] ? [stages_for [smallest $spine_lacks] $stage_delay 1] : 0}]
  if {$common > 0} {
    add_delay $spine $common $delay_master
    puts [format "balance: %d delay stages ahead of clk_spine (%.1f ps each)" $common $stage_delay]
  }
  incr added $common

  # each tap, by the group of it that lacks least
  set tap_added {}
  dict for {driver values} $lacks {
    set above [expr {$driver in $spine_taps ? $common * $stage_delay : 0.0}]
    set stages [stages_for [expr {[smallest $values] - $above}] $stage_delay 1]
    dict set tap_added $driver [expr {$above / $stage_delay + $stages}]
    if {$stages > 0} {
      add_delay $driver $stages $delay_master
      puts [format "balance: %d delay stages ahead of %s (%.1f ps each)" $stages [$driver getName] $stage_delay]
    }
    incr added $stages
  }
  if {[dict exists $free_means $flops_tap]} {
    set flops_history [list [dict get $free_means $flops_tap] [dict get $tap_added $flops_tap]]
  }

  # each gate
  set gate_stages 0
  set gate_count 0
  dict for {gate mean} $gate_means {
    set above [expr {[dict get $tap_added [dict get $gate_tap $gate]] * $stage_delay}]
    set stages [stages_for [expr {$target - $mean - $above}] $stage_delay $round]
    if {$stages > 0} {
      add_delay $gate $stages $delay_master CLK
      incr gate_stages $stages
      incr gate_count
    }
  }
  if {$gate_count} {
    puts [format "balance: %d delay stages ahead of %d clock gates (%.1f ps each)" $gate_stages $gate_count $stage_delay]
  }
  incr added $gate_stages
  if {!$added} {
    break
  }
}
