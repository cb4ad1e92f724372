# ============================================================================
# release_regions.tcl
# Release of the placement regions before legalization
# ============================================================================

# The regions of regions.tcl have placed their units in global placement.
# The legalizer would keep every other cell out of them, repair buffers on
# the units' own nets too, so they are removed here.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} { odb::dbRegion_destroy $region }
}
foreach region [$block getRegions] { odb::dbRegion_destroy $region }
utl::info FLW 953 "placement regions released"
