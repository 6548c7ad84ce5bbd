name,figure,value
marsala_xbar,bench_sustained_pct,100
marsala_xbar,cell_area_um2,8396.55
marsala_xbar,core_area_um2,21918.2
marsala_xbar,die_area_um2,23649.4
marsala_xbar,hold_slack_ns,4.5e-05
marsala_xbar,period_ns,1
marsala_xbar,power_mw,78.1738
marsala_xbar,setup_slack_ns,0.029219
marsala_xbar,synth_cells,44758
marsala_xbar,wire_length_um,817813
