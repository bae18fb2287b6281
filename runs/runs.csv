run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2
place_first,8dc189d,placement,51.4,0,-3.3,0,not routed,7382
synth_first,8dc189d,synthesis,,,,,,6401
synth_lanes2,8dc189d,synthesis (LANES 2),,,,,,5732
