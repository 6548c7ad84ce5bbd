source $::env(LAYOUT_DIR)/sram_clocks.tcl

# Port and reset arrivals, and the upper clock nets at double width and
# spacing on M6 and M7
if { $::env(CLOCK_TRUNK) } {
  source $::env(LAYOUT_DIR)/clock_ports.tcl
  source $::env(LAYOUT_DIR)/clock_nets.tcl
  create_ndr -name clock_upper -width {M6:M7 *2} -spacing {M6:M7 *2}
  set upper_nets [upper_clock_nets {clk scan_clk}]
  foreach net $upper_nets {
    assign_ndr -ndr clock_upper -net [$net getName]
  }
  utl::report "Clock rule clock_upper on [llength $upper_nets] nets"
}

# Port budgets count from the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
set hold_repair_options {}
if { [info exists ::env(HOLD_REQUESTS_TCL)] } {
  source $::env(HOLD_REQUESTS_TCL)
}
repair_timing_helper {*}$hold_repair_options
detailed_placement
check_placement -verbose
write_def $::env(RESULTS_DIR)/4_cts.def
