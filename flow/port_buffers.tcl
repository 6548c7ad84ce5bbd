# Port buffers where a port meets logic. A port that meets only registers
# or buffers keeps its direct connection, so the north band gets a buffer
# only at the few control inputs of each slice.
set block [ord::get_db_block]
set core [$block getCoreArea]
lassign $::env(PORT_BUFFER_INPUT) input_name input_in input_out
lassign $::env(PORT_BUFFER_OUTPUT) output_name output_in output_out
set input_master [[ord::get_db] findMaster $input_name]
set output_master [[ord::get_db] findMaster $output_name]

proc meets_logic { net } {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$master isBlock] } {
      continue
    }
    set name [$master getName]
    if { ![string match {SDF*} $name] && ![string match {DFF*} $name] && ![string match {ICG*} $name]
         && ![string match {BUF*} $name] && ![string match {INV*} $name] && ![string match {HB*} $name] } {
      return 1
    }
  }
  return 0
}

proc port_location { core box } {
  set x [expr { min(max([$box xMin], [$core xMin]), [$core xMax] - 1000) }]
  set y [expr { min(max([$box yMin], [$core yMin]), [$core yMax] - 1000) }]
  return [list $x $y]
}

set inputs 0
set outputs 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [$bterm getName] in $::env(PORT_BUFFER_SKIP) } {
    continue
  }
  if { ![meets_logic $net] } {
    continue
  }
  lassign [port_location $core [$bterm getBBox]] x y
  set name [string map {[ _ ] {}} [$bterm getName]]
  if { [$bterm getIoType] eq "INPUT" } {
    set buffer [odb::dbInst_create $block $input_master "port_buffer_$name"]
    set inner [odb::dbNet_create $block "port_net_$name"]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm $input_in] connect $net
    [$buffer findITerm $input_out] connect $inner
    incr inputs
  } else {
    # The port keeps its net, so netlist and parasitics name it alike.
    set buffer [odb::dbInst_create $block $output_master "port_buffer_$name"]
    set inner [odb::dbNet_create $block "port_net_$name"]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm $output_in] connect $inner
    [$buffer findITerm $output_out] connect $net
    incr outputs
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  # Timing repair removed three of them in layout-15
  $buffer setDoNotTouch 1
}
global_connect
utl::report "Port buffers: $inputs inputs and $outputs outputs that meet logic"
