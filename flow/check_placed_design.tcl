# Placed design: constraints, endpoints, SRAM placement and supplies

proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

set failed 0
proc report_line { item status text } {
  global failed
  if { $status eq "FAIL" } {
    set failed 1
  }
  puts "$item $status $text"
}

proc finish {} {
  global failed
  if { $failed } {
    puts "CHECK placed_design FAIL"
    exit 1
  }
  puts "CHECK placed_design PASS"
  exit 0
}

# Runs a command and returns what it wrote to the log
proc captured { command } {
  utl::redirectStringBegin
  set code [catch { uplevel 1 $command } message]
  set text [utl::redirectStringEnd]
  if { $code } {
    append text "\n$message"
  }
  return [list $code $text]
}

proc some { names } {
  set shown [lrange $names 0 3]
  if { [llength $names] > 4 } {
    lappend shown "and [expr { [llength $names] - 4 }] more"
  }
  return [join $shown ", "]
}

proc overlaps { a b } {
  return [expr { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
                 && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] }]
}

proc check_design {} {
  set platform [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7]
  set def [setting PLACED_DEF ""]
  set sdc [setting PLACED_SDC ""]
  set mode [setting PLACED_MODE func]
  set sram_master [setting SRAM_MASTER fakeregfile_64x64]
  foreach file [list $def $sdc] {
    if { $file eq "" || ![file isfile $file] } {
      error "input not found: '$file'"
    }
  }

  # Views at the slow corner
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $platform/lef/$sram_master.lef
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    foreach flavour {LVT RVT SLVT} {
      set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_${date}.lib*]
      if { [llength $files] != 1 } {
        error "no single Liberty file for $group $flavour"
      }
      read_liberty [lindex $files 0]
    }
  }
  read_liberty $platform/lib/NLDM/$sram_master.lib
  read_def $def
  set block [ord::get_db_block]
  if { [llength [$block getInsts]] == 0 } {
    error "no instances in $def"
  }

  # Constraints
  # The timer only warns on a name that matches nothing, so every such warning
  # of the read counts as a failure.
  lassign [captured [list read_sdc $sdc]] code text
  set unmatched {}
  foreach line [split $text \n] {
    if { [regexp -nocase {not found|matches nothing|no match} $line] } {
      lappend unmatched [string trim $line]
    }
  }
  if { $code } {
    report_line sdc FAIL "$mode: [file tail $sdc] stopped: [lindex [split [string trim $text] \n] end]"
  } elseif { [llength $unmatched] > 0 } {
    report_line sdc FAIL "$mode: [llength $unmatched] names in [file tail $sdc] match nothing: [some $unmatched]"
  } else {
    report_line sdc PASS "$mode: every name in [file tail $sdc] matches"
  }
  if { [llength [all_clocks]] == 0 } {
    error "$mode: no clock after reading [file tail $sdc]"
  }

  # Endpoints
  # In shift the clock gates' test enable is held at 1, and the timer then
  # passes no edge through them, so the gated registers stay untimed there.
  # That mode's endpoints are left to the sign-off timing.
  if { [setting PLACED_ENDPOINTS 1] } {
    lassign [captured { check_setup -verbose -unconstrained_endpoints }] code text
    set endpoints {}
    set listing 0
    foreach line [split $text \n] {
      if { [regexp {unconstrained endpoints} $line] } {
        set listing 1
      } elseif { $listing && [regexp {^\s+(\S+)\s*$} $line -> pin] } {
        lappend endpoints $pin
      } else {
        set listing 0
      }
    }
    if { $code } {
      report_line endpoints FAIL "$mode: check_setup stopped: [string trim $text]"
    } elseif { [regexp {unconstrained endpoints} $text] } {
      report_line endpoints FAIL "$mode: [llength $endpoints] unconstrained endpoints: [some $endpoints]"
    } else {
      report_line endpoints PASS "$mode: no unconstrained endpoint"
    }
  }

  # The layout items are the same in every mode.
  if { ![setting PLACED_LAYOUT 1] } {
    return
  }

  # SRAMs inside the core, on the grids, apart and upright
  set tech [ord::get_db_tech]
  set grid [expr { [$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1 }]
  set core [$block getCoreArea]
  set rows [$block getRows]
  set row_origin [[lindex $rows 0] getOrigin]
  set site [[lindex $rows 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  foreach row $rows {
    lassign [$row getOrigin] x y
    set row_origin [list [expr { min($x, [lindex $row_origin 0]) }] [expr { min($y, [lindex $row_origin 1]) }]]
  }
  lassign $row_origin row_x row_y

  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend macros $inst
    }
  }
  set expected [setting SRAM_COUNT 8]
  if { [llength $macros] != $expected } {
    report_line macro_count FAIL "[llength $macros] macros, expected $expected"
  } else {
    report_line macro_count PASS "$expected macros"
  }

  set outside {}
  set off_grid {}
  set off_site {}
  set turned {}
  set unplaced {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if { [$inst getPlacementStatus] ni {PLACED LOCKED FIRM COVER} } {
      lappend unplaced "$name ([$inst getPlacementStatus])"
    }
    if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
         || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
      lappend outside $name
    }
    if { $x % $grid != 0 || $y % $grid != 0 } {
      lappend off_grid $name
    }
    if { ($x - $row_x) % $site_width != 0 || ($y - $row_y) % $row_height != 0 } {
      lappend off_site [format "%s at (%.3f %.3f)" $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
    # Upright only, as the rows and the pin edge on M4 need, and allowed by the view
    set orient [$inst getOrient]
    set master [$inst getMaster]
    set allowed R0
    if { [$master getSymmetryY] } {
      lappend allowed MY
    }
    if { [$master getSymmetryX] } {
      lappend allowed MX
    }
    if { [$master getSymmetryX] && [$master getSymmetryY] } {
      lappend allowed R180
    }
    if { $orient ni $allowed } {
      lappend turned "$name ($orient)"
    }
  }
  report_line macro_placed [expr { [llength $unplaced] ? "FAIL" : "PASS" }] \
    "[llength $unplaced] SRAMs not placed [some $unplaced]"
  report_line macro_core [expr { [llength $outside] ? "FAIL" : "PASS" }] \
    "[llength $outside] SRAMs outside the core [some $outside]"
  report_line macro_grid [expr { [llength $off_grid] ? "FAIL" : "PASS" }] \
    "[llength $off_grid] SRAMs off the manufacturing grid of [ord::dbu_to_microns $grid] um [some $off_grid]"
  report_line macro_site [expr { [llength $off_site] ? "FAIL" : "PASS" }] \
    "[llength $off_site] SRAMs off the site and row grid [some $off_site]"
  report_line macro_orientation [expr { [llength $turned] ? "FAIL" : "PASS" }] \
    "[llength $turned] SRAMs in an orientation other than R0, MY, MX or R180 as the view allows [some $turned]"

  # Overlaps of an SRAM with another macro, a cell, a placement blockage, or a
  # pin on the layers that the SRAM takes. The block's supply pins on M9 lie
  # over everything.
  set macro_level 0
  foreach inst $macros {
    set master [$inst getMaster]
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
      }
    }
    foreach shape $boxes {
      set layer [$shape getTechLayer]
      if { $layer != "NULL" } {
        set macro_level [expr { max($macro_level, [$layer getRoutingLevel]) }]
      }
    }
  }
  set touching {}
  set count [llength $macros]
  for { set i 0 } { $i < $count } { incr i } {
    set inst [lindex $macros $i]
    set box [$inst getBBox]
    for { set j [expr { $i + 1 }] } { $j < $count } { incr j } {
      set other [lindex $macros $j]
      if { [overlaps $box [$other getBBox]] } {
        lappend touching "[$inst getName] and [$other getName]"
      }
    }
    foreach other [$block getInsts] {
      if { $other ne $inst && ![[$other getMaster] isBlock]
           && [$other getPlacementStatus] ne "NONE" && [overlaps $box [$other getBBox]] } {
        lappend touching "[$inst getName] and cell [$other getName]"
      }
    }
    foreach blockage [$block getBlockages] {
      if { ![$blockage isSoft] && [overlaps $box [$blockage getBBox]] } {
        lappend touching "[$inst getName] and a placement blockage"
      }
    }
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
          if { [[$pin_box getTechLayer] getRoutingLevel] <= $macro_level && [overlaps $box $pin_box] } {
            lappend touching "[$inst getName] and pin [$bterm getName]"
          }
        }
      }
    }
  }
  report_line macro_overlap [expr { [llength $touching] ? "FAIL" : "PASS" }] \
    "[llength $touching] overlaps [some $touching]"

  lassign [captured { check_placement -verbose }] code text
  if { $code } {
    set lines [lsearch -all -inline -regexp [split $text \n] {DPL|violation|Overlap|overlap}]
    report_line placement FAIL "check_placement: [some $lines]"
  } else {
    report_line placement PASS "check_placement clean"
  }

  # Supplies: every power and ground pin on VDD or VSS, and both grids reach every cell
  set loose {}
  set wrong {}
  set supply_pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if { $type ni {POWER GROUND} } {
        continue
      }
      incr supply_pins
      set net [$iterm getNet]
      set want [expr { $type eq "POWER" ? "VDD" : "VSS" }]
      if { $net == "NULL" } {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      } elseif { [$net getName] ne $want } {
        lappend wrong "[$inst getName]/[[$iterm getMTerm] getName] on [$net getName]"
      }
    }
  }
  report_line supply_pins [expr { [llength $loose] ? "FAIL" : "PASS" }] \
    "[llength $loose] of $supply_pins supply pins unconnected [some $loose]"
  report_line supply_nets [expr { [llength $wrong] ? "FAIL" : "PASS" }] \
    "[llength $wrong] supply pins on a net other than VDD or VSS [some $wrong]"

  foreach net_name {VDD VSS} {
    if { [$block findNet $net_name] == "NULL" } {
      report_line power_grid FAIL "$net_name: no such net"
      continue
    }
    lassign [captured [list check_power_grid -net $net_name]] code text
    if { $code } {
      set lines [lsearch -all -inline -regexp [split $text \n] {PSM|unconnected|not connected}]
      report_line power_grid FAIL "$net_name: [some $lines]"
    } else {
      report_line power_grid PASS "$net_name: every instance reached"
    }
  }
}

if { [catch check_design message] } {
  report_line run FAIL "could not complete: $message"
}
finish
