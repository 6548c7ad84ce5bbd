# Setup repair on the placement's wires. The stock flow repairs timing only
# after the tree, which leaves weak gates on the long wires of the placed
# design and hides what the layout itself costs.
# This stage of the flow sets no cells apart, so the repair is told them.
set_dont_use $::env(DONT_USE_CELLS)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v

# Netlist with the stitched chains, for the scan shift check
write_verilog $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_scan.v
