# Timing of a placed or clocked stage at the slow corner, with the worst paths by unit
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
set stage $::env(REPORT_STAGE)
set file $::env(REPORTS_DIR)/${stage}_timing.txt
read_db $::env(RESULTS_DIR)/$stage.odb

# The constraints carry the 5% OCV and the SRAM's derate.
set ::clock_tree_built [expr { ![string match 3_* $stage] }]
read_sdc $::env(FLOW_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
# Routed stages are timed on the global route's wires
set parasitics placement
if { ![string match 3_* $stage] && ![string match 4_* $stage] } {
  set parasitics "global route"
}
estimate_parasitics [expr { $parasitics eq "placement" ? "-placement" : "-global_routing" }]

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
  set block [ord::get_db_block]
  if { [get_property $pin is_port] } {
    set box [[$block findBTerm [get_full_name $pin]] getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  return [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getLocation]
}

# Utilisation of the core by cells, taps and macros
set block [ord::get_db_block]
set cell_area 0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr { $cell_area + [$master getWidth] * [$master getHeight] }]
  if { ![$master isBlock] && [$master getType] eq "CORE" } {
    incr cells
    if { [string match *_SL [$master getName]] } {
      incr slvt
    }
  }
}
set core [$block getCoreArea]
set um2 [expr { [$block getDbUnitsPerMicron] ** 2 }]

set report [open $file w]
puts $report "Stage $stage, slow corner, 5% OCV, $parasitics parasitics"
puts $report [format "WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
  [expr { 1e12 * [sta::worst_slack_cmd max] }] [expr { 1e12 * [sta::total_negative_slack_cmd max] }] \
  [expr { 1e12 * [sta::worst_slack_cmd min] }]]
puts $report [format "Core %.1f um2, cells, taps and macros %.1f um2, utilisation %.1f%%" \
  [expr { double([$core area]) / $um2 }] [expr { double($cell_area) / $um2 }] \
  [expr { 100.0 * $cell_area / [$core area] }]]
puts $report [format "Logic cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr { 100.0 * $slvt / $cells }]]

# Failing paths grouped by the units at their two ends
set groups [dict create]
set paths [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0]
foreach path $paths {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set key "[unit_of $start] -> [unit_of $end]"
  set slack [get_property $path slack]
  lassign [location_of $start] x0 y0
  lassign [location_of $end] x1 y1
  set distance [ord::dbu_to_microns [expr { abs($x1 - $x0) + abs($y1 - $y0) }]]
  if { ![dict exists $groups $key] } {
    dict set groups $key [list 0 $slack 0.0]
  }
  lassign [dict get $groups $key] count worst longest
  dict set groups $key [list [incr count] [expr { min($worst, $slack) }] [expr { max($longest, $distance) }]]
}
puts $report "\nFailing endpoints by unit (of the worst 5000)"
puts $report [format "%-32s %9s %9s %11s" path endpoints "worst ps" "longest um"]
foreach key [lsort [dict keys $groups]] {
  lassign [dict get $groups $key] count worst longest
  puts $report [format "%-32s %9d %9.1f %11.1f" $key $count $worst $longest]
}

# Worst paths by endpoint, with their gate levels and the wire between pins
puts $report "\nWorst paths of the clock, by endpoint"
puts $report [format "%-9s %6s %8s %9s  %s" "slack ps" levels "wire um" "span um" "start -> end"]
foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 \
                -path_group clk] {
  set levels 0
  set wire 0
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { $previous ne "" && ![get_property $pin is_port] && ![get_property $previous is_port]
         && [get_property $pin direction] eq "input" } {
      lassign [location_of $previous] x0 y0
      lassign [location_of $pin] x1 y1
      set wire [expr { $wire + abs($x1 - $x0) + abs($y1 - $y0) }]
    }
    if { [get_property $pin direction] eq "output" && ![get_property $pin is_port] } {
      incr levels
    }
    set previous $pin
  }
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  lassign [location_of $start] x0 y0
  lassign [location_of $end] x1 y1
  puts $report [format "%-9.1f %6d %8.1f %9.1f  %s -> %s" [get_property $path slack] \
    [expr { $levels - 1 }] [ord::dbu_to_microns $wire] [ord::dbu_to_microns [expr { abs($x1 - $x0) + abs($y1 - $y0) }]] \
    [get_full_name $start] [get_full_name $end]]
}
close $report
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 >> $file

# Clock arrival at every register and SRAM clock pin, at the slow corner
# without the OCV derates, by unit
if { $::clock_tree_built } {
  unset_timing_derate
  set by_unit [dict create all {}]
  foreach pin [get_pins -hierarchical *] {
    if { [get_property $pin is_register_clock] } {
      set arrival [get_property $pin arrival_max_rise]
      dict lappend by_unit all $arrival
      dict lappend by_unit [unit_of $pin] $arrival
    }
  }
  set report [open $file a]
  puts $report "\nClock arrival without derates (ps)"
  puts $report [format "%-16s %6s %8s %8s %8s %8s" unit pins earliest latest mean spread]
  dict for {unit arrivals} $by_unit {
    set arrivals [lsort -real $arrivals]
    set total 0.0
    foreach arrival $arrivals {
      set total [expr { $total + $arrival }]
    }
    puts $report [format "%-16s %6d %8.1f %8.1f %8.1f %8.1f" $unit [llength $arrivals] \
      [lindex $arrivals 0] [lindex $arrivals end] [expr { $total / [llength $arrivals] }] \
      [expr { [lindex $arrivals end] - [lindex $arrivals 0] }]]
  }
  set sram_arrivals {}
  foreach pin [get_pins -hierarchical */[lindex $::env(SRAM_CLOCK_PINS) 0]] {
    lappend sram_arrivals [format %.1f [get_property $pin arrival_max_rise]]
  }
  puts $report "SRAM clock pins: [lsort -real $sram_arrivals]\n"
  close $report
  report_clock_skew -digits 1 >> $file

  # Hold cells from the repair, and those on the paths from input ports
  set hold_cells 0
  foreach inst [$block getInsts] {
    if { [string match hold* [$inst getName]] } {
      incr hold_cells
    }
  }
  set on_ports 0
  foreach bterm [$block getBTerms] {
    if { [$bterm getIoType] ne "INPUT" || [$bterm getNet] == "NULL" } {
      continue
    }
    set nets [list [$bterm getNet]]
    while { [llength $nets] > 0 } {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { [$iterm isInputSignal] && [string match hold* [$inst getName]] } {
          incr on_ports
          foreach output [$inst getITerms] {
            if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
              lappend nets [$output getNet]
            }
          }
        }
      }
    }
  }
  set report [open $file a]
  puts $report "\nHold cells $hold_cells, of them on input port paths $on_ports"
  close $report
}
