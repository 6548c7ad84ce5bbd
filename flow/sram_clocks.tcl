# SRAM clock drivers, hung on the register tree of their own gated clock
# Each SRAM gets a buffer beside its clock pins, fed from the net above the
# nearest leaf buffer, so that it arrives with the registers it talks to.
# The buffer size is chosen to bring the SRAM's arrival nearest the mean
# arrival at those registers.
set block [ord::get_db_block]
estimate_parasitics -placement

proc tree_nets { root } {
  set nets [list $root]
  set leaves {}
  for { set n 0 } { $n < [llength $nets] } { incr n } {
    set net [lindex $nets $n]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [$master isSequential] || [$master isBlock] } {
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $nets
}

proc register_clock_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential] } {
      lappend pins [get_pins [$iterm getName]]
    }
  }
  return $pins
}

set buffer_sizes $::env(SRAM_CLOCK_BUFFERS)
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $::env(SRAM_MASTER) } {
    continue
  }
  set root [$block findNet [[odb::dbStringProperty_find $inst clock_net] getValue]]

  # Leaf nets of the tree, and the mean arrival at their registers
  set leaf_parents {}
  set total 0.0
  set count 0
  foreach net [tree_nets $root] {
    set pins [register_clock_pins $net]
    if { [llength $pins] == 0 } {
      continue
    }
    foreach pin $pins {
      set total [expr { $total + [get_property $pin arrival_max_rise] }]
      incr count
    }
    set driver [$net getFirstOutput]
    if { $driver != "NULL" && ![[[$driver getInst] getMaster] isSequential] } {
      foreach iterm [[$driver getInst] getITerms] {
        if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
          set input_net [$iterm getNet]
        }
      }
      lassign [[$driver getInst] getLocation] x y
      lappend leaf_parents [list $input_net $x $y]
    }
  }
  set target [expr { $total / $count }]

  # Feed point: the net above the leaf buffer nearest the clock pins
  set pin_box [[$inst findITerm [lindex $::env(SRAM_CLOCK_PINS) 0]] getBBox]
  set pin_x [$pin_box xMin]
  set pin_y [$pin_box yMin]
  set best ""
  foreach parent $leaf_parents {
    lassign $parent net x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $best == "" || $distance < [lindex $best 1] } {
      set best [list $net $distance]
    }
  }
  set feed [lindex $best 0]

  set name [$inst getName]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $buffer_sizes 0]] "${name}_clock_buffer"]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set clock_net [odb::dbNet_create $block "${name}_clock"]
  $clock_net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm connect $feed
    } elseif { [$iterm isOutputSignal] } {
      $iterm connect $clock_net
    }
  }
  foreach mterm_name $::env(SRAM_CLOCK_PINS) {
    [$inst findITerm $mterm_name] connect $clock_net
  }

  # Buffer size for the least difference from the registers' mean arrival
  set chosen ""
  foreach size $buffer_sizes {
    $buffer swapMaster [[ord::get_db] findMaster $size]
    estimate_parasitics -placement
    set arrival [get_property [get_pins "$name/[lindex $::env(SRAM_CLOCK_PINS) 0]"] arrival_max_rise]
    set difference [expr { abs($arrival - $target) }]
    if { $chosen == "" || $difference < [lindex $chosen 1] } {
      set chosen [list $size $difference $arrival]
    }
  }
  $buffer swapMaster [[ord::get_db] findMaster [lindex $chosen 0]]
  utl::report [format "SRAM clock %s: %s from %s, arrival %.1f against register mean %.1f ps" \
    $name [lindex $chosen 0] [$feed getName] [lindex $chosen 2] $target]
}
global_connect
estimate_parasitics -placement
