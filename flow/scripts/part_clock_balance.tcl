# Balance of the partition's register groups after the tree is built.
#
# The tree builder builds a tree for the free registers and one for the
# clock gates, balances the two by delay buffers at the root of the
# registers' tree, and builds each gate's subtree on its own. On the placed
# partition at the 53% outline, before any repair, the free registers sat at
# 301 to 320 ps at SS behind two such delay buffers (43 ps), with nine far
# leaves at 328 to 356 ps, while the gated groups of u_query, u_value,
# u_result, u_accum and the bank data registers sat at 267 to 286 ps and the
# value buffer words at 321 to 333 ps (placement estimates): a spread of
# 100 ps. The timing repair after the tree then met 2,745 setup misses of up
# to -32 ps, most into the early u_result and u_accum segments. On the
# earlier outline the same spread was 89 ps (part-cts-1).
#
# The tree builder's delay buffers are taken out, and each group then gets
# delay stages ahead of its attachment until it reaches a common target, the
# 90th percentile of the register arrivals, since only delay can be added.
# A group is the registers below one clock gate, or the free registers of one
# leaf buffer; its attachment is the gate's clock pin or the leaf buffer's
# input. Where a leaf buffer drives other buffers or gates as well, its own
# registers form a group attached at their clock pins, since delay ahead of
# the buffer would move the groups below it too. The first round adds whole
# stages below each gap at an assumed 20 ps a stage, the second rounds each
# gap to the nearest stage at the delay measured in the first. Moving a late
# leaf one level up the tree was tried and made the latest registers later
# (356 to 373 ps), because it loads the driver above. Macro clocks are hung afterwards against the
# balanced registers (sram_clock.tcl).

# driver_iterm, mean
source $::env(FLOW_DIR)/scripts/sram_clock.tcl

proc balance_is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc balance_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}

proc balance_arrival {iterm} {
  set pin [sta::find_pin "[string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
  if {$pin eq ""} {
    return {}
  }
  return [expr {[get_property $pin arrival_max_rise] * 1.0}]
}

# group of a register clock pin: the first clock gate above it, or else its
# leaf buffer; returns {key attachment_iterm} or {} for a pin on the port net
proc balance_group {iterm} {
  set net [$iterm getNet]
  set leaf ""
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[balance_is_gate $inst]} {
      return [list gate:[$inst getName] [$inst findITerm CLK]]
    }
    if {$leaf eq ""} {
      set leaf $inst
    }
    set input [balance_input $inst]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  if {$leaf eq ""} {
    return {}
  }
  return [list leaf:[$leaf getName] [balance_input $leaf]]
}

proc balance_register_leaf {inst} {
  if {[balance_is_gate $inst]} {
    return 1
  }
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $inst} {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [regexp {^(BUF|INV|ICG)} [$master getName]]} {
        return 0
      }
    }
  }
  return 1
}

proc balance_groups {} {
  set attachments [dict create]
  set arrivals [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[balance_is_gate [$iterm getInst]]} {
      continue
    }
    set group [balance_group $iterm]
    if {$group eq {}} {
      continue
    }
    lassign $group key attachment
    # a leaf buffer that also drives buffers or gates carries other groups
    # below it, so delay ahead of it would move them as well; its registers
    # are a group of their own, attached at their clock pins
    if {![balance_register_leaf [$attachment getInst]]} {
      set key "pins:[[$iterm getNet] getName]"
      dict lappend attachments $key $iterm
    } else {
      dict set attachments $key [list $attachment]
    }
    dict lappend arrivals $key [get_property $pin arrival_max_rise]
  }
  set groups [dict create]
  dict for {key values} $arrivals {
    dict set groups $key [dict create attachment [dict get $attachments $key] arrivals $values]
  }
  return $groups
}

