# Puts the partition abstract of PART_LEF in place of the one that the
# routed tile was built with, before a repair round against new partition
# views. The tile database keeps a copy of each macro's abstract, and the
# detailed router and sign-off's macro check read that copy, so a partition
# routed again must replace it. The LEF is read as a library of its own
# name (a library named attn_part already holds the old abstract), each
# partition instance takes the new master, whose pins must match, and the
# old master is removed.
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT).odb
set db [ord::get_db]
set block [ord::get_db_block]
set name $::env(PART_MASTER)

set old [$db findMaster $name]
if {$old eq "NULL"} {
  utl::error FLW 980 "no master $name in the tile database"
}
set libs_before [llength [$db getLibs]]
read_lef $::env(PART_LEF)
if {[llength [$db getLibs]] != $libs_before + 1} {
  utl::error FLW 981 "$::env(PART_LEF) was not read as a library of its own"
}
set new [[lindex [$db getLibs] end] findMaster $name]
if {$new eq "NULL"} {
  utl::error FLW 982 "$::env(PART_LEF) has no macro $name"
}

proc obstruction_text {master} {
  set boxes {}
  foreach box [$master getObstructions] {
    lappend boxes [format "%s %d %d %d %d" [[$box getTechLayer] getName] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $boxes]
}
# The tile's wires end on the old pin shapes, so the new abstract must have
# the same pins in the same places.
proc pin_text {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [format "%s %s %d %d %d %d" [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}
if {[pin_text $old] ne [pin_text $new] || [$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
  utl::error FLW 987 "the pins or the outline of $name in $::env(PART_LEF) differ from those in the tile database"
}
set old_boxes [obstruction_text $old]
set new_boxes [obstruction_text $new]
set old_raw [lmap box $old_boxes {split $box}]
set new_raw [lmap box $new_boxes {split $box}]

set swapped 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $old} {
    continue
  }
  if {![$inst swapMaster $new]} {
    utl::error FLW 983 "[$inst getName] does not take the new $name abstract (pins differ)"
  }
  incr swapped
}
if {$swapped == 0} {
  utl::error FLW 984 "no instance of $name"
}
odb::dbMaster_destroy $old
if {[$db findMaster $name] ne $new} {
  utl::error FLW 985 "the old $name abstract is still found"
}

set changed 0
foreach a $old_boxes b $new_boxes {
  if {$a ne $b} {
    puts "part master: obstruction $a -> $b"
    incr changed
  }
}
puts "part master: $swapped instances of $name take [file tail $::env(PART_LEF)], $changed of [llength $new_boxes] obstructions changed"

# Tile wires that come closer than PART_MASTER_SPACING (um) to a new
# obstruction, and closer to it than to the old ones, were legal against
# the old abstract only: their nets are written to 6_0_eco_master_nets.txt,
# whose nets the repair round routes again. The tile of tile-eco-4 had M2
# and M3 wires 60 to 78 nm inside the north partitions' south edges, where
# the old abstract left the edge free. Wires on the partition pins lie in
# both boxes and stay.
set units [$block getDbUnitsPerMicron]
set spacing_um [expr {[info exists ::env(PART_MASTER_SPACING)] ? $::env(PART_MASTER_SPACING) : 0.1}]
set spacing [expr {round($spacing_um * $units)}]
set width [$new getWidth]
set height [$new getHeight]
# boxes of one instance in the tile's coordinates, by layer
proc placed_boxes {inst raw width height} {
  # the lower left corner of the placed outline; a mirrored master's
  # coordinates count from the other side
  set outline [$inst getBBox]
  set ox [$outline xMin]
  set oy [$outline yMin]
  set orient [$inst getOrient]
  set placed [dict create]
  foreach box $raw {
    lassign $box layer x0 y0 x1 y1
    switch $orient {
      R0 { }
      MY { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
      MX { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
      R180 {
        lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
        lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
      }
      default { utl::error FLW 986 "[$inst getName] has orientation $orient, which this script does not place" }
    }
    dict lappend placed $layer [list [expr {$ox + $x0}] [expr {$oy + $y0}] [expr {$ox + $x1}] [expr {$oy + $y1}]]
  }
  return $placed
}
set areas [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $new} {
    continue
  }
  set old_placed [placed_boxes $inst $old_raw $width $height]
  dict for {layer boxes} [placed_boxes $inst $new_raw $width $height] {
    set before [expr {[dict exists $old_placed $layer] ? [dict get $old_placed $layer] : {}}]
    foreach box $boxes {
      dict lappend areas $layer [list {*}$box $before [$inst getName]]
    }
  }
}
# distance between two boxes, the larger of the gaps in x and in y
proc gap {x0 y0 x1 y1 box} {
  lassign $box bx0 by0 bx1 by1
  return [expr {max(0, $bx0 - $x1, $x0 - $bx1, $by0 - $y1, $y0 - $by1)}]
}
set reached [dict create]
set hits 0
set path [odb::new_dbWirePath]
set shape [odb::new_dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  set walker [odb::new_dbWirePathItr]
  $walker begin $wire
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $shape]} {
      set piece [$shape cget -shape]
      if {[$piece isVia]} {
        continue
      }
      set layer [[$piece getTechLayer] getName]
      if {![dict exists $areas $layer]} {
        continue
      }
      foreach area [dict get $areas $layer] {
        lassign $area x0 y0 x1 y1 before inst
        set px0 [$piece xMin]
        set py0 [$piece yMin]
        set px1 [$piece xMax]
        set py1 [$piece yMax]
        set now [gap $px0 $py0 $px1 $py1 [list $x0 $y0 $x1 $y1]]
        if {$now >= $spacing} {
          continue
        }
        set was [expr {$spacing + 1}]
        foreach box $before {
          set was [expr {min($was, [gap $px0 $py0 $px1 $py1 $box])}]
        }
        if {$now < $was} {
          incr hits
          dict set reached [$net getName] $inst
          if {$hits <= 20} {
            puts "part master: [$net getName] $layer [$piece xMin] [$piece yMin] [$piece xMax] [$piece yMax] reaches $inst"
          }
        }
      }
    }
  }
  odb::delete_dbWirePathItr $walker
}
set out [open $::env(RESULTS_DIR)/6_0_eco_master_nets.txt w]
foreach name [dict keys $reached] {
  puts $out $name
}
close $out
puts "part master: $hits wire pieces of [dict size $reached] nets within [expr {$spacing / double($units)}] um of the new obstructions, listed in 6_0_eco_master_nets.txt"
write_db $::env(RESULTS_DIR)/$::env(ECO_INPUT).odb
