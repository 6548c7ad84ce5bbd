# The database is kept even when nets are left open, so that the
# violations can be seen and the stage restarted from it.
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
