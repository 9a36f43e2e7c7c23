name,figure,value
gsu,bench_accumulate_rate,0.9981
gsu,bench_cycles,67923
gsu,bench_dividers,6
gsu,bench_smoothing_rate,1
gsu,cell_area_um2,5263.28
gsu,core_area_um2,82251.3
gsu,die_area_um2,82902.4
gsu,excepted_endpoints,3803
gsu,exceptions,24
gsu,hold_slack_ns,0.003635
gsu,max_delays_ns,6
gsu,period_ns,1
gsu,power_mw,206.022
gsu,setup_slack_ns,0.012086
gsu,smoothing_rate_per_divider_share,1
gsu,synth_cells,25075
gsu,timed_endpoints,47895
gsu,wire_length_um,243901
gsu_slice,bench_cycles,4398
gsu_slice,cell_area_um2,2200.33
gsu_slice,core_area_um2,15159.1
gsu_slice,die_area_um2,15488
gsu_slice,excepted_endpoints,0
gsu_slice,exceptions,6
gsu_slice,hold_slack_ns,0.01048
gsu_slice,period_ns,1
gsu_slice,power_mw,43.1705
gsu_slice,setup_slack_ns,0.072892
gsu_slice,synth_cells,13125
gsu_slice,timed_endpoints,16974
gsu_slice,wire_length_um,113001
