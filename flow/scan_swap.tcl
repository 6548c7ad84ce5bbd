# Scan flops in place of plain ones, with the shift enable tied to every SE pin
source $::env(LAYOUT_DIR)/cells.tcl

set block [ord::get_db_block]

proc port_net { block name } {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set scan_enable [port_net $block scan_en]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isSequential] } {
    continue
  }
  set twin [scan_twin $master]
  if { [string match $::env(SCAN_EXCLUDE) [$inst getName]] || $twin == "NULL" } {
    lappend kept "[$inst getName] ([$master getName])"
    continue
  }
  # The scan flop has two pins more, which swapMaster refuses, so it is
  # made anew in the same place, with the same name and nets.
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block $twin "${name}_scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" } {
      [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}
utl::report "Scan: $swapped flops swapped, [llength $kept] kept"
foreach name $kept {
  utl::report "  kept $name"
}
