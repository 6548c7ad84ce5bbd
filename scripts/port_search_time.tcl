# Wall time of one path search from each named port, at one corner

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc seconds_since {start} {
  format %.3f [expr {([clock milliseconds] - $start) / 1000.0}]
}

set root [file normalize [file join [file dirname [info script]] ..]]
set platform [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7]
set corner [setting CORNER SS]
set layout [setting LAYOUT [file join $root build layout13]]
set mode [setting MODE func]
set sdc [setting SDC [file join $root constraints $mode.sdc]]
set ports [setting PORTS {ing_data[568] ing_data[569] ing_data[570]}]

# Cells and macro, slow corner
set start [clock milliseconds]
foreach family {AO INVBUF OA SIMPLE} {
  foreach flavor {LVT SLVT} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${flavor}_${corner}_nldm_*.lib.gz]
  }
}
foreach flavor {LVT SLVT} {
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_*.lib]
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

# Routed layout and its extraction
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def [file join $layout 6_final.def]
read_spef [file join $layout $corner.spef]
puts "load [seconds_since $start] s"

# CRPR=0 turns off clock reconvergence pessimism removal, for comparison
# only. Sign-off times with it on.
set sta_crpr_enabled [setting CRPR 1]

# Constraints as sign-off reads them, from the project's root
set ::clock_tree_built 1
set start [clock milliseconds]
cd $root
source $sdc
puts "sdc [seconds_since $start] s"
if {[info exists outside] && [set at [lsearch $outside -reference_pin]] >= 0} {
  puts "reference pin [get_full_name [lindex $outside $at+1]]"
}

set start [clock milliseconds]
report_worst_slack -max
puts "full search [seconds_since $start] s"

# Timer records
foreach count {endpoint_count clk_info_count tag_count tag_group_count path_count} {
  puts "$count [sta::$count]"
}

# One search per port and direction. An output is searched to, others from.
puts [format "%-20s %-6s %10s %10s" port dir max_s min_s]
foreach name $ports {
  set port [get_ports $name]
  set side [expr {[get_property $port direction] eq "output" ? "-to" : "-from"}]
  set times {}
  foreach delay {max min} {
    set start [clock milliseconds]
    report_checks $side $port -path_delay $delay -format end
    lappend times [seconds_since $start]
  }
  puts [format "%-20s %-6s %10s %10s" $name [get_property $port direction] {*}$times]
}
