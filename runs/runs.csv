run,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,area_um2,record
layout-1,cts,4.7,0.0,-76.6,,,,place_ports_hold.rst
layout-2,place,-104.7,-25432.9,,,,,place_ports_hold.rst
layout-2,cts,1.9,0.0,-53.1,,,10965.0,place_ports_hold.rst
layout-3,cts,,,,,,,place_ports_hold.rst
layout-4,place,-456.0,-337536.3,,,,9547.7,place_regions.rst
layout-4,cts,-133.0,-93761.4,22.7,,,10491.3,cts_trial.rst
layout-5,place,-446.5,-276512.2,,,,9785.7,place_regions.rst
layout-5,cts,-173.4,-105354.6,28.5,,,10811.4,cts_trial.rst
