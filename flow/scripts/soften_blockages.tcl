# The legalizer treats a partial blockage as a hard one, so the density
# limits that guided global placement become soft blockages from here on.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    $blockage setSoft
    $blockage setMaxDensity 0
  }
}

# Repair buffers join no group, and an exclusive fence would push the ones
# on the arbiter loop outside it. The fence admits them from here on, and
# every cell that repair has put inside it joins its group, since the
# legalizer moves a cell that is not a member out of a region of any type.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  $region setRegionType INCLUSIVE
  set group [lindex [$region getGroups] 0]
  set joined 0
  foreach box [$region getBoundaries] {
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
        continue
      }
      lassign [$inst getLocation] x y
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
        incr joined
      }
    }
  }
  puts "fence: $joined cells inside region [$region getName] joined its group"
}
