# gatesyn script for marsala_xbar: gatesyn tools/synth.tcl OUT_DIR [STUB.sv ..]
set out [lindex $argv 0]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
file mkdir $out/reports
set_thread_count 8

# Slow corner, LVT first for units, flops and most logic
set libs {}
foreach vt {LVT SLVT} {
  lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
lappend libs $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
lappend libs $lib_dir/fakeregfile_64x64.lib
read_liberty {*}$libs

# Cells the layout bars, and flops without a scan twin
# Only DFFHQNx1 to x3 stay, which the layout swaps for SDFHx1 to x3.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# Wires of the kit
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_64x64.lef
flow_source $platform/setRC.tcl

# Registers pair by name with the RTL, for the sign-off checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# RTL
# A stub with ports alone stands for a unit that is not written yet.
set sources [lsort [glob rtl/*.sv]]
set stubs [lrange $argv 1 end]
if {[llength $stubs]} {
  read_rtl -empty_blackboxes {*}$stubs
}
read_rtl -top marsala_xbar {*}$sources

read_sdc -read_dir /opt/signoff constraints/func.sdc

# Synthesis derates cells 5% past sign-off, as room for placement and wires.
set_timing_derate -late 1.10 -cell_delay

synthesize -stages $out/stages

write_netlist $out/marsala_xbar.v
write_reference -findings $out/reference.findings $out/reference.v
write_register_record $out/registers.tsv

report_results > $out/reports/results.txt
report_cell_usage -flat > $out/reports/cells.txt
report_estimate -path_count 4 > $out/reports/estimate.txt
report_checks -path_count 20 > $out/reports/paths.txt
report_check_types > $out/reports/electrical.txt
report_self_check > $out/reports/self_check.txt
