run,date,commit,lanes,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells,note
007,2026-12-23,9d76238,5,detail_place,71.1,0.0,-11.6,,,10622.0,79690,trial placement; ideal clocks
007,2026-12-23,9d76238,6,detail_place,59.2,0.0,-13.6,,,13271.2,87818,trial placement; ideal clocks
