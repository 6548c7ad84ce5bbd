# Scan chains stitched by location after global placement
# The flops are put in one order, band by band, and cut into equal chains.
# Below the SRAM tops each stretch between two SRAM columns (a channel, the
# scheduling unit or a row end) is taken whole, so that a chain crosses an
# SRAM column there at most once. The middle band follows, east to west,
# then the north band, west to east. Within a stretch the order runs up and
# down columns of SCAN_COLUMN um, which keeps the links short and mostly
# vertical.
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set core [$block getCoreArea]
set um [$block getDbUnitsPerMicron]
set column_width [expr { round($::env(SCAN_COLUMN) * $um) }]

set sram_top [$core yMin]
set sram_edges {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $::env(SRAM_MASTER) } {
    set box [$inst getBBox]
    set sram_top [expr { max($sram_top, [$box yMax]) }]
    lappend sram_edges [$box xMin]
  }
}
set sram_edges [lsort -integer $sram_edges]
set band_bottom [expr { [$core yMax] - round($::env(NORTH_BAND) * $um) }]

set stretches [dict create]
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if { $si == "NULL" || [string match $::env(SCAN_EXCLUDE) [$inst getName]] } {
    continue
  }
  lassign [$inst getLocation] x y
  if { $y < $sram_top } {
    set stretch 0
    foreach edge $sram_edges {
      if { $x > $edge } {
        incr stretch
      }
    }
    set key [list 0 $stretch]
  } elseif { $y < $band_bottom } {
    set key [list 1 0]
  } else {
    set key [list 2 0]
  }
  dict lappend stretches $key [list $inst $x $y]
}
set count 0
dict for {key members} $stretches {
  incr count [llength $members]
}
set longest [expr { ($count + $chains - 1) / $chains }]
if { $longest > $::env(SCAN_CHAIN_LIMIT) } {
  utl::error FLW 911 "Scan: $count flops need chains of $longest, over $::env(SCAN_CHAIN_LIMIT)"
}

# Up and down columns, west to east or east to west
proc column_order { members column_width east } {
  set columns [dict create]
  foreach flop $members {
    dict lappend columns [expr { [lindex $flop 1] / $column_width }] $flop
  }
  set order {}
  set up 1
  set keys [lsort -integer [dict keys $columns]]
  if { !$east } {
    set keys [lreverse $keys]
  }
  foreach column $keys {
    set cells [lsort -integer -index 2 [dict get $columns $column]]
    if { !$up } {
      set cells [lreverse $cells]
    }
    lappend order {*}$cells
    set up [expr { !$up }]
  }
  return $order
}

set ordered {}
foreach key [lsort -dictionary [dict keys $stretches]] {
  set east [expr { [lindex $key 0] != 1 }]
  lappend ordered {*}[column_order [dict get $stretches $key] $column_width $east]
}
set flops $ordered

proc output_net { block iterm name } {
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# The tie cell that held a scan output low, and the port buffer in front of
# it, are left without loads once the port moves to its chain.
proc remove_dead_drivers { net } {
  while { $net != "NULL" && [llength [$net getBTerms]] == 0 } {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        return
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      foreach input [$inst getITerms] {
        if { [$input isInputSignal] && [$input getNet] != "NULL" } {
          set next [$input getNet]
        }
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# Inside the core, level with the pin
proc port_location { core box } {
  set x [expr { min(max([$box xMin], [$core xMin]), [$core xMax] - 1000) }]
  set y [expr { min(max([$box yMin], [$core yMin]), [$core yMax] - 1000) }]
  return [list $x $y]
}

lassign $::env(SCAN_PORT_BUFFER) buffer_name buffer_in buffer_out
set buffer_master [[ord::get_db] findMaster $buffer_name]
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# Scan chains in shift order, written by the layout flow after global placement"
for { set k 0 } { $k < $chains } { incr k } {
  set order [lrange $flops [expr { $k * $count / $chains }] [expr { ($k + 1) * $count / $chains - 1 }]]

  # Each scan input gets a buffer at its pin, like the other ports.
  set scan_in [$block findBTerm "scan_in\[$k\]"]
  set in_net [$scan_in getNet]
  if { $in_net == "NULL" } {
    set in_net [odb::dbNet_create $block "scan_in\[$k\]"]
    $scan_in connect $in_net
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$k"]
  lassign [port_location $core [$scan_in getBBox]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm $buffer_in] connect $in_net
  set net [odb::dbNet_create $block "scan_in_net_$k"]
  [$buffer findITerm $buffer_out] connect $net
  set names {}
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $net
    set net [output_net $block [$inst findITerm QN] "scan_chain_${k}_[llength $names]"]
    lappend names [$inst getName]
  }

  # The port gets a buffer of its own, since the last flop may drive another port.
  set scan_out [$block findBTerm "scan_out\[$k\]"]
  set old_net [$scan_out getNet]
  if { $old_net != "NULL" } {
    $scan_out disconnect
    remove_dead_drivers $old_net
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$k"]
  set last [lindex $order end 0]
  lassign [$last getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm $buffer_in] connect $net
  set out_net [odb::dbNet_create $block "scan_out_net_$k"]
  [$buffer findITerm $buffer_out] connect $out_net
  $scan_out connect $out_net

  puts $chain_file "chain $k scan_in\[$k\] scan_out\[$k\] [llength $names]"
  foreach name $names {
    puts $chain_file "  $name"
  }
}
close $chain_file

# The output buffers came after the supplies were joined.
global_connect
utl::report "Scan: $count flops in $chains chains of at most $longest"
