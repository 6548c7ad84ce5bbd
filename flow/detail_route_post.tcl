# The database is kept even when nets are left open, so that the
# violations can be seen and the stage restarted from it.
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb

# Timing ECO on the routed database, kept apart from the route
if { [design_is_routed] } {
  source $::env(LAYOUT_DIR)/eco.tcl
}
