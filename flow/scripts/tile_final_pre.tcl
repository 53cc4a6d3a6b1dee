# Before the final report of the tile.
source [file join [file dirname [info script]] tile_layer_rc.tcl]

# The clock balance's delay cells are held with dont_touch as soon as they
# are made, and global_connect passes over cells that are held, so their
# supply pins stayed on no net (sign-off's grid check, tile-route-2). The
# cells sit on the rows, whose rails reach their pins. Every cell whose
# supply pin has no net at this point is joined to the supply of its pin's
# kind: the fill cells too, which the final report's global_connect would
# join anyway, and the held cells, which are released for it and held again.
set block [ord::get_db_block]
set supplies [dict create POWER [$block findNet VDD] GROUND [$block findNet VSS]]
set joined 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {![dict exists $supplies $kind] || [$iterm getNet] ne "NULL"} {
      continue
    }
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm connect [dict get $supplies $kind]
    $inst setDoNotTouch $held
    incr joined
  }
}
puts "final: $joined supply pins joined to their nets"
