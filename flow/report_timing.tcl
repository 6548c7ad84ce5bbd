# Timing of a placed or clocked stage at the slow corner, with the worst paths by unit
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
set stage $::env(REPORT_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb

# The constraints carry the 5% OCV and the SRAM's derate.
set ::clock_tree_built [string match 4_* $stage]
read_sdc $::env(FLOW_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/${stage}_timing.txt w]
puts $report "Stage $stage, slow corner, 5% OCV, placement parasitics"
puts $report [format "WNS %.1f ps, TNS %.1f ps" [expr { 1e12 * [sta::worst_slack_cmd max] }] [expr { 1e12 * [sta::total_negative_slack_cmd max] }]]
puts $report [format "Hold WNS %.1f ps" [expr { 1e12 * [sta::worst_slack_cmd min] }]]

# Failing paths grouped by the units at their two ends
proc unit_of { pin } {
  set name [get_full_name $pin]
  if { [regexp {(u_[A-Za-z_]+)} $name -> unit] } {
    return $unit
  }
  if { [get_property $pin is_port] } {
    return port
  }
  return top
}
proc location_of { pin } {
  if { [get_property $pin is_port] } {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $pin]]
    return [list [ord::dbu_to_microns [[$bterm getBBox] xMin]] [ord::dbu_to_microns [[$bterm getBBox] yMin]]]
  }
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  lassign [$inst getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
set groups [dict create]
set paths [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0]
foreach path $paths {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set key "[unit_of $start] -> [unit_of $end]"
  set slack [get_property $path slack]
  lassign [location_of $start] x0 y0
  lassign [location_of $end] x1 y1
  set distance [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
  if { ![dict exists $groups $key] } {
    dict set groups $key [list 0 $slack 0.0]
  }
  lassign [dict get $groups $key] count worst longest
  dict set groups $key [list [incr count] [expr { min($worst, $slack) }] [expr { max($longest, $distance) }]]
}
puts $report "\nFailing endpoints by unit (of the worst 5000)"
puts $report [format "%-40s %8s %10s %12s" path endpoints "worst ps" "longest um"]
foreach key [lsort [dict keys $groups]] {
  lassign [dict get $groups $key] count worst longest
  puts $report [format "%-40s %8d %10.1f %12.1f" $key $count $worst $longest]
}

# Clock arrival at every register and SRAM clock pin
if { $::clock_tree_built } {
  set arrivals {}
  foreach pin [get_pins -hierarchical *] {
    if { [get_property $pin is_register_clock] } {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  set arrivals [lsort -real $arrivals]
  set total 0.0
  foreach arrival $arrivals {
    set total [expr { $total + $arrival }]
  }
  puts $report [format "\nClock pins %d: insertion %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" \
    [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] \
    [expr { $total / [llength $arrivals] }] [expr { [lindex $arrivals end] - [lindex $arrivals 0] }]]
}
close $report
if { $::clock_tree_built } {
  report_clock_latency -digits 1 >> $::env(REPORTS_DIR)/${stage}_timing.txt
  report_clock_skew -digits 1 >> $::env(REPORTS_DIR)/${stage}_timing.txt
  report_clock_skew -hold -digits 1 >> $::env(REPORTS_DIR)/${stage}_timing.txt
}

report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 \
  >> $::env(REPORTS_DIR)/${stage}_timing.txt
report_design_area >> $::env(REPORTS_DIR)/${stage}_timing.txt
