# Setup repair on the global route's wires. Hold is left as the tree's repair
# made it, since a second hold repair here added 9,800 buffers that the
# detailed router could not place.
source $::env(LAYOUT_DIR)/padding.tcl
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -repair_tns 100
global_route -start_incremental
detailed_placement
global_route -end_incremental

# The incremental routes after the repairs negotiate only around the nets
# they touch, so the route that detailed routing follows is made afresh.
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
