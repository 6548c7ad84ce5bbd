# Clock nets above the last buffer level, which drive a buffer, an inverter,
# a clock gate or the clock mux rather than registers and SRAMs alone
proc upper_clock_nets { ports } {
  set block [ord::get_db_block]
  set queue {}
  foreach port $ports {
    set net [[$block findBTerm $port] getNet]
    if { $net != "NULL" } {
      lappend queue $net
    }
  }
  set seen [dict create]
  set upper {}
  while { [llength $queue] > 0 } {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    set passes 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [$master isBlock] || [string match DFF* [$master getName]] || [string match SDF* [$master getName]] } {
        continue
      }
      set passes 1
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend queue [$output getNet]
        }
      }
    }
    if { $passes } {
      lappend upper $net
    }
  }
  return $upper
}
