# Scan chains stitched by location after global placement
# Chain k takes the k-th horizontal strip of flops from the south. It runs
# east through the strip's lower half and back west through its upper half,
# so that both of its pins sit on the west edge beside the strip.
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

set flops {}
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if { $si == "NULL" || [string match $::env(SCAN_EXCLUDE) [$inst getName]] } {
    continue
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
set count [llength $flops]
set longest [expr { ($count + $chains - 1) / $chains }]
if { $longest > $::env(SCAN_CHAIN_LIMIT) } {
  utl::error FLW 911 "Scan: $count flops need chains of $longest, over $::env(SCAN_CHAIN_LIMIT)"
}

proc output_net { block iterm name } {
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

lassign $::env(SCAN_OUT_BUFFER) buffer_name buffer_in buffer_out
set buffer_master [[ord::get_db] findMaster $buffer_name]
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# Scan chains in shift order, written by the layout flow after global placement"
set flops [lsort -integer -index 2 $flops]
for { set k 0 } { $k < $chains } { incr k } {
  set strip [lrange $flops [expr { $k * $count / $chains }] [expr { ($k + 1) * $count / $chains - 1 }]]
  set half [expr { [llength $strip] / 2 }]
  set strip [lsort -integer -index 2 $strip]
  set east [lsort -integer -index 1 [lrange $strip 0 [expr { $half - 1 }]]]
  set west [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
  set order [concat $east $west]

  set scan_in [$block findBTerm "scan_in\[$k\]"]
  set net [$scan_in getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "scan_in\[$k\]"]
    $scan_in connect $net
  }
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
    set iterms [$old_net getITerms]
    if { [llength [$old_net getBTerms]] == 0 && [llength $iterms] <= 1 } {
      foreach iterm $iterms {
        if { [[[$iterm getInst] getMaster] getType] in {CORE_TIELOW CORE_TIEHIGH} } {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      if { [llength [$old_net getITerms]] == 0 } {
        odb::dbNet_destroy $old_net
      }
    }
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
