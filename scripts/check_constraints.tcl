# Constraints of every mode as the timer's check_setup sees them on the final layout

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set platform [setting CONSTRAINTS_PLATFORM [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7]]
set failed 0

source [file join [file dirname [info script]] annotation.tcl]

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
    puts "CHECK constraints FAIL"
    exit 1
  }
  puts "CHECK constraints PASS"
  exit 0
}

# Runs a command and returns its code and what it wrote to the log
proc captured {command} {
  utl::redirectStringBegin
  set code [catch {uplevel 1 $command} message]
  set text [utl::redirectStringEnd]
  if {$code} {
    append text "\n$message"
  }
  return [list $code $text]
}

proc messages {text} {
  return [lsearch -all -inline -regexp [split $text "\n"] {(?i)^\s*\[?(warning|error)}]
}

proc some {names} {
  set shown [lrange $names 0 3]
  if {[llength $names] > 4} {
    lappend shown "and [expr {[llength $names] - 4}] more"
  }
  return [join $shown ", "]
}

proc seconds_since {start} {
  return [expr {[clock seconds] - $start}]
}

# Ports that reach a pin backwards through any cell, or "" when the cone is too large to walk
proc cone_ports {pin limit} {
  set todo [list $pin]
  set seen {}
  set ports {}
  while {[llength $todo] > 0} {
    set pin [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    if {[dict size $seen] > $limit} {
      return ""
    }
    if {[$pin is_top_level_port]} {
      if {[get_property $pin direction] ne "output"} {
        lappend ports $pin
      }
      continue
    }
    if {[get_property $pin direction] eq "output"} {
      lappend todo {*}[get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"]
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    lappend todo {*}[get_pins -quiet -of_objects $net -filter "direction == output"]
    foreach port [get_ports -quiet -of_objects $net] {
      lappend todo [sta::find_pin [get_full_name $port]]
    }
  }
  return $ports
}

# Liberty lines without the ICG cells' timing conditions, and what was seen
proc without_clock_gate_conditions {lines} {
  set kept {}
  set stack {}
  set library ""
  set cell ""
  set cells 0
  set gates {}
  set removed {}
  set others 0
  set unparsed {}
  set in_string 0
  set in_comment 0
  set number 0
  foreach line $lines {
    incr number
    if {!$in_string && !$in_comment && [regexp {^\s*when\s*:} $line]} {
      if {[lindex $stack end 0] eq "timing" && [string match ICG* $cell]} {
        if {[regexp {^\s*when\s*:\s*"[^"]*"\s*;\s*$} $line]} {
          dict incr removed $cell
          continue
        }
        lappend unparsed "line $number: [string trim $line]"
      } else {
        incr others
      }
    }
    lappend kept $line
    if {![regexp {["{}]|/\*|\*/} $line]} continue

    # Groups open and close outside strings and comments
    set position 0
    foreach token [regexp -all -inline -indices {"|/\*|\*/|\{|\}} $line] {
      lassign $token first last
      set text [string range $line $first $last]
      if {$in_comment} {
        set in_comment [expr {$text ne "*/"}]
        continue
      }
      if {$in_string} {
        set in_string [expr {$text ne "\""}]
        continue
      }
      switch -- $text {
        "\"" { set in_string 1 }
        "/*" { set in_comment 1 }
        "*/" { lappend unparsed "line $number: comment closed before it opened" }
        "\{" {
          set head [string range $line $position [expr {$first - 1}]]
          if {![regexp {^\s*([A-Za-z_]\w*)\s*\((.*)\)\s*$} $head -> type name]} {
            lappend unparsed "line $number: [string trim $line]"
            set type ""
            set name ""
          }
          set name [string trim $name "\" "]
          lappend stack [list $type $name]
          if {$type eq "library" && [llength $stack] == 1} {
            set library $name
          } elseif {$type eq "cell"} {
            set cell $name
            incr cells
            if {[string match ICG* $cell]} {
              lappend gates $cell
            }
          }
          set position [expr {$last + 1}]
        }
        "\}" {
          if {[llength $stack] == 0} {
            lappend unparsed "line $number: group closed before it opened"
          } else {
            if {[lindex $stack end 0] eq "cell"} {
              set cell ""
            }
            set stack [lrange $stack 0 end-1]
          }
          set position [expr {$last + 1}]
        }
      }
    }
  }
  if {[llength $stack] > 0 || $in_string || $in_comment} {
    lappend unparsed "file ends inside [lindex $stack end 0] [lindex $stack end 1]"
  }
  return [dict create lines $kept library $library cells $cells gates $gates removed $removed \
    others $others unparsed $unparsed]
}

# Liberty lines, gzipped or not
proc liberty_lines {path} {
  set file [open $path rb]
  if {[string match *.gz $path]} {
    zlib push gunzip $file
  }
  fconfigure $file -translation auto -encoding iso8859-1
  set text [read $file]
  close $file
  if {[string index $text end] eq "\n"} {
    set text [string range $text 0 end-1]
  }
  return [split $text "\n"]
}

# Copy of a SEQ library without its clock gates' conditions, with the scan of
# the kit's file and the faults found. The copy is read back and compared with
# the kit, so that a changed kit can't leave it unedited or edited elsewhere.
proc unconditional_copy {source folder} {
  set original [without_clock_gate_conditions [liberty_lines $source]]
  set target [file join $folder [regsub {\.gz$} [file tail $source] ""]]
  set file [open $target w]
  fconfigure $file -translation lf -encoding iso8859-1
  puts $file [join [dict get $original lines] "\n"]
  close $file

  set lines [liberty_lines $target]
  set copy [without_clock_gate_conditions $lines]
  set name [file tail $source]
  set faults {}
  foreach line [dict get $original unparsed] {
    lappend faults "$name $line not understood"
  }
  if {[llength [dict get $original gates]] == 0} {
    lappend faults "$name has no ICG cell"
  }
  foreach gate [dict get $original gates] {
    if {![dict exists [dict get $original removed] $gate]} {
      lappend faults "$name: no condition to remove in $gate"
    }
  }
  if {[dict get $copy cells] != [dict get $original cells]} {
    lappend faults "[file tail $target] has [dict get $copy cells] cells, the kit [dict get $original cells]"
  }
  if {[dict size [dict get $copy removed]] > 0} {
    lappend faults "[file tail $target] keeps conditions in [join [dict keys [dict get $copy removed]] ", "]"
  }
  if {[dict get $copy others] != [dict get $original others]} {
    lappend faults "[file tail $target] has [dict get $copy others] conditions outside the clock gates,\
      the kit [dict get $original others]"
  }
  if {$lines ne [dict get $original lines]} {
    lappend faults "[file tail $target] differs from the kit in more than the clock gates' conditions"
  }
  return [list $target $original $faults]
}

# Sections of check_setup -verbose, as the timer words their headings
set kinds {
  input_delays {input ports? missing set_input_delay} {input ports without set_input_delay}
  output_delays {output ports? missing set_output_delay} {output ports without set_output_delay}
  unclocked {unclocked register/latch pins?} {register clock pins without a clock}
  multiple_clocks {register/latch pins? with multiple clocks} {register clock pins with several clocks}
  unconstrained {unconstrained endpoints?} {unconstrained endpoints}
  loops {combinational loops? in the design} {combinational loops}
  generated_clocks {generated clocks? not connected to a clock source} {generated clocks without a source}
}

# One mode in a session of its own
proc check_mode {mode} {
  global platform kinds
  set start [clock seconds]
  set def [setting CONSTRAINTS_DEF ""]
  set spef [setting CONSTRAINTS_SPEF ""]
  set sdc [setting CONSTRAINTS_[string toupper $mode]_SDC ""]
  set corner [setting CONSTRAINTS_CORNER ss]
  if {$def eq "" || ![file isfile $def]} { error "DEF not found: $def" }
  if {$sdc eq "" || ![file isfile $sdc]} { error "SDC not found: $sdc" }

  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeregfile_64x64.lef

  # Liberty of the corner
  # Each SEQ library is read from a copy without the when conditions of its ICG
  # cells' timing arcs, as sign-off reads it. With SE at 1 in shift the timer
  # takes the kit's conditional CLK to GCLK arc, which only falls, and drops the
  # unconditional one that rises, so the clock stops behind the output clock gates.
  set suffix [string toupper $corner]
  set folder [setting CONSTRAINTS_LIBERTY_DIR [file join [setting TMPDIR /tmp] constraints_liberty_[pid]]]
  file mkdir $folder
  set copies {}
  set faults {}
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    foreach flavour {LVT RVT SLVT} {
      set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${suffix}_nldm_${date}.lib*]
      if {[llength $files] != 1} { error "no single Liberty file for $group $flavour $suffix" }
      set file [lindex $files 0]
      if {$group ne "SEQ"} {
        read_liberty $file
        continue
      }
      lassign [unconditional_copy $file $folder] file scan found
      lappend faults {*}$found
      lassign [captured [list read_liberty $file]] code text
      if {$code} { error "read_liberty stopped on [file tail $file]: [lindex [split [string trim $text] "\n"] end]" }
      foreach message [messages $text] {
        lappend faults "[file tail $file]: $message"
      }
      lappend copies $file $scan
    }
  }
  read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

  # Copies as the timer sees them
  set removed 0
  set gates 0
  foreach {file scan} $copies {
    set library [dict get $scan library]
    set cells [llength [get_lib_cells -quiet $library/*]]
    if {$cells != [dict get $scan cells]} {
      lappend faults "the timer has $cells cells of $library, the file [dict get $scan cells]"
    }
    foreach gate [dict get $scan gates] {
      lassign [captured [list report_lib_cell $library/$gate]] code arcs
      if {$code || ![regexp {CLK -> GCLK} $arcs]} {
        lappend faults "$library/$gate has no CLK to GCLK arc"
      } elseif {[regexp {\n\s*when } $arcs]} {
        lappend faults "$library/$gate keeps a conditional arc"
      }
    }
    foreach count [dict values [dict get $scan removed]] {
      incr removed $count
    }
    incr gates [llength [dict get $scan gates]]
  }
  if {[llength $faults] > 0} {
    report_line liberty FAIL "$mode: [some $faults]"
  } else {
    report_line liberty PASS "$mode: [expr {[llength $copies] / 2}] SEQ libraries read without the $removed\
      conditions of their $gates ICG cells' timing arcs, copies in $folder"
  }

  read_def $def
  if {[llength [get_cells *]] == 0} { error "design has no instances" }

  # Parasitics
  # Every message of the read counts, since a SPEF name that the DEF lacks is only a warning.
  if {$spef ne ""} {
    if {![file isfile $spef]} { error "SPEF not found: $spef" }
    set spef_start [clock seconds]
    lassign [captured [list read_spef $spef]] code text
    if {$code} { error "read_spef stopped: [lindex [split [string trim $text] "\n"] end]" }
    set spef_seconds [seconds_since $spef_start]
    set problems [messages $text]
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set missing [unannotated_loaded $annotation]
    if {$missing > 0} {
      lappend problems "$missing unannotated or partially unannotated drivers"
    }
    if {[llength $problems] > 0} {
      report_line parasitics FAIL "$mode: [file tail $spef]: [some $problems]"
    } else {
      report_line parasitics PASS "$mode: [file tail $spef] annotates every driver with a load, read in $spef_seconds s"
    }
  } else {
    report_line parasitics INFO "$mode: no SPEF, so the clock tree is timed without wires"
  }

  # Constraints
  # The SDCs switch to propagated clocks and take the port budgets from the tree.
  # The timer only warns on a name that matches nothing, so any warning fails.
  set ::clock_tree_built 1
  lassign [captured [list read_sdc $sdc]] code text
  set problems [messages $text]
  set ideal {}
  foreach clock [all_clocks] {
    if {![get_property $clock is_virtual] && ![get_property $clock is_propagated]} {
      lappend ideal [get_name $clock]
    }
  }
  set clocks [lmap clock [all_clocks] { get_name $clock }]
  if {$code} {
    if {[llength $problems] == 0} {
      lappend problems [lindex [split [string trim $text] "\n"] end]
    }
    report_line sdc FAIL "$mode: [file tail $sdc] stopped: [some $problems]"
  } elseif {[llength $problems] > 0} {
    report_line sdc FAIL "$mode: warnings or errors from [file tail $sdc] ([llength $problems]): [some $problems]"
  } elseif {[llength $clocks] == 0} {
    report_line sdc FAIL "$mode: [file tail $sdc] makes no clock"
  } elseif {[llength $ideal] > 0} {
    report_line sdc FAIL "$mode: clocks [join $ideal ", "] are ideal after [file tail $sdc]"
  } else {
    report_line sdc PASS "$mode: [file tail $sdc] read without a message, clocks [join $clocks ", "] and none ideal"
  }

  # Timer's own checks
  set check_start [clock seconds]
  lassign [captured {check_setup -verbose}] code text
  set report [setting CONSTRAINTS_REPORT ""]
  if {$report ne ""} {
    set file [open $report w]
    puts -nonewline $file $text
    close $file
  }
  if {$code} { error "check_setup stopped: [lindex [split [string trim $text] "\n"] end]" }

  # Every line is a heading or an item of the heading above it
  set counts {}
  set listed {}
  set current ""
  set unparsed {}
  set lines 0
  foreach line [split $text "\n"] {
    if {[string trim $line] eq ""} continue
    incr lines
    if {[regexp {^Warning: There (?:is|are) (\d+) (.+)\.$} $line -> count heading]} {
      set current ""
      foreach {kind pattern wording} $kinds {
        if {[regexp "^$pattern\$" $heading]} {
          set current $kind
        }
      }
      if {$current eq "" || [dict exists $counts $current]} {
        lappend unparsed $line
        set current ""
        continue
      }
      dict set counts $current $count
      dict set listed $current {}
    } elseif {$current ne "" && [regexp {^  (\S.*)$} $line -> item]} {
      dict lappend listed $current [string trimright $item]
    } else {
      lappend unparsed $line
    }
  }
  set where [expr {$report eq "" ? "" : ", listed in [file tail $report]"}]
  if {[llength $unparsed] > 0} {
    report_line check_setup FAIL "$mode: [llength $unparsed] lines not understood: [some $unparsed]"
  } else {
    report_line check_setup INFO "$mode: [dict size $counts] sections in $lines lines$where,\
      [seconds_since $check_start] s"
  }

  set held_registers {}
  foreach {kind pattern wording} $kinds {
    if {![dict exists $counts $kind]} {
      report_line $kind PASS "$mode: none"
      continue
    }
    set count [dict get $counts $kind]
    set items [dict get $listed $kind]

    # A loop is listed pin by pin with its cut point. The SDCs cut none, so every loop fails.
    if {$kind eq "loops"} {
      report_line $kind FAIL "$mode: $wording ($count): [some $items]"
      continue
    }
    if {$count != [llength $items]} {
      report_line $kind FAIL "$mode: $count reported but [llength $items] listed"
      continue
    }

    # The clock that a mode holds at a constant leaves its own registers
    # unclocked, such as the reset synchronizer on clk in shift. A clock pin
    # passes when the timer holds it constant and every port behind it has
    # a case value. The data pins of such a register are then unconstrained
    # and pass too.
    set expected {}
    set found {}
    if {$kind eq "unclocked"} {
      foreach name $items {
        set pin [sta::find_pin $name]
        set held ""
        if {$pin ne "" && [sta::pin_sim_logic_value $pin] in {0 1}} {
          set ports [cone_ports $pin 10000]
          set held [lsort -unique [lmap port $ports { get_full_name $port }]]
          foreach port $ports {
            if {[sta::pin_case_logic_value $port] ni {0 1}} {
              set held ""
              break
            }
          }
        }
        if {$held ne ""} {
          lappend expected "$name (held by [join $held ", "])"
          dict set held_registers [get_full_name [get_cells -of_objects $pin]] 1
        } else {
          lappend found $name
        }
      }
    } elseif {$kind eq "unconstrained"} {
      foreach name $items {
        set pin [sta::find_pin $name]
        if {$pin ne "" && ![$pin is_top_level_port]
            && [dict exists $held_registers [get_full_name [get_cells -of_objects $pin]]]} {
          lappend expected $name
        } else {
          lappend found $name
        }
      }
    } else {
      set found $items
    }
    if {[llength $found] > 0} {
      report_line $kind FAIL "$mode: $wording ([llength $found]): [some $found]"
    } elseif {[llength $expected] == 0} {
      report_line $kind PASS "$mode: none"
    } else {
      report_line $kind PASS "$mode: only pins of registers whose clock is held constant ([llength $expected]): [some $expected]"
    }
  }
  report_line constraints INFO "$mode: completed in [seconds_since $start] s"
}

# Session of one mode
set mode [setting CONSTRAINTS_MODE ""]
if {$mode ne ""} {
  if {[catch {check_mode $mode} message]} {
    puts "run FAIL $mode: $message"
    exit 1
  }
  exit 0
}

# Driver: the modes side by side, then the verdict
proc drive {} {
  set script [file normalize [info script]]
  set root [file dirname [file dirname $script]]
  set modes [setting CONSTRAINTS_MODES "func shift"]
  set limit [setting CONSTRAINTS_TIMEOUT_S 1800]
  set work [setting CONSTRAINTS_LOG_DIR [file join [setting TMPDIR /tmp] constraints_[pid]]]
  file mkdir $work
  set timeout [auto_execok timeout]
  if {$timeout eq ""} { error "no timeout command" }
  report_line constraints INFO "DEF [setting CONSTRAINTS_DEF -], SPEF [setting CONSTRAINTS_SPEF -],\
    corner [setting CONSTRAINTS_CORNER ss], modes [join $modes ", "], logs in $work"

  set runs {}
  foreach mode $modes {
    set variable CONSTRAINTS_[string toupper $mode]_SDC
    set ::env($variable) [setting $variable [file join $root constraints $mode.sdc]]
    set ::env(CONSTRAINTS_MODE) $mode
    set ::env(CONSTRAINTS_REPORT) [file join $work check_setup_$mode.txt]
    set ::env(CONSTRAINTS_LIBERTY_DIR) [file join $work liberty_$mode]
    set log [file join $work constraints_$mode.log]
    set command [list {*}$timeout $limit [setting OPENROAD_EXE openroad] -threads [setting CONSTRAINTS_THREADS 2] \
      -exit -no_init -no_splash $script >& $log]
    lappend runs $mode [open |$command w] $log
  }

  set items {liberty sdc parasitics check_setup input_delays output_delays unclocked unconstrained loops
    multiple_clocks generated_clocks constraints}
  foreach {mode channel log} $runs {
    set status 0
    if {[catch {close $channel}]} {
      set status 1
      if {[lindex $::errorCode 0] eq "CHILDSTATUS"} {
        set status [lindex $::errorCode 2]
      }
    }
    set output ""
    if {[file exists $log]} {
      set file [open $log]
      set output [read $file]
      close $file
    }
    set seen {}
    set stopped 0
    foreach line [split $output "\n"] {
      if {[regexp {^([a-z_]+) (PASS|FAIL|INFO) (\S+): (.*)$} $line -> item result name text] && $name eq $mode} {
        report_line $item $result "$mode: $text"
        dict set seen $item 1
        if {$item eq "run"} {
          set stopped 1
        }
      }
    }
    if {$status == 124} {
      report_line run FAIL "$mode: timed out after $limit s"
    } elseif {$status != 0 && !$stopped} {
      set errors [lsearch -all -inline -nocase [split $output "\n"] "*error*"]
      report_line run FAIL "$mode: session ended with status $status: [some $errors]"
    }
    set missing [lmap item $items { expr {[dict exists $seen $item] ? [continue] : $item} }]
    if {[llength $missing] > 0} {
      report_line results FAIL "$mode: no result for [join $missing ", "]"
    }
  }
}

if {[catch drive message]} {
  report_line constraints FAIL "could not complete: $message"
}
finish
