# Drivers that the annotation report lists, but for those with no load
proc unannotated_loaded {text} {
  set count 0
  set listed 0
  foreach kind {unannotated {partially unannotated}} {
    if {![regexp "Found (\\d+) $kind drivers" $text -> found]} {
      error "parasitic annotation not reported"
    }
    incr listed $found
  }
  set names {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
      lappend names $name
    }
  }
  if {[llength $names] != $listed} {
    error "annotation report lists [llength $names] drivers against $listed counted"
  }
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      error "annotation report names $name, which is no pin"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction != output"]] \
          + [llength [get_ports -quiet -of_objects $net -filter "direction != input"]] > 0} {
      incr count
    } else {
      puts "annotation INFO $name drives no load and has no wire"
    }
  }
  return $count
}
