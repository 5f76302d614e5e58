# pin channel keep-outs
# Detailed placement takes a partial blockage for a full one and would empty the channels. Global
# placement has kept their density down, so the blockages turn soft from here on.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if { [$blockage getMaxDensity] < 100.0 } {
    $blockage setSoft
  }
}
