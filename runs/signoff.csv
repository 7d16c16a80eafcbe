name,figure,value
gmm,bench_cycles_per_gaussian_x1000,5000
gmm,bench_lane_cycles_per_gaussian_x1000,40000
gmm,bench_lanes,8
gmm,bench_run_lane_cycles_per_gaussian_x1000,41923
gmm,cell_area_um2,15738.8
gmm,core_area_um2,71836.7
gmm,die_area_um2,73033.2
gmm,excepted_endpoints,28
gmm,exceptions,11
gmm,hold_slack_ns,0.003493
gmm,max_delays_ns,3
gmm,period_ns,1
gmm,power_mw,86.1473
gmm,setup_slack_ns,0.021027
gmm,synth_cells,99226
gmm,timed_endpoints,103456
gmm,wire_length_um,910706
