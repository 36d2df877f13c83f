name,figure,value
bshe,bench_metablock_cycles,28707
bshe,bench_metablock_cycles_backpressure,28706
bshe,cell_area_um2,13760.3
bshe,core_area_um2,42052.5
bshe,die_area_um2,43850.6
bshe,excepted_endpoints,0
bshe,exceptions,4
bshe,hold_slack_ns,0.012835
bshe,period_ns,0.952
bshe,power_mw,68.5841
bshe,setup_slack_ns,0.04402
bshe,synth_cells,78167
bshe,timed_endpoints,66524
bshe,wire_length_um,570976
bshe_eco,bench_metablock_cycles,28707
bshe_eco,bench_metablock_cycles_backpressure,28706
bshe_eco,cell_area_um2,13760.3
bshe_eco,core_area_um2,42052.5
bshe_eco,die_area_um2,43850.6
bshe_eco,excepted_endpoints,0
bshe_eco,exceptions,4
bshe_eco,hold_slack_ns,0.012853
bshe_eco,period_ns,0.952
bshe_eco,power_mw,68.5837
bshe_eco,setup_slack_ns,0.04402
bshe_eco,synth_cells,78380
bshe_eco,timed_endpoints,66528
bshe_eco,wire_length_um,571075
