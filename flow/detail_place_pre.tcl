source $::env(LAYOUT_DIR)/padding.tcl

# The regions have done their work in global placement. Cells made after it
# (repair, clock and hold buffers) join no region, and legalization would
# push them out of every region, far from their loads, so the regions go.
set block [ord::get_db_block]
set removed 0
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  incr removed
}
utl::report "Removed $removed placement regions before legalization"
