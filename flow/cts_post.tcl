source $::env(LAYOUT_DIR)/sram_clocks.tcl

# Port budgets count from the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
repair_timing_helper
detailed_placement
check_placement -verbose
write_def $::env(RESULTS_DIR)/4_cts.def
