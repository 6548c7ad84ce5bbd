# Clock insertion delay, skew, clock-pin slew and port register offsets at every corner

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set platform [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7]
set clock_port [setting CLOCK_PORT clk]
set max_insertion_ps [setting CLOCK_MAX_INSERTION_PS 350]
set max_skew_ps [setting CLOCK_MAX_SKEW_PS 80]
set max_slew_ps [setting CLOCK_MAX_SLEW_PS 60]
set slew_corner [setting CLOCK_SLEW_CORNER tt]
set max_offset_ps [setting CLOCK_MAX_OFFSET_PS 30]
set failed 0

proc report_line {item status text} {
  global failed
  if {$status eq "FAIL"} {
    set failed 1
  }
  puts "$item $status $text"
}

proc finish {} {
  global failed
  if {$failed} {
    puts "CHECK clock_tree FAIL"
    exit 1
  }
  puts "CHECK clock_tree PASS"
  exit 0
}

source [file join [file dirname [info script]] annotation.tcl]

proc ps {value} {
  return [expr {[sta::time_ui_sta $value] * 1e12}]
}

# One corner in a session of its own, since pin arrivals are kept for the worst corner only
proc measure {corner} {
  global platform clock_port
  set def [setting CLOCK_DEF ""]
  set odb [setting CLOCK_ODB ""]
  set spef [setting CLOCK_SPEF ""]
  set sdc [setting CLOCK_SDC ""]

  if {$odb ne ""} {
    if {![file isfile $odb]} { error "database not found: $odb" }
    read_db $odb
  } else {
    if {$def eq "" || ![file isfile $def]} { error "DEF not found: $def" }
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {L R SL} {
      read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeregfile_64x64.lef
  }

  # Liberty of the corner
  set suffix [string toupper $corner]
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    foreach flavour {LVT RVT SLVT} {
      set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${suffix}_nldm_${date}.lib*]
      if {[llength $files] != 1} { error "no single Liberty file for $group $flavour $suffix" }
      read_liberty [lindex $files 0]
    }
  }
  read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

  if {$odb eq ""} {
    read_def $def
  }
  if {[llength [get_cells *]] == 0} { error "design has no instances" }

  # Functional mode clock
  if {$sdc ne ""} {
    if {![file isfile $sdc]} { error "SDC not found: $sdc" }
    read_sdc $sdc
  } else {
    if {[llength [get_ports -quiet $clock_port]] == 0} { error "clock port $clock_port not found" }
    create_clock -name $clock_port -period [sta::time_sta_ui 1e-9] [get_ports $clock_port]
    set_driving_cell -lib_cell [setting CLOCK_DRIVER BUFx4_ASAP7_75t_L] -pin Y [get_ports $clock_port]

    # Functional constants, scan_clk included, since an unknown scan_clk
    # makes the timer take the clock mux's slowest conditional arc
    foreach port {test_mode scan_en scan_clk} {
      if {[llength [get_ports -quiet $port]] > 0} {
        set_case_analysis 0 [get_ports $port]
      }
    }
  }
  set clock [get_clocks -quiet $clock_port]
  if {[llength $clock] == 0} { error "no clock named $clock_port" }

  if {$spef ne ""} {
    if {![file isfile $spef]} { error "SPEF not found: $spef" }
    read_spef $spef
    set parasitics "SPEF $spef"

    # A net that the SPEF misses is timed without its wire, so it fails.
    # An output that drives no pin has no wire to miss.
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set missing [unannotated_loaded $annotation]
    if {$missing > 0} {
      error "$missing unannotated or partially unannotated drivers in $spef"
    }
  } else {
    set layer [setting CLOCK_WIRE_LAYER M6]
    source $platform/setRC.tcl
    set_wire_rc -clock -layer $layer
    estimate_parasitics -placement
    set parasitics "estimated from placement, clock wires with $layer resistance and capacitance"
  }
  set_propagated_clock [all_clocks]

  # Latency to every register and SRAM clock pin
  set sinks [all_registers -clock $clock -rise_clock $clock -clock_pins]
  set all_pins [all_registers -clock_pins]

  # A write clock with timing checks only is no register clock to the timer, so SRAM pins are added
  set names {}
  set memory_pins {}
  foreach pin $sinks {
    dict set names [get_full_name $pin] 1
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    foreach port [get_lib_pins -quiet */[$master getName]/*] {
      if {![get_property $port is_clock]} continue
      set pin [get_pins -quiet "[$inst getName]/[get_property $port name]"]
      if {$pin ne ""} {
        dict set memory_pins [get_full_name $pin] 1
      }
      if {$pin ne "" && ![dict exists $names [get_full_name $pin]]} {
        lappend sinks $pin
        lappend all_pins $pin
        dict set names [get_full_name $pin] 1
      }
    }
  }
  set table [open [setting CLOCK_TABLE /dev/null] w]
  puts $table "pin\tkind\tlatency_ps"
  set values {}
  set memory {}
  set unreached 0
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e20} {
      incr unreached
      continue
    }
    set latency [ps $arrival]
    set kind register
    if {[dict exists $memory_pins [get_full_name $pin]]} {
      set kind sram
      lappend memory $latency
    }
    lappend values [list $latency [get_full_name $pin]]
    puts $table "[get_full_name $pin]\t$kind\t[format %.2f $latency]"
  }
  close $table
  if {[llength $values] == 0} { error "no register or SRAM clock pin on $clock_port" }

  set sorted [lsort -real -index 0 $values]
  set total 0.0
  foreach value $values {
    set total [expr {$total + [lindex $value 0]}]
  }
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  set sram_range "-"
  if {[llength $memory] > 0} {
    set memory [lsort -real $memory]
    set sram_range "[format %.1f [lindex $memory 0]]..[format %.1f [lindex $memory end]]"
  }
  puts [list CORNER $corner [llength $values] [llength $memory] [expr {[llength $all_pins] - [llength $sinks]}] \
    $unreached [lindex $low 0] [lindex $low 1] [lindex $high 0] [lindex $high 1] \
    [expr {$total / [llength $values]}] $sram_range $parasitics]

  # Worst transition at any clock pin, SRAMs included
  set slew_high -1.0
  set slew_pin ""
  foreach pin $sinks {
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if {$slew eq "" || abs($slew) > 1e20} continue
      set slew [ps $slew]
      if {$slew > $slew_high} {
        set slew_high $slew
        set slew_pin [get_full_name $pin]
      }
    }
  }
  if {$slew_pin eq ""} { error "no slew at any clock pin" }
  puts [list SLEW $corner $slew_high $slew_pin]

  # Registers that capture from an input or launch to an output, against the mean of the register clock pins
  set excluded [setting CLOCK_OFFSET_EXCLUDE "$clock_port scan_clk test_mode scan_en rst_n"]
  set inputs {}
  foreach port [all_inputs] {
    if {[lsearch -exact $excluded [get_full_name $port]] < 0} {
      lappend inputs $port
    }
  }
  set outputs [all_outputs]
  set port_cells {}
  set ends {}
  if {[llength $inputs] > 0} {
    set ends [get_fanout -from $inputs -endpoints_only -flat]
  }
  if {[llength $outputs] > 0} {
    set ends [concat $ends [get_fanin -to $outputs -startpoints_only -flat]]
  }
  foreach end $ends {
    # Ports among the ends have no cell
    set name [get_full_name $end]
    set slash [string last / $name]
    if {$slash > 0} {
      dict set port_cells [string range $name 0 [expr {$slash - 1}]] 1
    }
  }
  set register_total 0.0
  set register_count 0
  foreach value $values {
    if {![dict exists $memory_pins [lindex $value 1]]} {
      set register_total [expr {$register_total + [lindex $value 0]}]
      incr register_count
    }
  }
  if {$register_count == 0} { error "no register clock pin" }
  set register_mean [expr {$register_total / $register_count}]
  set offsets {}
  foreach value $values {
    set name [lindex $value 1]
    set cell [string range $name 0 [expr {[string last / $name] - 1}]]
    if {[dict exists $port_cells $cell] && ![dict exists $memory_pins $name]} {
      lappend offsets [list [expr {[lindex $value 0] - $register_mean}] $name]
    }
  }
  if {[llength $offsets] == 0} { error "no register on a port path" }
  set offsets [lsort -real -index 0 $offsets]
  puts [list OFFSET $corner [llength $offsets] $register_mean {*}[lindex $offsets 0] {*}[lindex $offsets end]]
}

# Driver: each corner in turn, then the verdict
set corner [setting CLOCK_CORNER ""]
if {$corner ne ""} {
  if {[catch {measure $corner} message]} {
    puts "ERROR $message"
    exit 1
  }
  exit 0
}

proc drive {} {
  global clock_port max_insertion_ps max_skew_ps max_slew_ps slew_corner max_offset_ps
  set corners [setting CLOCK_CORNERS "ss ff tt"]
  set script [file normalize [info script]]
  set work [setting CLOCK_TABLE_DIR [file join [setting TMPDIR /tmp] clock_tree_[pid]]]
  file mkdir $work
  puts "clock_tree INFO clock $clock_port, limits: insertion $max_insertion_ps ps, skew $max_skew_ps ps,\
    clock-pin slew $max_slew_ps ps at $slew_corner, port registers within $max_offset_ps ps of the mean, no derating"

  # The corners run side by side, each with its log and latency table in the work folder
  set runs {}
  foreach corner $corners {
    set ::env(CLOCK_CORNER) $corner
    set ::env(CLOCK_TABLE) [file join $work clock_latency_$corner.tsv]
    set log [file join $work clock_tree_$corner.log]
    set command [list [setting OPENROAD_EXE openroad] -exit -no_init -no_splash $script >& $log]
    lappend runs $corner [open |$command w] $log
  }
  foreach {corner channel log} $runs {
    set status [catch {close $channel}]
    set output ""
    if {[file exists $log]} {
      set file [open $log]
      set output [read $file]
      close $file
    }
    set result ""
    set slew ""
    set offset ""
    foreach line [split $output "\n"] {
      if {[string match "CORNER *" $line]} {
        set result $line
      } elseif {[string match "SLEW *" $line]} {
        set slew $line
      } elseif {[string match "OFFSET *" $line]} {
        set offset $line
      }
    }
    if {$status != 0 || $result eq "" || $slew eq "" || $offset eq ""} {
      set errors [lsearch -all -inline -nocase [split $output "\n"] "*error*"]
      set reason [join [lsort -unique [list [lindex $errors 0] [lindex $errors end]]] "; "]
      if {$reason eq ""} {
        set reason [lindex [split [string trim $output] "\n"] end]
      }
      report_line clock_tree FAIL "$corner: could not measure: $reason"
      continue
    }
    lassign [lrange $result 1 end] name count srams others unreached low low_pin high high_pin mean sram_range parasitics
    report_line clock_tree INFO "$corner: parasitics $parasitics"
    report_line latency INFO [format "%s: %d clock pins (%d SRAM), min %.1f ps at %s, max %.1f ps at %s, mean %.1f ps, SRAM %s ps" \
      $corner $count $srams $low $low_pin $high $high_pin $mean $sram_range]
    if {$others > 0} {
      report_line latency INFO "$corner: $others register clock pins on other clocks only"
    }
    if {$unreached > 0} {
      report_line latency FAIL "$corner: $unreached clock pins without an arrival from $clock_port"
    }
    set status [expr {$high <= $max_insertion_ps ? "PASS" : "FAIL"}]
    report_line insertion $status [format "%s: %.1f ps (at most %s)" $corner $high $max_insertion_ps]
    set skew [expr {$high - $low}]
    set status [expr {$skew <= $max_skew_ps ? "PASS" : "FAIL"}]
    report_line skew $status [format "%s: %.1f ps (at most %s)" $corner $skew $max_skew_ps]

    lassign [lrange $slew 2 end] slew_high slew_pin
    if {$corner eq $slew_corner} {
      set status [expr {$slew_high <= $max_slew_ps ? "PASS" : "FAIL"}]
      report_line clock_slew $status [format "%s: %.1f ps at %s (at most %s)" $corner $slew_high $slew_pin $max_slew_ps]
    } else {
      report_line clock_slew INFO [format "%s: %.1f ps at %s" $corner $slew_high $slew_pin]
    }

    lassign [lrange $offset 2 end] count register_mean early early_pin late late_pin
    set worst [expr {max(-$early, $late)}]
    set status [expr {$worst <= $max_offset_ps ? "PASS" : "FAIL"}]
    report_line port_offset $status [format "%s: %d port registers, %+.1f ps at %s to %+.1f ps at %s from the register mean of %.1f ps (within %s)" \
      $corner $count $early $early_pin $late $late_pin $register_mean $max_offset_ps]
  }
  if {[lsearch -exact $corners $slew_corner] < 0} {
    report_line clock_slew FAIL "corner $slew_corner, at which the slew is judged, was not measured"
  }
}

if {[catch drive message]} {
  report_line clock_tree FAIL "could not complete: $message"
}
finish
