# Functional mode of marsala_xbar (ps, fF)

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# The specification requires test_mode and scan_en at 0 in functional mode,
# so the clock mux passes clk and every clock gate follows its enable.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# scan_clk reaches no register while the clock mux selects clk. It gets no
# clock here, and a constant 0, so that no path starts from it.
set_case_analysis 0 [get_ports scan_clk]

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

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Input minimum
# The ingress and egress columns launch through a DFFHQNx1 and a BUFx4, 41.8
# ps at FF and 5% early derate. Their data may change 25 ps after the
# reference register's early clock, and the integration notes state it as a
# requirement on the chip.
set input_minimum 25

# North edge, requests
set requests [get_ports {req_valid* req_port* req_mgmt}]
set_input_delay {*}$outside -max 500 $requests
set_input_delay {*}$outside -min $input_minimum $requests

# North edge, cell beats
set beats [get_ports {ing_data* ing_valid* ing_sop* ing_eop*}]
set_input_delay {*}$outside -max 400 $beats
set_input_delay {*}$outside -min $input_minimum $beats

# North edge, grants and credits
set grants [get_ports {gnt_valid* gnt_port* gnt_mgmt ing_credit* ing_ready}]
set_output_delay {*}$outside -max 500 $grants
set_output_delay {*}$outside -min 0 $grants

# South edge, egress credits
set credits [get_ports egr_credit*]
set_input_delay {*}$outside -max 450 $credits
set_input_delay {*}$outside -min $input_minimum $credits

# South edge, egress link
set egress [get_ports {egr_data* egr_valid* egr_sop* egr_eop* egr_mgmt egr_ready}]
set_output_delay {*}$outside -max 400 $egress
set_output_delay {*}$outside -min 0 $egress

# West edge, scan data
# The chains are stitched in the layout and run on clk in this mode, so their
# ports keep the functional budget of the west edge.
set_input_delay {*}$outside -max 400 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 400 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Reset
# rst_n is asynchronous to clk and enters through the two-stage synchronizer.
# Its wire to the first stage is bounded to one period, so the reset keeps its
# length in cycles, and no hold check applies to an asynchronous edge.
# The input delay gives the path a launch clock, and the bound below, which
# counts it, replaces its setup check.
set_input_delay {*}$outside -max 400 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
