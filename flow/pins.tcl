# Port pins: ingress on the north edge, egress on the south, clock, reset and scan on the west
source $::env(LAYOUT_DIR)/outputs.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_top [ord::dbu_to_microns [$die yMax]]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_width [expr { [ord::dbu_to_microns [$core xMax]] - $core_left }]
set core_height [expr { [ord::dbu_to_microns [$core yMax]] - $core_bottom }]

proc tracks { layer_name axis low high } {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
  set positions {}
  foreach position [expr { $axis == "x" ? [$grid getGridX] : [$grid getGridY] }] {
    set position [ord::dbu_to_microns $position]
    if { $position >= $low && $position < $high } {
      lappend positions $position
    }
  }
  return $positions
}

# Slots over an edge span: every other M5 track, and M3 tracks in the gaps
# where the pins do not fit on M5 alone.
proc edge_slots { count low high } {
  set m5 {}
  foreach x [tracks M5 x $low $high] {
    if { [llength $m5] == 0 || $x - [lindex $m5 end 1] > 0.09 } {
      lappend m5 [list M5 $x]
    }
  }
  set spare [expr { $count - [llength $m5] }]
  if { $spare <= 0 } {
    set start [expr { -$spare / 2 }]
    return [lrange $m5 $start [expr { $start + $count - 1 }]]
  }
  set m3_tracks [tracks M3 x $low $high]
  set gaps [expr { [llength $m5] - 1 }]
  set slots $m5
  for { set n 0 } { $n < $spare } { incr n } {
    set gap [expr { int(($n + 0.5) * $gaps / $spare) }]
    set middle [expr { ([lindex $m5 $gap 1] + [lindex $m5 [expr { $gap + 1 }] 1]) / 2 }]
    set best ""
    foreach x $m3_tracks {
      if { $best == "" || abs($x - $middle) < abs($best - $middle) } {
        set best $x
      }
    }
    lappend slots [list M3 $best]
  }
  return [lsort -real -index 1 $slots]
}

proc place_row { names low high y } {
  foreach name $names slot [edge_slots [llength $names] $low $high] {
    lassign $slot layer x
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
  }
}

# North edge, one group per input, input 0 at the west end
set group_width [expr { $core_width / 64.0 }]
for { set i 0 } { $i < 64 } { incr i } {
  set names {}
  if { $i == 32 } {
    lappend names ing_ready
  }
  for { set bit 0 } { $bit < 64 } { incr bit } {
    lappend names "ing_data\[[expr { 64 * $i + $bit }]\]"
  }
  lappend names "ing_valid\[$i\]" "ing_sop\[$i\]" "ing_eop\[$i\]" "req_valid\[$i\]"
  lappend names "req_port\[[expr { 2 * $i }]\]" "req_port\[[expr { 2 * $i + 1 }]\]"
  if { $i == 0 } {
    lappend names req_mgmt
  }
  lappend names "gnt_valid\[$i\]"
  lappend names "gnt_port\[[expr { 2 * $i }]\]" "gnt_port\[[expr { 2 * $i + 1 }]\]"
  if { $i == 0 } {
    lappend names gnt_mgmt
  }
  lappend names "ing_credit\[$i\]"
  set low [expr { $core_left + $i * $group_width }]
  place_row $names $low [expr { $low + $group_width }] $die_top
}

# South edge, each output over the channel between its SRAMs
set channel $::env(SRAM_CHANNEL)
for { set o 0 } { $o < 4 } { incr o } {
  set names {}
  for { set bit 0 } { $bit < 64 } { incr bit } {
    lappend names "egr_data\[[expr { 64 * $o + $bit }]\]"
  }
  lappend names "egr_valid\[$o\]" "egr_sop\[$o\]" "egr_eop\[$o\]"
  if { $o == 0 } {
    lappend names egr_mgmt
  }
  lappend names "egr_credit\[$o\]"
  set center [output_center $o $core_left $core_width]
  place_row $names [expr { $center - $channel / 2.0 }] [expr { $center + $channel / 2.0 }] 0
}
place_row egr_ready [expr { $core_left + $core_width / 2.0 - 1 }] \
  [expr { $core_left + $core_width / 2.0 + 1 }] 0

# West edge: clock and mode pins at the middle, each chain's pins beside its strip
set middle [expr { $core_bottom + $core_height / 2.0 }]
set west_tracks [tracks M4 y [expr { $middle - 1 }] [expr { $middle + 1 }]]
set center_track [expr { [llength $west_tracks] / 2 }]
foreach name {test_mode rst_n clk scan_clk scan_en} offset {-8 -4 0 4 8} {
  place_pin -pin_name $name -layer M4 -force_to_die_boundary \
    -location [list 0 [lindex $west_tracks [expr { $center_track + $offset }]]]
}
set chains $::env(SCAN_CHAINS)
for { set k 0 } { $k < $chains } { incr k } {
  set y [expr { $core_bottom + ($k + 0.5) * $core_height / $chains }]
  set near [tracks M4 y [expr { $y - 0.5 }] [expr { $y + 0.5 }]]
  set center_track [expr { [llength $near] / 2 }]
  place_pin -pin_name "scan_in\[$k\]" -layer M4 -force_to_die_boundary \
    -location [list 0 [lindex $near [expr { $center_track - 2 }]]]
  place_pin -pin_name "scan_out\[$k\]" -layer M4 -force_to_die_boundary \
    -location [list 0 [lindex $near [expr { $center_track + 2 }]]]
}
