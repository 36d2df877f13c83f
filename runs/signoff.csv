name,figure,value
bshe,bench_metablock_cycles,28707
bshe,cell_area_um2,12689.4
bshe,core_area_um2,42052.5
bshe,die_area_um2,43850.6
bshe,excepted_endpoints,0
bshe,exceptions,4
bshe,hold_slack_ns,0.00121
bshe,period_ns,0.952
bshe,power_mw,68.3958
bshe,setup_slack_ns,0.055752
bshe,synth_cells,76921
bshe,timed_endpoints,66452
bshe,wire_length_um,586126
