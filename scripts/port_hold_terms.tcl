# Hold paths into the input port registers, with the setup paths of the same
# endpoints, for scripts/port_hold_terms.py

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} { error "$name is not set" }
  return $default
}

set platform [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7]
set def [setting TERMS_DEF]
set spef [setting TERMS_SPEF]
set sdc [setting TERMS_SDC]
set corner [setting TERMS_CORNER]
set out [setting TERMS_OUT]
# The word placement in place of a SPEF times the wires as the flow does
# before routing
foreach file [list $def $sdc {*}[expr {$spef eq "placement" ? {} : [list $spef]}]] {
  if {![file isfile $file]} { error "not found: $file" }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef

# Two corners load as the flow loads them, one session for both
set corners [string toupper $corner]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    foreach flavour {LVT RVT SLVT} {
      set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${date}.lib*]
      if {[llength $files] != 1} { error "no single Liberty file for $group $flavour $corner" }
      read_liberty {*}$option [lindex $files 0]
    }
  }
  read_liberty {*}$option $platform/lib/NLDM/fakeregfile_64x64.lib
}
read_def $def

if {$spef eq "placement"} {
  set ::env(PLATFORM_DIR) $platform
  source [file join [file dirname [info script]] .. flow parasitics.tcl]
  estimate_parasitics -placement
} else {
  foreach corner $corners {
    read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $corner] : {}}] $spef
  }
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  source [file join [file dirname [info script]] annotation.tcl]
  set missing [unannotated_loaded $annotation]
  if {$missing > 0} { error "$missing unannotated or partially unannotated drivers in $spef" }
}

# The reference register is chosen on these wires
set ::clock_tree_built 1
read_sdc $sdc

foreach corner $corners {
  set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  set file [expr {[llength $corners] > 1 ? "$out.$corner" : $out}]
  set stream [open $file w]
  foreach clock [all_clocks] {
    if {[llength [get_property $clock sources]] == 0} continue
    set name [get_name $clock]
    set mean [expr {[llength $corners] > 1 ? [mean_clock_arrival $name $corner] : [mean_clock_arrival $name]}]
    puts $stream "MEAN $name [format %.3f $mean]"
  }

  # Worst path to each endpoint of a group
  foreach {group patterns} [setting TERMS_GROUPS] {
    set ports [get_ports -quiet $patterns]
    if {[llength $ports] == 0} { error "group $group matches no port" }
    puts $stream "GROUP $group [llength $ports]"
    close $stream
    sta::redirect_file_append_begin $file
    report_checks -path_delay min {*}$option -from $ports -group_path_count 1000000 \
      -endpoint_path_count 1 -format full_clock_expanded -digits 3 -fields {input_pin}
    sta::redirect_file_end

    # Setup paths give the late reference and the early register clock
    set stream [open $file a]
    puts $stream "SETUP $group"
    close $stream
    sta::redirect_file_append_begin $file
    report_checks -path_delay max {*}$option -from $ports -group_path_count 1000000 \
      -endpoint_path_count 1 -format full_clock_expanded -digits 3 -fields {input_pin}
    sta::redirect_file_end
    set stream [open $file a]
  }
  puts $stream "END"
  close $stream
}
exit 0
