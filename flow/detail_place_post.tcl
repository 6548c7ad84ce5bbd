write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v

# Netlist with the stitched chains, for the scan shift check
write_verilog $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_scan.v
