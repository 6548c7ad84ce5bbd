# Outline from the measured cell area
source $::env(LAYOUT_DIR)/cells.tcl

set block [ord::get_db_block]
foreach lib [[ord::get_db] getLibs] {
  if { [set site [$lib findSite $::env(PLACE_SITE)]] != "NULL" } {
    break
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# Cells count as their scan twins, with the padding of both sides.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  set twin [scan_twin $master]
  if { $twin != "NULL" } {
    set master $twin
    set area [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  }
  if { [padded_master $master] } {
    set area [expr { $area + 2 * $site_width * $row_height }]
  }
  set cell_area [expr { $cell_area + $area }]
}

set core_area [expr { ($cell_area + $macro_area) / ($::env(FLOORPLAN_UTILIZATION) / 100.0) }]
set core_height [expr { sqrt($core_area / $::env(FLOORPLAN_ASPECT)) }]
set core_width [expr { $core_area / $core_height }]

# Whole row pairs, so that both rails run along the edges
set row_pair [expr { 2 * $row_height }]
set core_height [expr { ceil($core_height / $row_pair) * $row_pair }]
set core_width [expr { ceil($core_width / $site_width) * $site_width }]

# The margin is a whole number of rows and of M4 pitches, so that the SRAM pins
# at the south core edge fall on M4 tracks.
set margin 2.16
set die_width [expr { $core_width + 2 * $margin }]
set die_height [expr { $core_height + 2 * $margin }]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $margin + $core_width }] [expr { $margin + $core_height }]]
unset -nocomplain ::env(CORE_UTILIZATION)

utl::report [format "Outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um at %s%%" \
  $cell_area $macro_area $core_width $core_height $::env(FLOORPLAN_UTILIZATION)]
