# Upper clock nets on M6 and M7, routed ahead of the other nets
source $::env(LAYOUT_DIR)/clock_nets.tcl
set clock_net_names [lmap net [upper_clock_nets {clk scan_clk}] { $net getName }]
set_net_routing -layers M6-M7 $clock_net_names
utl::report "Routing requests: [llength $clock_net_names] clock nets on M6 and M7"

# Only the detailed route stage keeps its iteration count
if { [info exists ::env(DETAILED_ROUTE_END_ITERATION)] } {
  set ::env(DETAILED_ROUTE_ARGS) [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -or_seed $::env(OR_SEED) -verbose 1 -drc_report_iter_step 5 -first_nets $clock_net_names]
  utl::report "Routing requests: the clock nets are routed first"
}
