# HOLD BUFFER ROOM
# The half-density strip beside the SRAM pins only steers global placement.
# The row-end cells at the SRAM halo lie under it, which the legalizer refuses,
# so the strip goes before detailed placement.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
