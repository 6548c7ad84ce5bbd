source $::env(LAYOUT_DIR)/scan_swap.tcl
