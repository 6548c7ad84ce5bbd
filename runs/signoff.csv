name,figure,value
marsala_xbar,bench_sustained_pct,100
marsala_xbar,cell_area_um2,9134.95
marsala_xbar,core_area_um2,21925.4
marsala_xbar,die_area_um2,23657
marsala_xbar,hold_slack_ns,-0.012284
marsala_xbar,period_ns,1
marsala_xbar,power_mw,78.7195
marsala_xbar,setup_slack_ns,0.04798
marsala_xbar,synth_cells,44598
marsala_xbar,wire_length_um,1.04682e+06
