# The legalizer treats a partial blockage as a hard one, so the density
# limits that guided global placement become soft blockages from here on.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    $blockage setSoft
    $blockage setMaxDensity 0
  }
}
