name,figure,value
gsu,bench_accumulate_rate,0.9984
gsu,bench_cycles,67913
gsu,bench_dividers,6
gsu,bench_smoothing_rate,1
gsu,cell_area_um2,5500.22
gsu,core_area_um2,80908.2
gsu,die_area_um2,81595.1
gsu,excepted_endpoints,3817
gsu,exceptions,24
gsu,hold_slack_ns,0.001838
gsu,max_delays_ns,6
gsu,period_ns,1
gsu,power_mw,114.471
gsu,setup_slack_ns,0.063897
gsu,smoothing_rate_per_divider_share,1
gsu,synth_cells,27025
gsu,timed_endpoints,49893
gsu,wire_length_um,260463
gsu_eco,bench_accumulate_rate,0.9984
gsu_eco,bench_cycles,67913
gsu_eco,bench_dividers,6
gsu_eco,bench_smoothing_rate,1
gsu_eco,cell_area_um2,5480.61
gsu_eco,core_area_um2,80908.2
gsu_eco,die_area_um2,81595.1
gsu_eco,excepted_endpoints,3817
gsu_eco,exceptions,24
gsu_eco,hold_slack_ns,0.00174
gsu_eco,max_delays_ns,6
gsu_eco,period_ns,1
gsu_eco,power_mw,205.094
gsu_eco,setup_slack_ns,0.008199
gsu_eco,smoothing_rate_per_divider_share,1
gsu_eco,synth_cells,26959
gsu_eco,timed_endpoints,49887
gsu_eco,wire_length_um,253221
gsu_slice,bench_cycles,66687
gsu_slice,cell_area_um2,2217.55
gsu_slice,core_area_um2,14882.4
gsu_slice,die_area_um2,15195.3
gsu_slice,excepted_endpoints,0
gsu_slice,exceptions,6
gsu_slice,hold_slack_ns,0.008152
gsu_slice,period_ns,1
gsu_slice,power_mw,22.0987
gsu_slice,setup_slack_ns,0.073912
gsu_slice,synth_cells,13416
gsu_slice,timed_endpoints,16998
gsu_slice,wire_length_um,115966
gsu_slice_eco,bench_cycles,66687
gsu_slice_eco,cell_area_um2,2224.76
gsu_slice_eco,core_area_um2,14882.4
gsu_slice_eco,die_area_um2,15195.3
gsu_slice_eco,excepted_endpoints,0
gsu_slice_eco,exceptions,6
gsu_slice_eco,hold_slack_ns,0.003446
gsu_slice_eco,period_ns,1
gsu_slice_eco,power_mw,22.1021
gsu_slice_eco,setup_slack_ns,0.044858
gsu_slice_eco,synth_cells,13347
gsu_slice_eco,timed_endpoints,17043
gsu_slice_eco,wire_length_um,120013
