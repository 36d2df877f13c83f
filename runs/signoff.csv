name,figure,value
bshe,bench_metablock_cycles,28707
bshe,bench_metablock_cycles_backpressure,28706
bshe,cell_area_um2,12596.1
bshe,core_area_um2,42052.5
bshe,die_area_um2,43850.6
bshe,excepted_endpoints,0
bshe,exceptions,4
bshe,hold_slack_ns,0.011484
bshe,period_ns,0.952
bshe,power_mw,68.4311
bshe,setup_slack_ns,0.054551
bshe,synth_cells,77857
bshe,timed_endpoints,66500
bshe,wire_length_um,574138
