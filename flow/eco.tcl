# Timing ECO on the routed wires. Hold is repaired on extracted parasitics
# at both corners, only the new and resized cells move, and the router
# takes up the nets whose pins changed.
proc eco_parasitics { name } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  foreach corner [sta::corners] {
    read_spef -corner [$corner name] $spef
  }
}

define_process_corner -ext_model_index 0 X
eco_parasitics 5_2_route_eco_before
puts "ECO before repair"
report_worst_slack -max
report_worst_slack -min

# Locations before the repair, to find the nets it touches
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental
set hold_repair_options {}
if { [info exists ::env(HOLD_REQUESTS_TCL)] } {
  source $::env(HOLD_REQUESTS_TCL)
}
repair_timing -hold -setup_margin 0 -hold_margin $::env(ECO_HOLD_MARGIN) {*}$hold_repair_options -verbose

# Shift mode
# Sign-off checks hold at the scan flops' data pins in shift too, and there
# the scan clock's arc through the clock mux takes SHIFT_HOLD_SPREAD more
# from every path that starts at an input, with no credit for the shared
# clock. The repair runs again with the input minimums lowered by that much
# and the case on scan_en lifted, so that the scan inputs' paths are timed.
set spread $::env(SHIFT_HOLD_SPREAD)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set outside [at_mean_arrival clk]
set neighbours [get_ports {req_* ing_data* ing_valid* ing_sop* ing_eop* egr_credit*}]
set scan_inputs [get_ports scan_in*]
set_input_delay {*}$outside -min [expr {$::input_minimum - $spread}] $neighbours
set_input_delay {*}$outside -min [expr {-$spread}] $scan_inputs
unset_case_analysis [get_ports scan_en]
repair_timing -hold -setup_margin 0 -hold_margin $::env(ECO_HOLD_MARGIN) {*}$hold_repair_options -verbose
read_sdc $::env(FLOW_SDC_FILE)
report_worst_slack -max
report_worst_slack -min

# The scan enable and test mode are constant in both modes, so the timer
# gives their trees no slew and repair passes them by. Sign-off reads that
# slew, so their trees are repaired with the case lifted.
set test_controls [get_ports {scan_en test_mode}]
unset_case_analysis $test_controls
repair_design
set_case_analysis 0 $test_controls

# Unchanged cells stay where they are while the new ones are legalized,
# with the padding that the placement had
source $::env(LAYOUT_DIR)/padding.tcl
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]] } {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend moved $inst
    }
  }
}
detailed_placement
foreach inst $moved {
  $inst setPlacementStatus PLACED
}

# Wires of every net on a new, resized or moved cell go
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]] } {
    continue
  }
  if { [[$inst getMaster] getType] ne "CORE" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] eq "SIGNAL" } {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::report "ECO: [dict size $touched] nets to route again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -or_seed $::env(OR_SEED) -verbose 1 \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)

eco_parasitics 5_2_route_eco_after
puts "ECO after repair"
report_worst_slack -max
report_worst_slack -min
