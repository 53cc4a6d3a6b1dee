# clock arrival at the partition pins and at the spine's registers
# Sourced in a session with the tree built and parasitics set. It writes to
# the open channel in ::tile_report if there is one, else to the log.

proc tile_report_line {text} {
  if {[info exists ::tile_report]} {
    puts $::tile_report $text
  }
  puts $text
}

proc clock_pin_arrival {pin kind} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise $kind]
  if {$path eq "NULL"} {
    return {}
  }
  return [expr {[$path arrival] * 1e12}]
}

proc arrival_summary {label pins kind} {
  set values {}
  foreach pin $pins {
    set value [clock_pin_arrival $pin $kind]
    if {$value ne {}} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    tile_report_line [format "%-26s %-4s no arrival" $label $kind]
    return {}
  }
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  tile_report_line [format "%-26s %-4s %6d pins  min %7.1f  mean %7.1f  max %7.1f  spread %6.1f ps" \
    $label $kind [llength $values] $low [expr {$sum / [llength $values]}] $high [expr {$high - $low}]]
  return [list $low $high]
}

sta::worst_slack -max
set partition_pins {}
set core_pins {}
set gated_pins {}
set ring_pins {}
set gated_insts {}
foreach inst [[ord::get_db_block] getInsts] {
  set gclk [$inst findITerm GCLK]
  if {$gclk ne "NULL" && [$gclk getNet] ne "NULL"} {
    set stack [list [$gclk getNet]]
    while {[llength $stack]} {
      set net [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
          continue
        }
        set sink [$iterm getInst]
        set output [$sink findITerm Y]
        if {[regexp {^(BUF|INV)} [[$sink getMaster] getName]] && $output ne "NULL"} {
          if {[$output getNet] ne "NULL"} {
            lappend stack [$output getNet]
          }
        } else {
          dict set gated_insts $sink 1
        }
      }
    }
  }
}
foreach pin [all_registers -clock clk -clock_pins] {
  set iterm [lindex [sta::sta_to_db_pin $pin] 0]
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend partition_pins $pin
  } elseif {[dict exists $gated_insts $inst]} {
    lappend gated_pins $pin
  } else {
    lappend core_pins $pin
  }
}
set ring_pins [all_registers -clock ring_clk -clock_pins]

foreach kind {max min} {
  foreach pin $partition_pins {
    set value [clock_pin_arrival $pin $kind]
    if {$value eq {}} {
      tile_report_line [format "%-26s %-4s no arrival" [get_full_name $pin] $kind]
    } else {
      tile_report_line [format "%-26s %-4s %7.1f ps" [get_full_name $pin] $kind $value]
    }
  }
  set top [arrival_summary "clk, spine flops" [concat $core_pins $gated_pins] $kind]
  arrival_summary "clk, ungated flops" $core_pins $kind
  arrival_summary "clk, gated flops" $gated_pins $kind
  arrival_summary "ring_clk flops" $ring_pins $kind
}
