name,figure,value
btr,bench_burst_cycles,384
btr,cell_area_um2,957729
btr,core_area_um2,3.0752e+06
btr,die_area_um2,3.15323e+06
btr,excepted_endpoints,2840
btr,exceptions,10
btr,hold_slack_ns,0.042025
btr,max_delays_ns,8.7
btr,period_ns,8.7
btr,power_mw,53.8056
btr,setup_slack_ns,0.374325
btr,synth_cells,46298
btr,timed_endpoints,32306
btr,wire_length_um,3.00925e+06
