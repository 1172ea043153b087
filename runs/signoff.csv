name,figure,value
ccl_slice,bench_cycles,220492
ccl_slice,bench_full_end_ns,16113
ccl_slice,bench_full_start_ns,10994
ccl_slice,bench_idle_end_ns,20376.5
ccl_slice,bench_idle_start_ns,16376.5
ccl_slice,bench_narrow_end_ns,25683
ccl_slice,bench_narrow_start_ns,20564
ccl_slice,bench_pixels_per_cycle,1
ccl_slice,cell_area_um2,2801.68
ccl_slice,core_area_um2,8148
ccl_slice,die_area_um2,8148
ccl_slice,excepted_endpoints,0
ccl_slice,exceptions,2
ccl_slice,hold_slack_ns,0.011477
ccl_slice,period_ns,1
ccl_slice,power_mw,31.3585
ccl_slice,setup_slack_ns,0.030904
ccl_slice,synth_cells,15774
ccl_slice,timed_endpoints,15916
ccl_slice,wire_length_um,121694
ccl_top,bench_cycles,220492
ccl_top,bench_full_end_ns,16113
ccl_top,bench_full_start_ns,10994
ccl_top,bench_idle_end_ns,20376.5
ccl_top,bench_idle_start_ns,16376.5
ccl_top,bench_narrow_end_ns,25683
ccl_top,bench_narrow_start_ns,20564
ccl_top,bench_pixels_per_cycle,1
ccl_top,cell_area_um2,3579.84
ccl_top,core_area_um2,106015
ccl_top,die_area_um2,106015
ccl_top,excepted_endpoints,2722
ccl_top,exceptions,16
ccl_top,hold_slack_ns,0.007223
ccl_top,max_delays_ns,1
ccl_top,period_ns,1
ccl_top,power_mw,254.391
ccl_top,setup_slack_ns,0.03222
ccl_top,synth_cells,12712
ccl_top,timed_endpoints,32556
ccl_top,wire_length_um,568149
ccl_top_eco,bench_cycles,220492
ccl_top_eco,bench_full_end_ns,16113
ccl_top_eco,bench_full_start_ns,10994
ccl_top_eco,bench_idle_end_ns,20376.5
ccl_top_eco,bench_idle_start_ns,16376.5
ccl_top_eco,bench_narrow_end_ns,25683
ccl_top_eco,bench_narrow_start_ns,20564
ccl_top_eco,bench_pixels_per_cycle,1
ccl_top_eco,cell_area_um2,3579.84
ccl_top_eco,core_area_um2,106015
ccl_top_eco,die_area_um2,106015
ccl_top_eco,excepted_endpoints,2722
ccl_top_eco,exceptions,16
ccl_top_eco,hold_slack_ns,0.007201
ccl_top_eco,max_delays_ns,1
ccl_top_eco,period_ns,1
ccl_top_eco,power_mw,254.391
ccl_top_eco,setup_slack_ns,0.030328
ccl_top_eco,synth_cells,12727
ccl_top_eco,timed_endpoints,32556
ccl_top_eco,wire_length_um,568349
