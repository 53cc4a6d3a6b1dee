# The trunk from the clk pin to the middle of the spine and its fork to the
# four partition pins are placed here by coordinates, and the tree builder
# then works only on the tap nets below the fork. Clock wires are estimated
# as M5, whose resistance is well below the platform's clock figure.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster $::env(TILE_TRUNK_BUFFER)]
set leaf_master [[ord::get_db] findMaster $::env(TILE_LEAF_BUFFER)]
set step $::env(TILE_TRUNK_STEP)

proc micron {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc add_clock_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block ${name}_out]
  $output_net setSigType CLOCK
  [$inst findITerm Y] connect $output_net
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  lappend ::tile_clock_buffers $inst
  puts [format "clock: %-16s %-22s at (%7.2f, %7.2f)" $name [$master getName] $x $y]
  return $output_net
}

proc port_center {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [micron [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [micron [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc pin_center {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [micron $x] [micron $y]]
}

set ::tile_clock_buffers {}
set clock_port [$block findBTerm clk]
set root_net [$clock_port getNet]
lassign [port_center $clock_port] port_x port_y

# sinks of the clock port
set partitions {}
set gates {}
set flops {}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend partitions $iterm
  } elseif {[$inst findITerm GCLK] ne "NULL"} {
    lappend gates $iterm
  } else {
    lappend flops $iterm
  }
}
if {[llength $partitions] != 4} {
  utl::error FLW 940 "clk reaches [llength $partitions] partition pins, not four"
}

# fork at the middle of the four partition pins
set fork_x 0.0
set fork_y 0.0
set part_bottom 1e9
foreach iterm $partitions {
  lassign [pin_center $iterm] x y
  set fork_x [expr {$fork_x + $x / 4.0}]
  set fork_y [expr {$fork_y + $y / 4.0}]
  set part_bottom [expr {min($part_bottom, [micron [[[$iterm getInst] getBBox] yMin]])}]
}

# trunk east in the south margin, then north up the spine
# Buffers stand at equal steps along the route, and the first one is beside
# the pin.
set core [$block getCoreArea]
set margin_y [expr {([micron [$core yMin]] + $part_bottom - 1.0) / 2.0}]
set east_run [expr {abs($fork_x - $port_x)}]
set north_run [expr {$fork_y - $margin_y}]
set trunk_length [expr {$east_run + $north_run}]
set stages [expr {max(1, int(ceil($trunk_length / $step)))}]
set pitch [expr {$trunk_length / $stages}]
set net $root_net
for {set index 0} {$index < $stages} {incr index} {
  set distance [expr {$index * $pitch}]
  if {$distance <= $east_run} {
    set x [expr {$port_x + ($fork_x > $port_x ? 1 : -1) * $distance}]
    set y $margin_y
  } else {
    set x $fork_x
    set y [expr {$margin_y + $distance - $east_run}]
  }
  set x [expr {max($x, [micron [$core xMin]] + 1.0)}]
  set net [add_clock_buffer clk_trunk_$index $trunk_master $x $y $net]
}
set fork_net [add_clock_buffer clk_fork $trunk_master $fork_x $fork_y $net]
puts [format "clock: trunk %.1f um east and %.1f um north in %d stages of %.1f um" \
  $east_run $north_run $stages $pitch]

# branches to the partition pins
# Each row of partitions has a turn buffer in the spine at the height of its
# pins, so all four branches have the same length. The last buffer stands
# 2 um from the pin inside the spine.
set rows {}
foreach iterm $partitions {
  lassign [pin_center $iterm] x y
  dict lappend rows [format %.1f $y] $iterm
}
foreach row [lsort -real [dict keys $rows]] {
  set turn_net [add_clock_buffer clk_turn_[expr {$row < $fork_y ? "south" : "north"}] \
    $trunk_master $fork_x $row $fork_net]
  foreach iterm [dict get $rows $row] {
    set name [[$iterm getInst] getName]
    lassign [pin_center $iterm] x y
    set side [expr {$x < $fork_x ? 1 : -1}]
    set leaf_net [add_clock_buffer clk_leaf_$name $leaf_master [expr {$x + 2.0 * $side}] $y $turn_net]
    $iterm disconnect
    $iterm connect $leaf_net
    puts [format "clock: branch to %s is %.1f um" $name [expr {abs($fork_y - $y) + abs($fork_x - $x)}]]
  }
}

# taps of the spine's own registers
# Plain flops, narrow gates and wide gates hang on taps of their own, so
# that each group can be set against the others after the tree is built.
# A wide gate's subtree is two levels deeper than a narrow one's.
set narrow {}
set wide {}
foreach iterm $gates {
  set gated_net [[[$iterm getInst] findITerm GCLK] getNet]
  if {[llength [$gated_net getITerms]] > $::env(TILE_WIDE_GATE) + 1} {
    lappend wide $iterm
  } else {
    lappend narrow $iterm
  }
}
# The flops' and narrow gates' taps hang on one buffer, clk_spine, so that
# the delay which the balance adds for both stands ahead of it and is common
# to the paths between them. The wide gates' subtrees are the deepest, and
# their tap stays on the fork.
set spine_net [add_clock_buffer clk_spine $trunk_master $fork_x $fork_y $fork_net]
set taps {}
set tree_nets {}
foreach {name sinks} [list clk_tap_flops $flops clk_tap_gates $narrow clk_tap_wide_gates $wide] {
  if {![llength $sinks]} {
    continue
  }
  set tap [add_clock_buffer $name $trunk_master $fork_x $fork_y \
    [expr {$name eq "clk_tap_wide_gates" ? $fork_net : $spine_net}]]
  lappend taps $tap
  lappend tree_nets [$tap getName]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $tap
  }
}
foreach iterm $gates {
  lappend tree_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
}
puts "clock: [llength $flops] flops, [llength $narrow] narrow and [llength $wide] wide gates on the spine taps"

# ring_clk has a small tree of its own
lappend tree_nets [[[$block findBTerm ring_clk] getNet] getName]

# trunk and branches stay as built
# The tap nets are left free, since the tree builder works on them.
global_connect
foreach inst $::tile_clock_buffers {
  $inst setDoNotTouch 1
  set output [[$inst findITerm Y] getNet]
  if {$output ni $taps} {
    $output setDoNotTouch 1
  }
}
$root_net setDoNotTouch 1

# double spacing on the trunk, and double width on M6 and M7, which halves
# its resistance there. With double width on M4 and M5 as well, the
# detailed route kept 12 Rect Only violations where the wide wires met the
# pins of three trunk buffers and the clk port (tile-route-1).
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M4:M7 *2}
foreach inst $::tile_clock_buffers {
  set input [[$inst findITerm A] getNet]
  assign_ndr -ndr clock_trunk -net [$input getName]
}

# The fence of the queues and arbiters has done its work in placement. The
# tree's buffers join no group, and the legalizer after the tree could not
# move those of the fenced registers out of a fence 100 um tall (DPL-0036);
# at 80 um it put them, and the delay cells, in the rows beside the fence,
# where the global route overflowed (tile-cts-4). From here the fence is
# released, so that new cells may use its free half.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  puts "clock: fence [$region getName] released"
  odb::dbRegion_destroy $region
}
detailed_placement
foreach inst $::tile_clock_buffers {
  $inst setPlacementStatus FIRM
}

# The tree builder's own double-spacing rule on its upper nets is left
# off: after the tree the tile's global route did not converge with it and
# began to drop it on 25 nets (GRT-0273), and the trunk keeps its own rule.
# The tree builder takes net names as one string separated by blanks, and
# Tcl list quoting would hide names with brackets from it.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -buf_list $::env(TILE_TREE_BUFFERS) -clk_nets [join $tree_nets " "]]
puts "clock: [llength $tree_nets] nets for the tree builder"
