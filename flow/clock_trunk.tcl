# Clock trunk, branches and taps above the leaf trees
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set core_left [$core xMin]
set core_width [expr { [$core xMax] - [$core xMin] }]
set core_middle [expr { ([$core yMin] + [$core yMax]) / 2 }]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc clock_input { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK" } {
      return $iterm
    }
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A} } {
      return $iterm
    }
  }
  return NULL
}

# Snapped to the rows, clear of the SRAMs and their halos
proc legal_location { x y } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site_width [$row getSpacing]
  set row_height [[$row getSite] getHeight]
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    set halo [expr { 2 * $row_height }]
    if { $x > [$box xMin] - $halo && $x < [$box xMax] + $halo
         && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo } {
      set y [expr { [$box yMax] + $halo }]
    }
  }
  set x [expr { [$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width }]
  set y [expr { [$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height }]
  return [list $x $y]
}

proc add_buffer { name master_name input_net x y } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $buffer setLocation {*}[legal_location $x $y]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm connect $input_net
    } elseif { [$iterm isOutputSignal] } {
      $iterm connect $net
    }
  }
  return $net
}

# Root: the clock mux's output net
set clock_port_net [[$block findBTerm $::env(CLOCK_PORT)] getNet]
set mux NULL
foreach iterm [$clock_port_net getITerms] {
  if { ![[[$iterm getInst] getMaster] isSequential] } {
    set mux [$iterm getInst]
  }
}
set root_net [output_net $mux]
set pin_box [[$block findBTerm $::env(CLOCK_PORT)] getBBox]
set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
$mux setLocation {*}[legal_location [$core xMin] $pin_y]
$mux swapMaster [$db findMaster [regsub {_[A-Z]+$} [[$mux getMaster] getName] _$::env(CLOCK_TRUNK_VT)]]

# Registers whose data pins the input ports reach
set port_registers [dict create]
set nets {}
foreach port [get_ports $::env(CLOCK_PORT_INPUTS)] {
  lappend nets [[$block findBTerm [get_full_name $port]] getNet]
}
set seen [dict create]
while { [llength $nets] > 0 } {
  set net [lindex $nets end]
  set nets [lrange $nets 0 end-1]
  if { $net == "NULL" || [dict exists $seen [$net getName]] } {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [[$inst getMaster] isSequential] } {
      dict set port_registers [$inst getName] 1
    } elseif { ![[$inst getMaster] isBlock] } {
      lappend nets [output_net $inst]
    }
  }
}

# Sinks of the root by column
set taps $::env(CLOCK_TAPS)
set column_width [expr { $core_width / $taps }]
set free_sinks [dict create]
set port_sinks [dict create]
set gates {}
foreach iterm [$root_net getITerms] {
  if { ![$iterm isInputSignal] } {
    continue
  }
  set inst [$iterm getInst]
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend gates $inst
    continue
  }
  lassign [$inst getLocation] x y
  set column [expr { min($taps - 1, max(0, int(($x - $core_left) / $column_width))) }]
  if { [dict exists $port_registers [$inst getName]] && $y > $core_middle } {
    dict lappend port_sinks $column $iterm
  } else {
    dict lappend free_sinks $column $iterm
  }
}

# Trunk from the west pin to the centre, and a branch over each output unit.
# A second trunk buffer at the centre feeds the port branches.
set centre_x [expr { $core_left + $core_width / 2 }]
set port_y [expr { $core_middle + 2 * $row_height }]
set west_net [add_buffer clock_trunk_west $::env(CLOCK_TRUNK_BUFFER) $root_net [$core xMin] $pin_y]
set centre_net [add_buffer clock_trunk_centre $::env(CLOCK_TRUNK_BUFFER) $west_net $centre_x $core_middle]
set port_centre_net [add_buffer clock_port_centre $::env(CLOCK_TRUNK_BUFFER) $west_net $centre_x $port_y]

