# Rows around the SRAMs, end caps and taps
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y

# Short rows beside a macro get no taps from the command, so each row
# without one gets a tap at its middle.
set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tapped {}
foreach inst [$block getInsts] {
  if { [$inst getMaster] == $tap_master } {
    set box [$inst getBBox]
    lappend tapped [list [$box xMin] [$box yMin]]
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set covered 0
  foreach tap $tapped {
    lassign $tap x y
    if { $y == [$box yMin] && $x >= [$box xMin] && $x < [$box xMax] } {
      set covered 1
      break
    }
  }
  if { $covered } {
    continue
  }
  set site_width [[$row getSite] getWidth]
  set x [expr { [$box xMin] + ([$box dx] / 2 / $site_width) * $site_width }]
  set tap [odb::dbInst_create $block $tap_master "TAP_SHORT_ROW_$added"]
  $tap setOrient [$row getOrient]
  $tap setLocation $x [$box yMin]
  $tap setPlacementStatus LOCKED
  incr added
}
utl::report "Taps added in $added short rows"
