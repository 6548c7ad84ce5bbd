source $::env(LAYOUT_DIR)/padding.tcl

# SRAM clock pins leave the tree builder, which would give them a tree of
# their own with an earlier arrival. Each gets its own driver after the tree.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $::env(SRAM_MASTER) } {
    continue
  }
  set clock_net ""
  foreach mterm_name $::env(SRAM_CLOCK_PINS) {
    set iterm [$inst findITerm $mterm_name]
    set clock_net [[$iterm getNet] getName]
    $iterm disconnect
  }
  odb::dbStringProperty_create $inst clock_net $clock_net
}

if { $::env(CLOCK_TRUNK) } {
  source $::env(LAYOUT_DIR)/clock_trunk.tcl
}