proc balance_add_delay {attachments stages master} {
  set block [ord::get_db_block]
  set attachment [lindex $attachments 0]
  set inst [$attachment getInst]
  set net [$attachment getNet]
  lassign [$inst getLocation] x y
  for {set index 0} {$index < $stages} {incr index} {
    set name "clkbal_[incr ::part_balance_count]"
    set stage_master $master
    if {$index == $stages - 1 && [[$inst getMaster] getName] ne [$master getName]
        && [[$attachment getMTerm] getName] eq "CLK" && ![balance_is_gate $inst]} {
      # the last stage ahead of register clock pins drives the leaf's load
      set stage_master $::part_balance_leaf_master
    }
    set buffer [odb::dbInst_create $block $stage_master $name]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  foreach attachment $attachments {
    $attachment disconnect
    $attachment connect $net
  }
}

proc balance_report {label groups} {
  set all {}
  dict for {key group} $groups {
    lappend all {*}[dict get $group arrivals]
  }
  set sorted [lsort -real $all]
  set count [llength $sorted]
  puts [format "clock balance %s: %d registers in %d groups, %.1f to %.1f ps, 5%% to 95%% %.1f to %.1f ps, median %.1f ps" \
    $label $count [dict size $groups] [lindex $sorted 0] [lindex $sorted end] \
    [lindex $sorted [expr {int($count * 0.05)}]] [lindex $sorted [expr {int($count * 0.95)}]] \
    [lindex $sorted [expr {$count / 2}]]]
  return [lindex $sorted [expr {$count / 2}]]
}

set part_balance_master [[ord::get_db] findMaster $::env(PART_DELAY_BUFFER)]
if {$part_balance_master eq "NULL"} {
  utl::error FLW 989 "no master $::env(PART_DELAY_BUFFER)"
}
set ::part_balance_leaf_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
if {![info exists ::part_balance_count]} {
  set ::part_balance_count 0
}
# the tree builder's delay buffers out
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match delaybuf_* [$inst getName]]} {
    continue
  }
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  incr removed
}
puts "clock balance: $removed delay buffers of the tree builder removed"
set part_balance_stage 20.0
set part_balance_target {}
foreach round {1 2} {
  estimate_parasitics -placement
  report_worst_slack -max
  set groups [balance_groups]
  balance_report "before round $round" $groups
  if {$part_balance_target eq {}} {
    set all {}
    dict for {key group} $groups {
      lappend all {*}[dict get $group arrivals]
    }
    set all [lsort -real $all]
    set part_balance_target [lindex $all [expr {int([llength $all] * 0.9)}]]
  }
  set delayed 0
  set stages 0
  dict for {key group} $groups {
    set attachment [dict get $group attachment]
    set gap [expr {$part_balance_target - [mean [dict get $group arrivals]]}]
    if {$gap > $part_balance_stage / 2.0} {
      set count [expr {int(round($gap / $part_balance_stage))}]
      if {$round == 1} {
        # whole stages below the gap, the nearest stage later
        set count [expr {int(floor($gap / $part_balance_stage))}]
      }
      if {$count > 0} {
        balance_add_delay $attachment $count $part_balance_master
        incr delayed
        incr stages $count
      }
    }
  }
  puts [format "clock balance round %d: target %.1f ps, %d groups delayed by %d stages of %s (%.1f ps assumed)" \
    $round $part_balance_target $delayed $stages $::env(PART_DELAY_BUFFER) $part_balance_stage]
  if {$round == 1 && $stages > 0} {
    # the stage delay, measured on the added stages at SS
    estimate_parasitics -placement
    report_worst_slack -max
    set delays {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match clkbal_* [$inst getName]]} {
        set a [balance_arrival [$inst findITerm A]]
        set y [balance_arrival [$inst findITerm Y]]
        if {$a ne {} && $y ne {}} {
          lappend delays [expr {$y - $a}]
        }
      }
    }
    if {[llength $delays]} {
      set part_balance_stage [mean $delays]
    }
  }
}
estimate_parasitics -placement
report_worst_slack -max
balance_report "after" [balance_groups]
