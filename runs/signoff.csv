name,figure,value
interleave_cal,bench_cal_cycles,1481
interleave_cal,cell_area_um2,8582.3
interleave_cal,core_area_um2,23566.9
interleave_cal,die_area_um2,24253.7
interleave_cal,excepted_endpoints,664
interleave_cal,exceptions,32
interleave_cal,hold_slack_ns,0.009897
interleave_cal,max_delays_ns,1.332
interleave_cal,period_ns,0.888889
interleave_cal,power_mw,121.306
interleave_cal,setup_slack_ns,0.02673
interleave_cal,synth_cells,48386
interleave_cal,timed_endpoints,72923
interleave_cal,wire_length_um,387940
interleave_cal_1200,bench_cal_cycles,1497
interleave_cal_1200,cell_area_um2,8895.58
interleave_cal_1200,core_area_um2,23566.9
interleave_cal_1200,die_area_um2,24253.7
interleave_cal_1200,excepted_endpoints,12409
interleave_cal_1200,exceptions,33
interleave_cal_1200,hold_slack_ns,0.008846
interleave_cal_1200,max_delays_ns,3.748
interleave_cal_1200,period_ns,0.833333
interleave_cal_1200,power_mw,128.719
interleave_cal_1200,setup_slack_ns,0.032857
interleave_cal_1200,synth_cells,49972
interleave_cal_1200,timed_endpoints,85262
interleave_cal_1200,wire_length_um,397256
interleave_cal_1200_eco,bench_cal_cycles,1497
interleave_cal_1200_eco,cell_area_um2,8843.05
interleave_cal_1200_eco,core_area_um2,23566.9
interleave_cal_1200_eco,die_area_um2,24253.7
interleave_cal_1200_eco,excepted_endpoints,664
interleave_cal_1200_eco,exceptions,32
interleave_cal_1200_eco,hold_slack_ns,0.009152
interleave_cal_1200_eco,max_delays_ns,1.249
interleave_cal_1200_eco,period_ns,0.833333
interleave_cal_1200_eco,power_mw,128.668
interleave_cal_1200_eco,setup_slack_ns,0.025322
interleave_cal_1200_eco,synth_cells,49887
interleave_cal_1200_eco,timed_endpoints,73193
interleave_cal_1200_eco,wire_length_um,400781
interleave_cal_eco,bench_cal_cycles,1481
interleave_cal_eco,cell_area_um2,8582.25
interleave_cal_eco,core_area_um2,23566.9
interleave_cal_eco,die_area_um2,24253.7
interleave_cal_eco,excepted_endpoints,664
interleave_cal_eco,exceptions,32
interleave_cal_eco,hold_slack_ns,0.009897
interleave_cal_eco,max_delays_ns,1.332
interleave_cal_eco,period_ns,0.888889
interleave_cal_eco,power_mw,121.307
interleave_cal_eco,setup_slack_ns,0.02673
interleave_cal_eco,synth_cells,48194
interleave_cal_eco,timed_endpoints,72923
interleave_cal_eco,wire_length_um,387955
interleave_cal_r15,bench_cal_cycles,1497
interleave_cal_r15,cell_area_um2,8895.58
interleave_cal_r15,core_area_um2,23566.9
interleave_cal_r15,die_area_um2,24253.7
interleave_cal_r15,excepted_endpoints,12409
interleave_cal_r15,exceptions,33
interleave_cal_r15,hold_slack_ns,0.007972
interleave_cal_r15,max_delays_ns,3.748
interleave_cal_r15,period_ns,0.833333
interleave_cal_r15,power_mw,128.72
interleave_cal_r15,setup_slack_ns,0.024692
interleave_cal_r15,synth_cells,49525
interleave_cal_r15,timed_endpoints,85262
interleave_cal_r15,wire_length_um,397278
