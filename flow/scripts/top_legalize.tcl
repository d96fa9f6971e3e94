# LEGALIZATION
# Repair puts buffers of a net that crosses a slice down over the slice, up to
# 100 um from the nearest row, beyond the legalizer's default reach of 500 sites
# and 100 rows. The channel blockages are soft once global placement is done,
# because the placement check rejects the channels' tap cells under a hard one,
# so each legalization hardens them for its own run. Soft, they had let buffers
# over the slices land in the column channels and join across the slices, where
# no horizontal layer is free.
if {[info commands ::stock_detailed_placement] eq ""} {
  rename ::detailed_placement ::stock_detailed_placement
  proc ::detailed_placement {args} {
    set block [ord::get_db_block]
    set hard {}
    foreach blockage [$block getBlockages] {
      if {[$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend hard [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set failed [catch {::stock_detailed_placement -max_displacement {4000 800} {*}$args} message]
    foreach blockage $hard {
      odb::dbBlockage_destroy $blockage
    }
    if {$failed} {
      error $message
    }
  }
}
