# Power grid: M1 and M2 rails, M5 straps, and an M8 and M9 mesh with the block pins on M9
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The stacks from M5 to M8 cross M6 and M7 in one cut, midway between two
# reserved tracks, so they leave every reserved track empty. Strap pitches and
# spacings are whole multiples of four tracks for that.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
proc free_track_phase { layer_name axis } {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
  set positions [expr { $axis == "x" ? [$grid getGridX] : [$grid getGridY] }]
  set first [ord::dbu_to_microns [lindex $positions 0]]
  set pitch [expr { [ord::dbu_to_microns [lindex $positions 1]] - $first }]
  return [list [expr { $first + 2 * $pitch }] [expr { 4 * $pitch }]]
}
lassign [free_track_phase M7 x] m7_free m7_period
lassign [free_track_phase M6 y] m6_free m6_period
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]

# M5 straps, a pair every 21 periods of M7. Offsets give the first strap's centre.
set m5_width 0.12
set m5_pitch [expr { 21 * $m7_period }]
set m5_center [expr { $m7_free + ceil(($core_left + 1.0 - $m7_free) / $m7_period) * $m7_period }]
set m5_offset [expr { $m5_center - $core_left }]
set m5_spacing [expr { $m7_period - $m5_width }]

# M8 straps, a pair every 24 periods of M6
set m8_width 1.6
set m8_pitch [expr { 24 * $m6_period }]
set m8_center [expr { $m6_free + ceil(($core_bottom + 1.0 - $m6_free) / $m6_period) * $m6_period }]
set m8_spacing [expr { 11 * $m6_period - $m8_width }]

# An M8 strap across the edge of an SRAM or of its halo meets the M5 straps
# that end there only in part, and pdngen centres that stack on the part, off
# the strap's centre line and on a reserved M6 track. So the straps move up
# by whole M6 periods until none crosses such an edge.
set sram_halo 1.0
set core_top [ord::dbu_to_microns [$core yMax]]
set sram_edges {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $::env(SRAM_MASTER) } {
    continue
  }
  set bottom [ord::dbu_to_microns [[$inst getBBox] yMin]]
  set top [ord::dbu_to_microns [[$inst getBBox] yMax]]
  foreach edge [list [expr { $bottom - $sram_halo }] $bottom $top [expr { $top + $sram_halo }]] {
    if { $edge > $core_bottom && $edge < $core_top } {
      lappend sram_edges $edge
    }
  }
}
for { set shift 0 } { $shift < 24 } { incr shift } {
  set m8_first [expr { $m8_center + $shift * $m6_period }]
  set crossed 0
  for { set center $m8_first } { $center < $core_top } { set center [expr { $center + $m8_pitch }] } {
    foreach strap [list $center [expr { $center + $m8_spacing + $m8_width }]] {
      foreach edge $sram_edges {
        if { abs($edge - $strap) < $m8_width / 2 } {
          set crossed 1
        }
      }
    }
  }
  if { !$crossed } {
    break
  }
}
if { $crossed } {
  error "no M8 strap offset clears the SRAM edges"
}
utl::report "M8 straps moved up by $shift M6 periods, clear of [llength $sram_edges] SRAM edges"
set m8_offset [expr { $m8_first - $core_bottom }]

set m9_width 1.6
set m9_pitch [expr { 2 * $m5_pitch }]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
  -offset $m5_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch \
  -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing 2.0 -pitch $m9_pitch \
  -offset [expr { $m9_pitch / 4 }]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -max_rows 1 -max_columns 1
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAMs: M5 straps across each SRAM, a pair every four periods of M7, join
# its M4 supply pins and rise to M8. Each SRAM draws about 3.6 mA, and the
# core straps alone cross it once or twice, which left 8.5% of drop at it.
set sram_pitch [expr { 4 * $m7_period }]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $::env(SRAM_MASTER) } {
    continue
  }
  set sram_left [ord::dbu_to_microns [[$inst getBBox] xMin]]
  set first [expr { $m7_free + ceil(($sram_left + 0.3 - $m7_free) / $m7_period) * $m7_period }]
  set grid sram_[$inst getId]

  # The grid takes a pattern, and the name holds brackets
  regsub -all {[][\\.*+?(){}^$|]} [$inst getName] {\\&} pattern
  define_pdn_grid -name $grid -voltage_domains CORE -macro -instances [list "^$pattern\$"] \
    -halo [lrepeat 4 $sram_halo]
  add_pdn_stripe -grid $grid -layer M5 -width $m5_width -spacing $m5_spacing -pitch $sram_pitch \
    -offset [expr { $first - $sram_left }]
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M8} -max_rows 1 -max_columns 1
}
