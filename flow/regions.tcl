# Placement regions: the slices in the north band, each output unit around its
# SRAM pair, and the scheduling unit between the pairs of outputs 1 and 2,
# reaching into the middle band.
# The regions are inclusive, so that repair buffers may sit in them too.
source $::env(LAYOUT_DIR)/cells.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set um [$block getDbUnitsPerMicron]

# SRAM pairs by output unit
set pairs [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $::env(SRAM_MASTER)
       && [regexp $::env(SRAM_UNIT_PATTERN) [$inst getName] -> unit] } {
    set box [$inst getBBox]
    if { [dict exists $pairs $unit] } {
      lassign [dict get $pairs $unit] x0 y0 x1 y1
      dict set pairs $unit [list [expr { min($x0, [$box xMin]) }] [expr { min($y0, [$box yMin]) }] \
        [expr { max($x1, [$box xMax]) }] [expr { max($y1, [$box yMax]) }]]
    } else {
      dict set pairs $unit [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# Members by unit: cells named by their unit, then the unnamed gates whose
# nets reach that unit alone, in three rounds. Every unit instance counts
# here, also those without a region. Nets of more than 32 pins (clock,
# reset, scan enable) do not count.
set unit_of [dict create]
foreach inst [$block getInsts] {
  set path {}
  foreach part [split [$inst getName] .] {
    lappend path $part
    if { [string match u_* $part] } {
      dict set unit_of $inst [join $path .]
      break
    }
  }
}
for { set round 0 } { $round < 3 } { incr round } {
  set found {}
  foreach inst [$block getInsts] {
    if { [dict exists $unit_of $inst] || [$inst isBlock] || [[$inst getMaster] getType] ne "CORE" } {
      continue
    }
    set seen {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32 } {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if { [dict exists $unit_of $other_inst] } {
          set unit [dict get $unit_of $other_inst]
        } else {
          set unit free
        }
        if { $unit ni $seen } {
          lappend seen $unit
        }
      }
      if { [llength [$net getBTerms]] > 0 } {
        lappend seen port
      }
    }
    set units [lsearch -all -inline -not $seen free]
    if { [llength $units] == 1 && $units ne "port" } {
      lappend found $inst [lindex $units 0]
    }
  }
  foreach {inst unit} $found {
    dict set unit_of $inst $unit
  }
}
set members [dict create]
dict for {inst unit} $unit_of {
  if { [string match $::env(OUTPUT_UNIT_MEMBERS) "$unit."] && [regexp $::env(SRAM_UNIT_PATTERN) $unit -> index] } {
    dict lappend members "output_$index" $inst
  } elseif { [string match $::env(SCHED_MEMBERS) "$unit."] } {
    dict lappend members scheduling $inst
  } elseif { [string match $::env(SLICE_MEMBERS) "$unit."] } {
    dict lappend members slices $inst
  }
}

proc add_region { block name boxes insts } {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  set sizes {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    lappend sizes [format "%.1f x %.1f um" [ord::dbu_to_microns [expr { $x1 - $x0 }]] \
      [ord::dbu_to_microns [expr { $y1 - $y0 }]]]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  utl::report "Region $name: [llength $insts] cells in [join $sizes { and }]"
}

# Output units reach 10 um beyond their SRAMs, and 2 um on the side of the scheduling unit.
set outer [expr { 10 * $um }]
set inner [expr { 2 * $um }]
set units [lsort -integer [dict keys $pairs]]
set middle [expr { [llength $units] / 2 }]
foreach unit $units {
  lassign [dict get $pairs $unit] x0 y0 x1 y1
  set west [expr { $unit == $middle ? $inner : $outer }]
  set east [expr { $unit == $middle - 1 ? $inner : $outer }]
  set box [list [expr { max([$core xMin], $x0 - $west) }] [$core yMin] \
    [expr { min([$core xMax], $x1 + $east) }] [expr { $y1 + 4 * $um }]]
  add_region $block "output_$unit" [list $box] [dict get $members "output_$unit"]
}

# The scheduling unit fills the gap between the pairs of outputs 1 and 2 up
# to the north band. Where that gap cannot hold its cells at the unit's
# density, the region widens in the middle band over the two pairs.
set west_pair [dict get $pairs [lindex $units [expr { $middle - 1 }]]]
set east_pair [dict get $pairs [lindex $units $middle]]
set x0 [expr { [lindex $west_pair 2] + $inner }]
set x1 [expr { [lindex $east_pair 0] - $inner }]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set area 0
foreach inst [dict get $members scheduling] {
  set master [$inst getMaster]
  set width [expr { [$master getWidth] + ([padded_master $master] ? 2 * $site_width : 0) }]
  set area [expr { $area + $width * [$master getHeight] }]
}
set needed [expr { $area / $::env(SCHED_DENSITY) }]
set band_bottom [expr { [$core yMax] - round($::env(NORTH_BAND) * $um) }]
set height [expr { min($needed / ($x1 - $x0), $band_bottom - [$core yMin]) }]
set boxes [list [list $x0 [$core yMin] $x1 [expr { round([$core yMin] + $height) }]]]
set shortfall [expr { $needed - ($x1 - $x0) * $height }]
set middle_bottom [expr { max([lindex $west_pair 3], [lindex $east_pair 3]) + 4 * $um }]
if { $shortfall > 0 && $middle_bottom < $band_bottom } {
  set middle_width [expr { ($x1 - $x0) + $shortfall / ($band_bottom - $middle_bottom) }]
  set center [expr { ($x0 + $x1) / 2 }]
  lappend boxes [list [expr { round($center - $middle_width / 2) }] $middle_bottom $x0 $band_bottom]
  lappend boxes [list $x1 $middle_bottom [expr { round($center + $middle_width / 2) }] $band_bottom]
}
add_region $block scheduling $boxes [dict get $members scheduling]

# Slices under their pins
add_region $block slices [list [list [$core xMin] $band_bottom [$core xMax] [$core yMax]]] \
  [dict get $members slices]
