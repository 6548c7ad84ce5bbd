# One site of padding on each side of every cell with five or more signal pins
source $::env(LAYOUT_DIR)/cells.tcl

set padded_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master getType] eq "CORE" && [padded_master $master] } {
      lappend padded_masters [$master getName]
    }
  }
}
set_placement_padding -masters $padded_masters -left 1 -right 1
utl::report "Padding on [llength $padded_masters] masters"
