# Clock arrival of the port branches and the reset synchronizer
# Input port registers are clocked a little ahead of the mean arrival of all
# registers, from which the port budgets count, which takes that much off the
# hold repair on inputs with a 0 ps minimum delay. Sign-off holds every port
# register within 30 ps of the mean at every corner, so the lead is set at
# the slow corner, where arrivals are largest.
set block [ord::get_db_block]
set db [ord::get_db]
estimate_parasitics -placement

proc register_arrivals { nets } {
  set arrivals {}
  while { [llength $nets] > 0 } {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [$master isBlock] } {
        continue
      }
      if { [$master isSequential] && ![string match ICG* [$master getName]] } {
        lappend arrivals [get_property [get_pins [$iterm getName]] arrival_max_rise]
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $arrivals
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

proc all_register_mean {} {
  set port_net [[[ord::get_db_block] findBTerm $::env(CLOCK_PORT)] getNet]
  return [mean [register_arrivals [list $port_net]]]
}

# Reset synchronizer: a chain of buffers from the clock pin, long enough to
# reach the mean arrival. Its registers take clk alone, ahead of the mux.
set port_net [[$block findBTerm $::env(CLOCK_PORT)] getNet]
set reset_pins {}
foreach iterm [$port_net getITerms] {
  if { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential] } {
    lappend reset_pins $iterm
  }
}
if { [llength $reset_pins] > 0 } {
  set target [all_register_mean]
  set chain_net $port_net
  set stages 0
  lassign [[[lindex $reset_pins 0] getInst] getLocation] x y
  while { $stages < 40 } {
    set arrival [mean [lmap iterm $reset_pins { get_property [get_pins [$iterm getName]] arrival_max_rise }]]
    if { $arrival >= $target - 5 } {
      break
    }
    set buffer [odb::dbInst_create $block [$db findMaster $::env(CLOCK_DELAY_BUFFER)] clock_reset_delay_$stages]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set next_net [odb::dbNet_create $block clock_reset_delay_$stages]
    $next_net setSigType CLOCK
    foreach iterm [$buffer getITerms] {
      if { [$iterm isInputSignal] } {
        $iterm connect $chain_net
      } elseif { [$iterm isOutputSignal] } {
        $iterm connect $next_net
      }
    }
    foreach iterm $reset_pins {
      $iterm disconnect
      $iterm connect $next_net
    }
    set chain_net $next_net
    incr stages
    estimate_parasitics -placement
  }
  utl::report [format "Reset synchronizer clock: %d delay buffers, arrival %.1f against register mean %.1f ps" \
    $stages $arrival $target]
}

# Port branches, twice over, since the port registers move the mean
# themselves. Each takes the size that brings its registers nearest the lead.
set lead $::env(CLOCK_PORT_LEAD)
for { set pass 0 } { $pass < 2 } { incr pass } {
  set target [expr { [all_register_mean] - $lead }]
  foreach index {0 1 2 3} {
    set inst [$block findInst clock_port_branch_$index]
    set branch_net [[$inst findITerm Y] getNet]
    set best ""
    foreach size $::env(CLOCK_PORT_BRANCH_SIZES) {
      $inst swapMaster [$db findMaster $size]
      estimate_parasitics -placement
      set difference [expr { abs([mean [register_arrivals [list $branch_net]]] - $target) }]
      if { $best eq "" || $difference < [lindex $best 1] } {
        set best [list $size $difference]
      }
    }
    $inst swapMaster [$db findMaster [lindex $best 0]]
  }
  estimate_parasitics -placement
}
set all_mean [all_register_mean]
foreach index {0 1 2 3} {
  set inst [$block findInst clock_port_branch_$index]
  set arrivals [register_arrivals [list [[$inst findITerm Y] getNet]]]
  utl::report [format "Port branch %s: %s, %d registers, %.1f to %.1f ps against the mean %.1f ps" \
    [$inst getName] [[$inst getMaster] getName] [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $all_mean]
}
