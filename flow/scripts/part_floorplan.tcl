set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]

proc snap {value step mode} {
  set units [expr {$value / $step}]
  switch $mode {
    up { set units [expr {ceil($units - 1e-6)}] }
    down { set units [expr {floor($units + 1e-6)}] }
    default { set units [expr {round($units)}] }
  }
  return [format "%.3f" [expr {$units * $step}]]
}

# bank macros by bank index and half
set banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set name [$inst getName]
  if {![regexp {bank[^0-9/]*([0-3])} $name -> bank]} {
    utl::error FLW 901 "no bank index in macro name $name"
  }
  dict lappend banks $bank $name
}
if {[dict size $banks] != 4} {
  utl::error FLW 902 "expected four banks of fakeram_256x64, found [dict size $banks]"
}
set master [[ord::get_db] findMaster fakeram_256x64]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]

# bank corners
# Each bank is a mirrored pair with the pins of both macros facing an 8 um
# channel. B0 and B2 sit on the west edge, B1 and B3 leave a 12 um strip for
# the port registers along the east edge.
set channel 8.0
set port_strip 12.0
set bank_width [expr {2 * $macro_width + $channel}]
set west_x [snap $core_x0 0.054 up]
set east_x [snap [expr {$core_x1 - $port_strip - $bank_width}] 0.054 down]
set north_y [snap [expr {$core_y1 - $macro_height}] 0.048 down]
set south_y [snap $core_y0 0.048 up]
set corner_x [dict create 0 $west_x 1 $east_x 2 $west_x 3 $east_x]
set corner_y [dict create 0 $north_y 1 $north_y 2 $south_y 3 $south_y]

foreach bank {0 1 2 3} {
  set halves [lsort -dictionary [dict get $banks $bank]]
  if {[llength $halves] != 2} {
    utl::error FLW 903 "bank $bank has [llength $halves] macros"
  }
  set x [dict get $corner_x $bank]
  set y [dict get $corner_y $bank]
  set inner_x [snap [expr {$x + $macro_width + $channel}] 0.054 nearest]
  place_macro -macro_name [lindex $halves 0] -location [list $x $y] -orientation MY -exact
  place_macro -macro_name [lindex $halves 1] -location [list $inner_x $y] -orientation R0 -exact
  foreach name $halves {
    odb::dbBox_create [$block findInst $name] $dbu $dbu $dbu $dbu
  }

  # bank channel, kept at half density for the bank registers and hold buffers
  set channel_x0 [expr {$x + $macro_width}]
  create_blockage -region [list $channel_x0 $y $inner_x [expr {$y + $macro_height}]] -max_density 50
}

# gap between the bank columns, left mostly to the outer banks' wires
set gap_x0 [expr {$west_x + $bank_width}]
foreach y [list $north_y $south_y] {
  create_blockage -region [list $gap_x0 $y $east_x [expr {$y + $macro_height}]] -max_density 30
}

# pins on the east edge
# Pins alternate between M4 and M6 so that each layer carries every second pin.
proc place_pin_column {names y_top y_bottom die_x1} {
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {($y_top - $y_bottom) / double($count)}]
  set index 0
  foreach name $names {
    set y [expr {$y_top - ($index + 0.5) * $step}]
    if {$index % 2 == 0} {
      set layer M4
      set y [expr {0.012 + 0.048 * round(($y - 0.012) / 0.048)}]
      set size {0.4 0.024}
    } else {
      set layer M6
      set y [expr {0.016 + 0.064 * round(($y - 0.016) / 0.064)}]
      set size {0.4 0.032}
    }
    place_pin -pin_name $name -layer $layer -location [list [expr {$die_x1 - 0.2}] $y] \
      -pin_size $size -force_to_die_boundary
    incr index
  }
}

proc port_bits {block pattern {low 0} {high 1023}} {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name]} {
      continue
    }
    set bit 0
    regexp {\[([0-9]+)\]$} $name -> bit
    if {$bit >= $low && $bit <= $high} {
      lappend names $name
    }
  }
  return [lsort -dictionary $names]
}

proc bank_pins {block bank} {
  set names {}
  foreach direction {rd wr} {
    lappend names {*}[port_bits $block bank_${direction}_en* $bank $bank]
    lappend names {*}[port_bits $block bank_${direction}_half* $bank $bank]
    lappend names {*}[port_bits $block bank_${direction}_addr* [expr {8 * $bank}] [expr {8 * $bank + 7}]]
    lappend names {*}[port_bits $block bank_${direction}_data* [expr {64 * $bank}] [expr {64 * $bank + 63}]]
  }
  return $names
}

set north [concat [bank_pins $block 0] [bank_pins $block 1] \
  [port_bits $block eng_res_*] [port_bits $block xbar_req_*] [port_bits $block xbar_rsp_*] \
  [port_bits $block page_*] [port_bits $block pair_stall*] [port_bits $block stall_req*] \
  [port_bits $block cfg_*]]
set south [concat [port_bits $block scan_*] [port_bits $block eng_cmd_*] \
  [bank_pins $block 3] [bank_pins $block 2]]

set middle [expr {($core_y0 + $core_y1) / 2.0}]
place_pin_column $north [expr {$core_y1 - 1.0}] [expr {$middle + 1.0}] $die_x1
place_pin_column {clk rst_n} [expr {$middle + 0.5}] [expr {$middle - 0.5}] $die_x1
place_pin_column $south [expr {$middle - 1.0}] [expr {$core_y0 + 1.0}] $die_x1

set placed [expr {[llength $north] + [llength $south] + 2}]
set total [llength [$block getBTerms]]
if {$placed != $total} {
  utl::error FLW 904 "placed $placed of $total pins, some port matches no group"
}
