# The reserved tracks come after the grid, which would otherwise refuse
# stacks under any wide strap that crosses them.
source $::env(LAYOUT_DIR)/reserved_tracks.tcl
write_def $::env(RESULTS_DIR)/2_floorplan.def
