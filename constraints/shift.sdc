# Scan shift mode of marsala_xbar (ps, fF)

# Scan clock
set scan_period 10000
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# Shift holds test_mode and scan_en at 1, so the clock mux passes scan_clk to
# every register and the clock gates stay open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# clk reaches no register while the clock mux selects scan_clk. It gets no
# clock here, and a constant 0, so that no path starts from it.
set_case_analysis 0 [get_ports clk]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register file has only a typical timing view, so its arcs get 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# Port budgets, 40% of the scan period, from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set input_budget [expr {0.40 * $scan_period}]
set output_budget [expr {0.40 * $scan_period}]

# The tester and the neighbours drive every input from scan_clk, rst_n
# included, which takes the bypassed synchronizer straight to the registers.
set inputs [get_ports {req_* ing_data* ing_valid* ing_sop* ing_eop* egr_credit* scan_in* rst_n}]
set_input_delay {*}$outside -max $input_budget $inputs

# Input minimum
# The neighbours' columns shift on scan_clk and launch through the same
# DFFHQNx1 and BUFx4 as in functional mode, so their inputs keep the 25 ps
# of the functional SDC. This mode is the only one that times the capture
# edge on scan_clk, so the data pins keep their hold checks here. The scan
# inputs and rst_n come from the tester.
set input_minimum 25
set neighbours [get_ports {req_* ing_data* ing_valid* ing_sop* ing_eop* egr_credit*}]
set_input_delay {*}$outside -min $input_minimum $neighbours
set_input_delay {*}$outside -min 0 [get_ports {scan_in* rst_n}]

set outputs [all_outputs]
set_output_delay {*}$outside -max $output_budget $outputs
set_output_delay {*}$outside -min 0 $outputs
