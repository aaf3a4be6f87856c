name,figure,value
btr,bench_burst_cycles,384
btr,cell_area_um2,958101
btr,core_area_um2,3.0752e+06
btr,die_area_um2,3.15323e+06
btr,excepted_endpoints,2840
btr,exceptions,10
btr,hold_slack_ns,0.05719
btr,max_delays_ns,8.7
btr,period_ns,8.7
btr,power_mw,54.5033
btr,setup_slack_ns,1.89551
btr,synth_cells,46172
btr,timed_endpoints,32306
btr,wire_length_um,3.29644e+06
btr_150,bench_burst_cycles,384
btr_150,cell_area_um2,987309
btr_150,core_area_um2,3.0752e+06
btr_150,die_area_um2,3.15323e+06
btr_150,excepted_endpoints,2840
btr_150,exceptions,10
btr_150,hold_slack_ns,0.03184
btr_150,max_delays_ns,6.666
btr_150,period_ns,6.666
btr_150,power_mw,71.2247
btr_150,setup_slack_ns,0.378376
btr_150,synth_cells,47291
btr_150,timed_endpoints,32306
btr_150,wire_length_um,3.28654e+06
btr_eco,bench_burst_cycles,384
btr_eco,cell_area_um2,958633
btr_eco,core_area_um2,3.0752e+06
btr_eco,die_area_um2,3.15323e+06
btr_eco,excepted_endpoints,2840
btr_eco,exceptions,10
btr_eco,hold_slack_ns,0.091154
btr_eco,max_delays_ns,8.7
btr_eco,period_ns,8.7
btr_eco,power_mw,55.2229
btr_eco,setup_slack_ns,1.85462
btr_eco,synth_cells,46172
btr_eco,timed_endpoints,32306
btr_eco,wire_length_um,3.29741e+06
btr_fe,bench_burst_cycles,384
btr_fe,cell_area_um2,971753
btr_fe,core_area_um2,3.0752e+06
btr_fe,die_area_um2,3.15323e+06
btr_fe,excepted_endpoints,3034
btr_fe,exceptions,10
btr_fe,hold_slack_ns,0.091428
btr_fe,max_delays_ns,8.7
btr_fe,period_ns,8.7
btr_fe,power_mw,55.4716
btr_fe,setup_slack_ns,0.843039
btr_fe,synth_cells,46563
btr_fe,timed_endpoints,32504
btr_fe,wire_length_um,3.33771e+06
btr_lp,bench_burst_cycles,384
btr_lp,cell_area_um2,937246
btr_lp,core_area_um2,3.0752e+06
btr_lp,die_area_um2,3.15323e+06
btr_lp,excepted_endpoints,2952
btr_lp,exceptions,10
btr_lp,hold_slack_ns,0.062395
btr_lp,max_delays_ns,8.7
btr_lp,period_ns,8.7
btr_lp,power_mw,38.4872
btr_lp,setup_slack_ns,1.93046
btr_lp,synth_cells,40952
btr_lp,timed_endpoints,32830
btr_lp,wire_length_um,3.1604e+06
btr_mo,bench_burst_cycles,384
btr_mo,cell_area_um2,971753
btr_mo,core_area_um2,3.0752e+06
btr_mo,die_area_um2,3.15323e+06
btr_mo,excepted_endpoints,3034
btr_mo,exceptions,10
btr_mo,hold_slack_ns,0.091417
btr_mo,max_delays_ns,8.7
btr_mo,period_ns,8.7
btr_mo,power_mw,55.4265
btr_mo,setup_slack_ns,0.845179
btr_mo,synth_cells,47159
btr_mo,timed_endpoints,32504
btr_mo,wire_length_um,3.33907e+06
