run,stage,wns_ps,tns_ps,hold_wns_ps,overflow_first,overflow_final,drc,area_um2,record,netlist,recorded_in
layout-1,cts,4.7,0.0,-76.6,,,,,place_ports_hold.rst,placeholder,0a05fc8
layout-2,place,-104.7,-25432.9,,,,,,place_ports_hold.rst,placeholder,0a05fc8
layout-2,cts,1.9,0.0,-53.1,,,,10965.0,place_ports_hold.rst,placeholder,0a05fc8
layout-3,cts,,,,,,,,place_ports_hold.rst,placeholder,0a05fc8
layout-4,place,-456.0,-337536.3,,,,,9547.7,place_regions.rst,placeholder,0a05fc8
layout-4,cts,-133.0,-93761.4,22.7,,,,10491.3,cts_trial.rst,placeholder,0a05fc8
layout-5,place,-446.5,-276512.2,,,,,9785.7,place_regions.rst,placeholder,140e6b9
layout-5,cts,-173.4,-105354.6,28.5,,,,10811.4,cts_trial.rst,placeholder,140e6b9
layout-6,place,-992.0,-1487429.0,-10.5,,,,10133.1,place_scheduling.rst,real,7b6c24d
layout-7,place,51.2,0.0,-11.6,,,,10522.9,place_scheduling.rst,real,7b6c24d
layout-8,place,-112.9,-19564.1,-10.2,,,,10457.9,place_scheduling.rst,real,7b6c24d
layout-8,cts,-118.9,-73328.5,-67.9,,,,11616.4,place_scheduling.rst,real,7b6c24d
layout-8,grt,,,,69848,,,,place_scheduling.rst,real,7b6c24d
layout-9,place,51.0,0.0,-9.9,,,,10516.2,place_scheduling.rst,real,7b6c24d
layout-9,cts,4.2,0.0,8.6,,,,11545.6,place_scheduling.rst,real,7b6c24d
layout-9,grt,,,,43633,,,,place_scheduling.rst,real,ecec4b5
layout-10,place,38.9,0.0,,,,,,route_sram_columns.rst,real,9640707
layout-10,cts,-313.3,-126841.1,,,,,,route_sram_columns.rst,real,9640707
layout-10,grt,,,,147584,,,,route_sram_columns.rst,real,9640707
layout-11,place,38.0,0.0,,,,,,route_sram_columns.rst,real,9640707
layout-11,grt,,,,119414,,,,route_sram_columns.rst,real,9640707
layout-12,place,30.9,0.0,,,,,,route_sram_columns.rst,real,9640707
layout-12,cts,40.1,0.0,20.3,,,,11040.3,route_sram_columns.rst,real,9640707
layout-12,grt,,,,16476,,,,route_sram_columns.rst,real,9640707
layout-13,place,48.1,0.0,,,,,,route_sram_columns.rst,real,9640707
layout-13,cts,40.6,0.0,22.8,,,,10865.4,route_sram_columns.rst,real,9640707
layout-13,grt,-533.0,-47532.5,-26.8,7508,,,10865.4,route_sram_columns.rst,real,9640707
layout-13,grt-repair,-75.8,-179.0,4.9,12436,,,11986.4,route_sram_columns.rst,real,9640707
layout-13,grt-setup,10.4,0.0,-23.7,7428,,,11111.5,route_sram_columns.rst,real,9640707
layout-13,route,,,,,,5252,11111.5,route_sram_columns.rst,real,9640707
layout-14a,cts,45.5,0.0,16.6,,,,10933.8,layout14.rst,real,60c385b
layout-14a,grt,,,,41224,,,10933.8,layout14.rst,real,60c385b
layout-14b,grt,,,,35250,,,,layout14.rst,real,60c385b
layout-14,grt,,,,6333,,,,layout14.rst,real,60c385b
layout-14,grt-setup,-38.1,,-3.2,,,,,layout14.rst,real,60c385b
layout-14,route,,,,,,4137,,layout14.rst,real,185058a
layout-15a,grt,-120.6,,-7.4,14977,,,,layout15.rst,real,53e43ef
layout-15b,grt,18.7,,-12.5,64,,,,layout15.rst,real,53e43ef
layout-15c,grt,25.6,,-13.5,65,,,,layout15.rst,real,53e43ef
layout-15d,grt,17.7,,-0.1,85,,,,layout15.rst,real,53e43ef
layout-15,route,42.6,0.0,-1.9,85,,0,8800.8,layout16.rst,real,e4a5954
layout-16,route,39.4,0.0,5.6,85,,0,8856.7,layout16.rst,real,e4a5954
layout-14-trunk,cts,38.9,0.0,9.1,,,,,clock_tree.rst,real,7c39322
layout-14-trunk,grt,,,,6596,,,,clock_tree.rst,real,7c39322
layout-14-trunk,grt-setup,-6.3,,-42.1,,,,,clock_tree.rst,real,7c39322
layout-14-trunk,route,,,,,,3538,,clock_tree.rst,real,7c39322
layout-14-halves,cts,44.2,0.0,9.6,,,,,clock_tree.rst,real,90ce016
layout-14-halves,grt-setup,-81.2,,-58.4,6290,,,,clock_tree.rst,real,90ce016
layout-18,route,39.4,0.0,5.7,79,244,0,8856.7,layout18.rst,real,3b4304c
layout-19-trial-a,grt-setup,17.7,,5.1,105,207,,,layout19.rst,real,514a3c1
layout-19-trial-b,grt-setup,26.7,,-1.8,11,205,,,layout19.rst,real,514a3c1
layout-19-trial-c,grt-setup,21.8,,-1.5,11,27,,,layout19.rst,real,514a3c1
layout-19-trial-d,grt-setup,21.8,,-1.5,11,27,,,layout19.rst,real,9801b48
layout-19-trial-e,grt-setup,13.8,,-8.5,21,28,,,layout19.rst,real,514a3c1
layout-19-trial-f,grt-setup,17.1,,5.0,40,89,,,layout19.rst,real,514a3c1
layout-19-trial-g,grt-setup,-14.0,,-4.9,11,19,,,layout19.rst,real,514a3c1
layout-19-trial-h,grt-setup,-10.3,,2.2,,24,,,layout19.rst,real,fa5db52
layout-19,route,40.1,0.0,6.4,11,27,0,8901.2,layout19.rst,real,514a3c1
layout-19-trial-i,grt-setup,13.1,,-5.4,348,105,,,layout19.rst,real,395ef9c
layout-20-trial-a,route-flow,32.4,,,,24,,,input_port_hold.rst,real,3fc6113
layout-20-trial-b,route-flow,32.7,,,,44,,,input_port_hold.rst,real,3fc6113
layout-20-trial-c,route-flow,33.7,,,,41,,,input_port_hold.rst,real,3fc6113
layout-20-trial-m,route-flow,13.1,,,,43,0,,input_port_hold.rst,real,3fc6113
layout-20-trial-n,route-flow,41.1,,,,24,0,,input_port_hold.rst,real,3fc6113
layout-20-margin-0,route-flow,35.2,,,,41,0,,input_port_hold.rst,real,3fc6113
layout-20-margin-1,route-flow,32.7,,,,38,,,input_port_hold.rst,real,3fc6113
layout-20-margin-2,route-flow,-14.8,,,,32,0,,input_port_hold.rst,real,3fc6113
layout-20-margin-3,route-flow,41.7,,,,28,0,,input_port_hold.rst,real,3fc6113
layout-20-margin-5,route-flow,-9.8,,,,34,0,,input_port_hold.rst,real,3fc6113
layout-20-margin-10,route-flow,-18.4,,,,49,0,,input_port_hold.rst,real,3fc6113
layout-20,route,29.2,0.0,0.05,33,19,0,8396.5,layout20.rst,real,3fc6113
