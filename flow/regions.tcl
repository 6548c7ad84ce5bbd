# Placement regions: the slices in the north band, each output unit in its
# SRAM channel, the scheduling unit between the pairs of outputs 1 and 2,
# reaching into the middle band, and the management unit at the west end.
# The global placer keeps every other cell out of a region, so a region is
# only as large as its members need. The regions come off before
# legalization.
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
  } elseif { [string match $::env(MGMT_MEMBERS) "$unit."] } {
    dict lappend members management $inst
  }
}
dict set members chain_registers {}
foreach inst [$block getInsts] {
  if { [string match $::env(CHAIN_REGISTER_MEMBERS) [$inst getName]] } {
    dict lappend members chain_registers $inst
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

proc cell_area { insts } {
  set site_width [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
  set area 0
  foreach inst $insts {
    set master [$inst getMaster]
    if { [$master isBlock] } {
      continue
    }
    set width [expr { [$master getWidth] + ([padded_master $master] ? 2 * $site_width : 0) }]
    set area [expr { $area + $width * [$master getHeight] }]
  }
  return $area
}

# Output units fill the channel between their SRAMs and a cap over the pair,
# as high as their cells need at OUTPUT_DENSITY. Cells beside a pair would
# reach the SRAM pins in the channel under the SRAM, where only M6 runs east
# and west.
# The rows stop 1 um short of each SRAM
set halo [expr { 1 * $um }]
set inner [expr { 2 * $um }]
set units [lsort -integer [dict keys $pairs]]
set middle [expr { [llength $units] / 2 }]
set sram_top 0
dict for {unit box} $pairs {
  set sram_top [expr { max($sram_top, [lindex $box 3]) }]
}
set south_blocked {}
set output_top [dict create]
set output_left [dict create]
foreach unit $units {
  lassign [dict get $pairs $unit] x0 y0 x1 y1
  set insts [dict get $members "output_$unit"]
  set srams {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq $::env(SRAM_MASTER)
         && [regexp $::env(SRAM_UNIT_PATTERN) [$inst getName] -> index] && $index == $unit } {
      lappend srams [$inst getBBox]
    }
  }
  lassign [lsort -command { apply { {a b} { expr { [$a xMin] - [$b xMin] } } } } $srams] west east
  set channel [list [$west xMax] [$core yMin] [$east xMin] $y1]
  set channel_area [expr { ([$east xMin] - [$west xMax] - 2 * $halo) * ($y1 - [$core yMin]) }]
  set cap_width [expr { $x1 - $x0 + 2 * $halo }]
  set cap [expr { max(4 * $um, ([cell_area $insts] / $::env(OUTPUT_DENSITY) - $channel_area) / $cap_width) }]
  set cap [expr { round($cap) }]
  add_region $block "output_$unit" [list $channel [list [expr { $x0 - $halo }] $y1 \
    [expr { $x1 + $halo }] [expr { $y1 + $cap }]]] $insts
  lappend south_blocked [list $x0 $x1]
  dict set output_top $unit [expr { $y1 + $cap }]
  dict set output_left $unit [expr { $x0 - $halo }]
}

# The scheduling unit fills the gap between the pairs of outputs 1 and 2 up
# to the north band. Where that gap cannot hold its cells at the unit's
# density, the region widens in the middle band over the two pairs.
set west_pair [dict get $pairs [lindex $units [expr { $middle - 1 }]]]
set east_pair [dict get $pairs [lindex $units $middle]]
set x0 [expr { [lindex $west_pair 2] + $inner }]
set x1 [expr { [lindex $east_pair 0] - $inner }]
set needed [expr { [cell_area [dict get $members scheduling]] / $::env(SCHED_DENSITY) }]
set band_bottom [expr { [$core yMax] - round($::env(NORTH_BAND) * $um) }]

# The unit stops SCHED_GAP um below the north band. The slices over it keep
# that strip for their gates outside any region and for their mux groups,
# which no region would let in.
set sched_top [expr { $band_bottom - round($::env(SCHED_GAP) * $um) }]
set height [expr { min($needed / ($x1 - $x0), $sched_top - [$core yMin]) }]
set boxes [list [list $x0 [$core yMin] $x1 [expr { round([$core yMin] + $height) }]]]
set shortfall [expr { $needed - ($x1 - $x0) * $height }]
set middle_bottom [expr { max([dict get $output_top [lindex $units [expr { $middle - 1 }]]], \
  [dict get $output_top [lindex $units $middle]]) }]
if { $shortfall > 0 && $middle_bottom < $sched_top } {
  utl::warn FLW 913 [format "The scheduling unit needs %.0f um2 more than the gap between the pairs holds, so its region gets wings over them" \
    [expr { $shortfall / double($um * $um) }]]
  set middle_width [expr { ($x1 - $x0) + $shortfall / ($sched_top - $middle_bottom) }]
  set center [expr { ($x0 + $x1) / 2 }]
  lappend boxes [list [expr { round($center - $middle_width / 2) }] $middle_bottom $x0 $sched_top]
  lappend boxes [list $x1 $middle_bottom [expr { round($center + $middle_width / 2) }] $sched_top]
}
add_region $block scheduling $boxes [dict get $members scheduling]
set sched_south [lindex $boxes 0]

# Far chain registers in a strip along the bottom of the middle band, on
# either side of the scheduling unit and within the middle half of the row.
# Each register takes the strip on the side of the output that it feeds.
# Each strip is as high as its registers need at CHAIN_REGISTER_DENSITY,
# since no other cell may be placed in a region.
set quarter [expr { ([$core xMax] - [$core xMin]) / 4 }]
set bar_left $x0
set bar_right $x1
foreach box $boxes {
  set bar_left [expr { min($bar_left, [lindex $box 0]) }]
  set bar_right [expr { max($bar_right, [lindex $box 2]) }]
}
set east_registers {}
set west_registers {}
foreach inst [dict get $members chain_registers] {
  if { ![regexp {g_output\\?\[([0-9]+)\\?\]} [$inst getName] -> output] } {
    utl::error FLW 911 "No output in the chain register name [$inst getName]"
  }
  if { $output >= $middle } {
    lappend east_registers $inst
  } else {
    lappend west_registers $inst
  }
}
if { [llength $east_registers] == 0 || [llength $east_registers] != [llength $west_registers] } {
  utl::error FLW 912 "Chain registers split [llength $west_registers] west and [llength $east_registers] east"
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set west_width [expr { $bar_left - ([$core xMin] + $quarter) }]
set strip [expr { [cell_area $west_registers] / $::env(CHAIN_REGISTER_DENSITY) / $west_width }]
set strip [expr { int(ceil($strip / $row_height)) * $row_height }]
add_region $block chain_registers_west [list [list [expr { round([$core xMin] + $quarter) }] \
  $middle_bottom $bar_left [expr { $middle_bottom + $strip }]]] $west_registers
set east_width [expr { [$core xMax] - $quarter - $bar_right }]
set strip [expr { [cell_area $east_registers] / $::env(CHAIN_REGISTER_DENSITY) / $east_width }]
set strip [expr { int(ceil($strip / $row_height)) * $row_height }]
add_region $block chain_registers_east [list [list $bar_right $middle_bottom \
  [expr { round([$core xMax] - $quarter) }] [expr { $middle_bottom + $strip }]]] $east_registers

# Management unit at the west end of the middle band, beside and over the
# cap of output 0
set first [lindex $units 0]
set cap_left [dict get $output_left $first]
set cap_top [dict get $output_top $first]
set beside [expr { ($cap_left - [$core xMin]) * ($cap_top - $sram_top) }]
set needed [expr { [cell_area [dict get $members management]] / $::env(MGMT_DENSITY) - $beside }]
set width [expr { round(max($cap_left - [$core xMin], $needed / ($band_bottom - $cap_top))) }]
add_region $block management [list [list [$core xMin] $sram_top $cap_left $cap_top] \
  [list [$core xMin] $cap_top [expr { [$core xMin] + $width }] $band_bottom]] \
  [dict get $members management]

# Slices under their pins
add_region $block slices [list [list [$core xMin] $band_bottom [$core xMax] [$core yMax]]] \
  [dict get $members slices]

# Nothing else is placed beside the SRAM pairs below their tops. The
# blockages are soft, since the taps and end caps lie under them, and they
# come off again before the fill.
lappend south_blocked [list [lindex $sched_south 0] [lindex $sched_south 2]]
set south_blocked [lsort -integer -index 0 $south_blocked]
set x [$core xMin]
set blocked 0
foreach span [concat $south_blocked [list [list [$core xMax] [$core xMax]]]] {
  lassign $span x0 x1
  if { $x0 > $x } {
    set blockage [odb::dbBlockage_create $block $x [$core yMin] $x0 $sram_top]
    $blockage setSoft
    incr blocked [expr { $x0 - $x }]
  }
  set x [expr { max($x, $x1) }]
}
utl::report [format "South band blocked over %.1f um beside the SRAM pairs" [ord::dbu_to_microns $blocked]]
