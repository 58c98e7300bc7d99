# ============================================================================
# release_guides.tcl  Placement guides removed after global placement
# ============================================================================

# The guide regions only steer global placement. Repair and the tree add
# buffers that join no group, and the legalizer would push every one of them
# out of a region to the nearest free row, often a channel 500 um away.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  if {[string match east_strip_* [$group getName]]} {
    odb::dbGroup_destroy $group
  }
}
foreach region [$block getRegions] {
  if {[string match east_strip_* [$region getName]]} {
    odb::dbRegion_destroy $region
  }
}
