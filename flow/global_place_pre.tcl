source $::env(LAYOUT_DIR)/padding.tcl
source $::env(LAYOUT_DIR)/regions.tcl
