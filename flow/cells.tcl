# Cell classes shared by the outline, padding and scan scripts

proc signal_pin_count { master } {
  set count 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} } {
      incr count
    }
  }
  return $count
}

# Each rising-edge flop DFFHQNxN has the scan flop SDFHxN as its twin.
proc scan_twin { master } {
  if { [regsub {^DFFHQN(x[0-9]+_ASAP7_75t_)} [$master getName] {SDFH\1} twin_name] } {
    return [[ord::get_db] findMaster $twin_name]
  }
  return NULL
}

proc padded_master { master } {
  return [expr { ![$master isBlock] && [signal_pin_count $master] >= 5 }]
}
