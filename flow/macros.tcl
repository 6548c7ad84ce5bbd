# SRAM pairs on the south edge, each output's pair at its centre from outputs.tcl
source $::env(LAYOUT_DIR)/outputs.tcl
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_width [expr { [ord::dbu_to_microns [$core xMax]] - $core_left }]
set site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]

set pairs [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $::env(SRAM_MASTER) } {
    continue
  }
  if { ![regexp $::env(SRAM_UNIT_PATTERN) [$inst getName] -> unit] } {
    utl::error FLW 901 "No output unit in the SRAM name [$inst getName]"
  }
  dict lappend pairs $unit [$inst getName]
}

# The west SRAM is mirrored, so that both pin edges face the channel.
set channel $::env(SRAM_CHANNEL)
dict for {unit names} $pairs {
  if { [llength $names] != 2 } {
    utl::error FLW 902 "Output $unit has [llength $names] SRAMs"
  }
  lassign [lsort -dictionary $names] west east
  set master [[$block findInst $west] getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set center [output_center $unit $core_left $core_width]
  set west_x [expr { $center - $channel / 2.0 - $width }]
  set west_x [expr { $core_left + round(($west_x - $core_left) / $site_width) * $site_width }]
  set east_x [expr { $west_x + $width + $channel }]
  set east_x [expr { $core_left + round(($east_x - $core_left) / $site_width) * $site_width }]
  place_macro -macro_name $west -location [list $west_x $core_bottom] -orientation MY -exact
  place_macro -macro_name $east -location [list $east_x $core_bottom] -orientation R0 -exact
  foreach name [list $west $east] {
    [$block findInst $name] setPlacementStatus LOCKED
  }

  # Rows under 14 um between a macro and the core edge would get no taps.
  set core_right [expr { $core_left + $core_width }]
  foreach gap [list [expr { $west_x - $core_left }] [expr { $core_right - $east_x - $width }]] {
    if { $gap > 0 && $gap < 14 } {
      utl::error FLW 903 [format "Output %d SRAMs leave a row of %.2f um at the core edge" $unit $gap]
    }
  }
  utl::report [format "Output %d SRAMs at x %.3f (MY) and %.3f (R0)" $unit $west_x $east_x]
}
