# Centre of output o on the south edge. Outputs sit at (2o+1)W/8, and the
# two middle outputs each move SRAM_MIDDLE_SPREAD um outward from there, so that the
# scheduling unit between them needs no wings over their SRAM pairs.
proc output_center { o core_left core_width } {
  set center [expr { $core_left + (2 * $o + 1) * $core_width / 8.0 }]
  set spread [expr { [info exists ::env(SRAM_MIDDLE_SPREAD)] ? $::env(SRAM_MIDDLE_SPREAD) : 0 }]
  if { $o == 1 } {
    set center [expr { $center - $spread }]
  } elseif { $o == 2 } {
    set center [expr { $center + $spread }]
  }
  return $center
}
