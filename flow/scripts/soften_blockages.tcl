# The legalizer treats a partial blockage as a hard one, so the density
# limits that guided global placement become soft blockages from here on.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    $blockage setSoft
    $blockage setMaxDensity 0
  }
}

# Repair buffers join no group, and an exclusive fence would push the ones
# on the arbiter loop outside it. The fence admits them from here on.
foreach region [[ord::get_db_block] getRegions] {
  $region setRegionType INCLUSIVE
}
