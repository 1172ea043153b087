name,figure,value
ccl_slice,bench_cycles,220492
ccl_slice,bench_full_end_ns,16113
ccl_slice,bench_full_start_ns,10994
ccl_slice,bench_idle_end_ns,20376.5
ccl_slice,bench_idle_start_ns,16376.5
ccl_slice,bench_narrow_end_ns,25683
ccl_slice,bench_narrow_start_ns,20564
ccl_slice,bench_pixels_per_cycle,1
ccl_slice,cell_area_um2,2771.63
ccl_slice,core_area_um2,8148
ccl_slice,die_area_um2,8148
ccl_slice,excepted_endpoints,0
ccl_slice,exceptions,2
ccl_slice,hold_slack_ns,0.010793
ccl_slice,period_ns,1
ccl_slice,power_mw,31.2968
ccl_slice,setup_slack_ns,0.028091
ccl_slice,synth_cells,15774
ccl_slice,timed_endpoints,15916
ccl_slice,wire_length_um,120474
ccl_top,bench_cycles,220492
ccl_top,bench_full_end_ns,16113
ccl_top,bench_full_start_ns,10994
ccl_top,bench_idle_end_ns,20376.5
ccl_top,bench_idle_start_ns,16376.5
ccl_top,bench_narrow_end_ns,25683
ccl_top,bench_narrow_start_ns,20564
ccl_top,bench_pixels_per_cycle,1
ccl_top,cell_area_um2,3631.27
ccl_top,core_area_um2,106015
ccl_top,die_area_um2,106015
ccl_top,excepted_endpoints,2722
ccl_top,exceptions,16
ccl_top,hold_slack_ns,0.006623
ccl_top,max_delays_ns,1
ccl_top,period_ns,1
ccl_top,power_mw,253.598
ccl_top,setup_slack_ns,0.048741
ccl_top,synth_cells,12736
ccl_top,timed_endpoints,32556
ccl_top,wire_length_um,571588
