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
