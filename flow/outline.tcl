# Outline frozen at RTL freeze
source $::env(LAYOUT_DIR)/cells.tcl

set block [ord::get_db_block]
foreach lib [[ord::get_db] getLibs] {
  if { [set site [$lib findSite $::env(PLACE_SITE)]] != "NULL" } {
    break
  }
}
set site_width [$site getWidth]
set row_pair [expr { 2 * [$site getHeight] }]

# Whole sites and whole row pairs, so that both rails run along the edges
lassign $::env(OUTLINE_CORE_SIZE) core_width core_height
set core_width [expr { (([ord::microns_to_dbu $core_width] + $site_width - 1) / $site_width) * $site_width }]
set core_height [expr { (([ord::microns_to_dbu $core_height] + $row_pair - 1) / $row_pair) * $row_pair }]

# The margin is a whole number of rows and of M4 pitches, so that the SRAM pins
# at the south core edge fall on M4 tracks.
set margin [ord::microns_to_dbu 2.16]
set die_width [expr { $core_width + 2 * $margin }]
set die_height [expr { $core_height + 2 * $margin }]

lassign $::env(OUTLINE_DIE_SIZE) frozen_width frozen_height
if { $die_width != [ord::microns_to_dbu $frozen_width] || $die_height != [ord::microns_to_dbu $frozen_height] } {
  utl::error FLW 920 [format "Outline: core %s snaps to a die of %.3f x %.3f um, not the frozen %s um" \
    $::env(OUTLINE_CORE_SIZE) [ord::dbu_to_microns $die_width] [ord::dbu_to_microns $die_height] \
    $::env(OUTLINE_DIE_SIZE)]
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [ord::dbu_to_microns $die_width] [ord::dbu_to_microns $die_height]]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" [ord::dbu_to_microns $margin] [ord::dbu_to_microns $margin] \
  [ord::dbu_to_microns [expr { $margin + $core_width }]] [ord::dbu_to_microns [expr { $margin + $core_height }]]]
unset -nocomplain ::env(CORE_UTILIZATION)

# Utilization of the netlist in the frozen core
# Cells count as their scan twins, with the padding of both sides.
set site_area [expr { [ord::dbu_to_microns $site_width] * [ord::dbu_to_microns [$site getHeight]] }]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin $master]
  if { $twin != "NULL" } {
    set master $twin
  }
  set area [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  if { [padded_master $master] } {
    set area [expr { $area + 2 * $site_area }]
  }
  set cell_area [expr { $cell_area + $area }]
}
set core_area [expr { [ord::dbu_to_microns $core_width] * [ord::dbu_to_microns $core_height] }]

utl::report [format "Outline: die %s x %s um, core %.3f x %.3f um; cells %.1f um2 and macros %.1f um2 fill %.1f%%" \
  {*}[lrange $::env(DIE_AREA) 2 3] [ord::dbu_to_microns $core_width] [ord::dbu_to_microns $core_height] \
  $cell_area $macro_area [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]]
