source $::env(LAYOUT_DIR)/padding.tcl
