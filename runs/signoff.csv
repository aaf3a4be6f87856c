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
btr_150,bench_burst_cycles,384
btr_150,cell_area_um2,982641
btr_150,core_area_um2,3.0752e+06
btr_150,die_area_um2,3.15323e+06
btr_150,excepted_endpoints,2840
btr_150,exceptions,10
btr_150,hold_slack_ns,0.06565
btr_150,max_delays_ns,6.666
btr_150,period_ns,6.666
btr_150,power_mw,70.7509
btr_150,setup_slack_ns,0.370897
btr_150,synth_cells,46945
btr_150,timed_endpoints,32306
btr_150,wire_length_um,3.1946e+06
btr_eco,bench_burst_cycles,384
btr_eco,cell_area_um2,958600
btr_eco,core_area_um2,3.0752e+06
btr_eco,die_area_um2,3.15323e+06
btr_eco,excepted_endpoints,2840
btr_eco,exceptions,10
btr_eco,hold_slack_ns,0.093686
btr_eco,max_delays_ns,8.7
btr_eco,period_ns,8.7
btr_eco,power_mw,54.4944
btr_eco,setup_slack_ns,0.159784
btr_eco,synth_cells,46298
btr_eco,timed_endpoints,32306
btr_eco,wire_length_um,3.01106e+06
btr_fe,bench_burst_cycles,384
btr_fe,cell_area_um2,971764
btr_fe,core_area_um2,3.0752e+06
btr_fe,die_area_um2,3.15323e+06
btr_fe,excepted_endpoints,3034
btr_fe,exceptions,10
btr_fe,hold_slack_ns,0.093649
btr_fe,max_delays_ns,8.7
btr_fe,period_ns,8.7
btr_fe,power_mw,54.7567
btr_fe,setup_slack_ns,0.157995
btr_fe,synth_cells,46939
btr_fe,timed_endpoints,32504
btr_fe,wire_length_um,3.06276e+06
btr_lp,bench_burst_cycles,384
btr_lp,cell_area_um2,937403
btr_lp,core_area_um2,3.0752e+06
btr_lp,die_area_um2,3.15323e+06
btr_lp,excepted_endpoints,2952
btr_lp,exceptions,10
btr_lp,hold_slack_ns,0.054207
btr_lp,max_delays_ns,8.7
btr_lp,period_ns,8.7
btr_lp,power_mw,37.7932
btr_lp,setup_slack_ns,1.68923
btr_lp,synth_cells,40937
btr_lp,timed_endpoints,32830
btr_lp,wire_length_um,3.20592e+06
btr_mo,bench_burst_cycles,384
btr_mo,cell_area_um2,971764
btr_mo,core_area_um2,3.0752e+06
btr_mo,die_area_um2,3.15323e+06
btr_mo,excepted_endpoints,3034
btr_mo,exceptions,10
btr_mo,hold_slack_ns,0.093378
btr_mo,max_delays_ns,8.7
btr_mo,period_ns,8.7
btr_mo,power_mw,54.7127
btr_mo,setup_slack_ns,0.157912
btr_mo,synth_cells,46524
btr_mo,timed_endpoints,32504
btr_mo,wire_length_um,3.06441e+06