# Halves between the centre and the branches keep each trunk wire under
# 85 um
set branch_feeds {}
set port_branch_feeds {}
foreach half {0 1} {
  set half_x [expr { $core_left + (2 * $half + 1) * $core_width / 4 }]
  set half_net [add_buffer clock_half_$half $::env(CLOCK_TRUNK_BUFFER) $centre_net $half_x $core_middle]
  set port_half_net [add_buffer clock_port_half_$half $::env(CLOCK_TRUNK_BUFFER) $port_centre_net $half_x $port_y]
  lappend branch_feeds $half_net $half_net
  lappend port_branch_feeds $port_half_net $port_half_net
}
set branch_nets {}
set port_branch_nets {}
foreach index {0 1 2 3} {
  set branch_x [expr { $core_left + (2 * $index + 1) * $core_width / 8 }]
  lappend branch_nets [add_buffer clock_branch_$index $::env(CLOCK_BRANCH_BUFFER) [lindex $branch_feeds $index] \
    $branch_x $core_middle]
  lappend port_branch_nets [add_buffer clock_port_branch_$index $::env(CLOCK_BRANCH_BUFFER) \
    [lindex $port_branch_feeds $index] $branch_x $port_y]
}

# A tap a column for the registers that take no input port
set tap_nets {}
for { set column 0 } { $column < $taps } { incr column } {
  set branch_net [lindex $branch_nets [expr { $column * 4 / $taps }]]
  set x [expr { $core_left + int(($column + 0.5) * $column_width) }]
  set tap_net [add_buffer clock_tap_$column $::env(CLOCK_TAP_BUFFER) $branch_net $x $core_middle]
  lappend tap_nets [$tap_net getName]
  foreach iterm [expr { [dict exists $free_sinks $column] ? [dict get $free_sinks $column] : {} }] {
    $iterm disconnect
    $iterm connect $tap_net
  }
}

# Input port registers of the north band have a tap of their own in each
# column and a single leaf level below it, built here from clusters of
# neighbours. The other registers' leaf trees have one or two levels.
set port_leaves 0
for { set column 0 } { $column < $taps } { incr column } {
  if { ![dict exists $port_sinks $column] } {
    continue
  }
  set x [expr { $core_left + int(($column + 0.5) * $column_width) }]
  set port_tap_net [add_buffer clock_port_tap_$column $::env(CLOCK_PORT_TAP_BUFFER) \
    [lindex $port_branch_nets [expr { $column * 4 / $taps }]] $x $port_y]
  set members {}
  foreach iterm [dict get $port_sinks $column] {
    lassign [[$iterm getInst] getLocation] x y
    lappend members [list 1 $x $y $iterm]
  }
  set members [lsort -integer -index 1 $members]
  if { [llength $members] > 0 } {
    set clusters [expr { ([llength $members] + $::env(CLOCK_PORT_CLUSTER) - 1) / $::env(CLOCK_PORT_CLUSTER) }]
    for { set n 0 } { $n < $clusters } { incr n } {
      set first [expr { $n * [llength $members] / $clusters }]
      set last [expr { ($n + 1) * [llength $members] / $clusters - 1 }]
      set cluster [lrange $members $first $last]
      set x [expr { [tcl::mathop::+ {*}[lmap member $cluster { lindex $member 1 }]] / [llength $cluster] }]
      set y [expr { [tcl::mathop::+ {*}[lmap member $cluster { lindex $member 2 }]] / [llength $cluster] }]
      set leaf_net [add_buffer clock_port_leaf_${column}_$port_leaves $::env(CLOCK_PORT_LEAF_BUFFER) $port_tap_net \
        $x $y]
      foreach member $cluster {
        set iterm [lindex $member 3]
        $iterm disconnect
        $iterm connect $leaf_net
      }
      incr port_leaves
    }
  }
}

# Each clock gate takes its clock from the centre, ahead of the branches
foreach gate $gates {
  set iterm [clock_input $gate]
  $iterm disconnect
  $iterm connect $centre_net
  lappend tap_nets [[output_net $gate] getName]
}

set free_count [llength [concat {*}[dict values $free_sinks]]]
set port_count [llength [concat {*}[dict values $port_sinks]]]
utl::report "Clock trunk: $taps taps for $free_count registers, $port_leaves port leaves for $port_count input port registers of the north band, [llength $gates] clock gates"

# The tree builder makes only the leaf trees below the taps and gates. The
# reset synchronizer's branch from the clock pin is made after the tree.
set ::env(CTS_ARGS) [concat [list -clk_nets $tap_nets] $::env(CLOCK_LEAF_ARGS)]
