set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set margin $::env(TILE_MARGIN)

set master [[ord::get_db] findMaster attn_part]
set part_width [expr {[$master getWidth] / double($dbu)}]
set part_height [expr {[$master getHeight] / double($dbu)}]

# partitions by instance name
# The east column is mirrored, so every partition's pin edge faces the spine.
# Corners lie on a 0.192 um grid, where the M4 and M6 tracks of the tile and
# of the partition coincide, and are rounded so that no margin shrinks and no
# channel grows.
set grid 0.192
set west_x [expr {$grid * ceil($margin / $grid)}]
set east_x [expr {$grid * floor(($die_width - $margin - $part_width) / $grid)}]
set south_y [expr {$grid * ceil($margin / $grid)}]
set north_y [expr {$grid * floor(($south_y + $part_height + $::env(TILE_CHANNEL)) / $grid)}]
set plan [dict create \
  u_part_sw [list $west_x $south_y R0] \
  u_part_nw [list $west_x $north_y R0] \
  u_part_se [list $east_x $south_y MY] \
  u_part_ne [list $east_x $north_y MY]]

set found {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "attn_part"} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $plan $name]} {
    utl::error FLW 931 "partition instance $name is not in the plan"
  }
  lassign [dict get $plan $name] x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  odb::dbBox_create $inst $dbu $dbu $dbu $dbu
  lappend found $name
}
if {[llength $found] != 4} {
  utl::error FLW 932 "expected four partitions, found [llength $found]"
}

# request queues and bank arbiters
# The loop from a queue head through the arbiter to the pop is one cycle, so
# the queues and the arbiters are fenced together at the middle of the spine,
# where the plan puts them. The fence is 100 um tall, about four times their
# area: at 80 um and a 52 um spine its rows overflowed in global routing
# once the tree's buffers and the delay cells had joined it (tile-cts-4).
set fence_half_height 50.0
set spine_left [expr {$margin + $part_width + 1.0}]
set spine_right [expr {$die_width - $margin - $part_width - 1.0}]
set fence_bottom [expr {$die_height / 2.0 - $fence_half_height}]
set fence_top [expr {$die_height / 2.0 + $fence_half_height}]
set fence [odb::dbRegion_create $block xbar_arbiter]
$fence setRegionType EXCLUSIVE
odb::dbBox_create $fence [expr {round($spine_left * $dbu)}] [expr {round($fence_bottom * $dbu)}] \
  [expr {round($spine_right * $dbu)}] [expr {round($fence_top * $dbu)}]
set group [odb::dbGroup_create $fence xbar_arbiter]
set fenced 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match "u_xbar/g_queue*" $name] || [string match "u_xbar/u_grant/*" $name]} {
    $group addInst $inst
    incr fenced
  }
}
puts "floorplan: $fenced queue and arbiter cells fenced at the middle of the spine"

# pins at the ends of the spine
# Pins rotate over M3, M5 and M7, so that each layer takes every third pin.
proc place_pin_row {names x_left x_right y} {
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set tracks {M3 {0.009 0.036 0.018} M5 {0.012 0.048 0.024} M7 {0.016 0.064 0.032}}
  set layers [dict keys $tracks]
  set step [expr {($x_right - $x_left) / double($count)}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % 3}]]
    lassign [dict get $tracks $layer] offset pitch width
    set x [expr {$x_left + ($index + 0.5) * $step}]
    set x [expr {$offset + $pitch * round(($x - $offset) / $pitch)}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] \
      -pin_size [list $width 0.4] -force_to_die_boundary
    incr index
  }
}

proc port_names {block patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend group [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

set spine_x0 [expr {$margin + $part_width + 0.5}]
set spine_x1 [expr {$die_width - $margin - $part_width - 0.5}]
set south [port_names $block {rst_n cmd_* ring_* scan_*}]
set north [port_names $block {kv_* res_*}]
place_pin_row $south $spine_x0 $spine_x1 0
place_pin_row $north $spine_x0 $spine_x1 $die_height

# clock at the south-west corner
place_pin -pin_name clk -layer M5 -location [list [expr {0.012 + 0.048 * round(($margin / 2 - 0.012) / 0.048)}] 0] \
  -pin_size {0.024 0.4} -force_to_die_boundary

set placed [expr {[llength $south] + [llength $north] + 1}]
set total [llength [$block getBTerms]]
if {$placed != $total} {
  utl::error FLW 933 "placed $placed of $total pins, some port matches no group"
}
