# Scan chains by location, then the port buffers
source $::env(LAYOUT_DIR)/scan_stitch.tcl
source $::env(LAYOUT_DIR)/port_buffers.tcl
