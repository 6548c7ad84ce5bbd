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

proc add_region { block name box insts } {
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  utl::report [format "Region %s: %d cells in %.1f x %.1f um" $name [llength $insts] \
    [ord::dbu_to_microns [expr { $x1 - $x0 }]] [ord::dbu_to_microns [expr { $y1 - $y0 }]]]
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
  add_region $block "output_$unit" $box [dict get $members "output_$unit"]
}

# The scheduling unit's height gives its cells the placement density, but
# leaves the north band to the slices.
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
set height [expr { $area / $::env(PLACE_DENSITY) / ($x1 - $x0) }]
set height [expr { min($height, [$core dy] - $::env(NORTH_BAND) * $um) }]
add_region $block scheduling [list $x0 [$core yMin] $x1 [expr { round([$core yMin] + $height) }]] \
  [dict get $members scheduling]

# Slices under their pins
add_region $block slices [list [$core xMin] [expr { [$core yMax] - round($::env(NORTH_BAND) * $um) }] \
  [$core xMax] [$core yMax]] [dict get $members slices]
