# The placement blockages beside the SRAM pairs would leave rows unfilled.
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
  incr removed
}
utl::report "Removed $removed placement blockages before the fill"
