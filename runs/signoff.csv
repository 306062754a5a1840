name,figure,value
msa_slice,bench_copies_per_kcycle,2000
msa_slice,bench_idle_end_ns,8048
msa_slice,bench_idle_start_ns,6173
msa_slice,bench_latency_cycles,10
msa_slice,bench_load_end_ns,58798
msa_slice,bench_load_start_ns,8048
msa_slice,cell_area_um2,2031.53
msa_slice,core_area_um2,7543.34
msa_slice,die_area_um2,7883
msa_slice,excepted_endpoints,0
msa_slice,exceptions,2
msa_slice,hold_slack_ns,0.014832
msa_slice,period_ns,1.25
msa_slice,power_mw,38.7237
msa_slice,setup_slack_ns,0.110183
msa_slice,synth_cells,11119
msa_slice,timed_endpoints,12648
msa_slice,wire_length_um,117854
msa_slice_900,bench_copies_per_kcycle,2000
msa_slice_900,bench_idle_end_ns,7793
msa_slice_900,bench_idle_start_ns,6125
msa_slice_900,bench_latency_cycles,10
msa_slice_900,bench_load_end_ns,52941
msa_slice_900,bench_load_start_ns,7793
msa_slice_900,cell_area_um2,2009.53
msa_slice_900,core_area_um2,7543.34
msa_slice_900,die_area_um2,7883
msa_slice_900,excepted_endpoints,0
msa_slice_900,exceptions,2
msa_slice_900,hold_slack_ns,0.011548
msa_slice_900,period_ns,1.111
msa_slice_900,power_mw,43.4287
msa_slice_900,setup_slack_ns,0.046466
msa_slice_900,synth_cells,11024
msa_slice_900,timed_endpoints,12648
msa_slice_900,wire_length_um,105447
msa_slice_compact,bench_copies_per_kcycle,2000
msa_slice_compact,bench_idle_end_ns,8048
msa_slice_compact,bench_idle_start_ns,6173
msa_slice_compact,bench_latency_cycles,10
msa_slice_compact,bench_load_end_ns,58798
msa_slice_compact,bench_load_start_ns,8048
msa_slice_compact,cell_area_um2,1470.42
msa_slice_compact,core_area_um2,6695.14
msa_slice_compact,die_area_um2,7015.2
msa_slice_compact,excepted_endpoints,0
msa_slice_compact,exceptions,2
msa_slice_compact,hold_slack_ns,0.011761
msa_slice_compact,period_ns,1.25
msa_slice_compact,power_mw,37.5813
msa_slice_compact,setup_slack_ns,0.086621
msa_slice_compact,synth_cells,8194
msa_slice_compact,timed_endpoints,9568
msa_slice_compact,wire_length_um,84976.9
msa_top,bench_copies_per_kcycle,2000
msa_top,bench_idle_end_ns,8048
msa_top,bench_idle_start_ns,6173
msa_top,bench_latency_cycles,10
msa_top,bench_load_end_ns,58798
msa_top,bench_load_start_ns,8048
msa_top,cell_area_um2,5735.61
msa_top,core_area_um2,49291.1
msa_top,die_area_um2,50705.7
msa_top,excepted_endpoints,548
msa_top,exceptions,8
msa_top,hold_slack_ns,0.013685
msa_top,max_delays_ns,1.25
msa_top,period_ns,1.25
msa_top,power_mw,214.931
msa_top,setup_slack_ns,0.142313
msa_top,synth_cells,29813
msa_top,timed_endpoints,35606
msa_top,wire_length_um,371021
msa_top_900,bench_copies_per_kcycle,2000
msa_top_900,bench_drop_sweep_cycles,27625
msa_top_900,bench_idle_end_ns,7793
msa_top_900,bench_idle_start_ns,6125
msa_top_900,bench_latency_cycles,10
msa_top_900,bench_load_end_ns,52941
msa_top_900,bench_load_start_ns,7793
msa_top_900,bench_pair_access_cycles,5
msa_top_900,bench_pair_access_ns,50.01
msa_top_900,cell_area_um2,5969.26
msa_top_900,core_area_um2,49291.1
msa_top_900,die_area_um2,50705.7
msa_top_900,excepted_endpoints,552
msa_top_900,exceptions,8
msa_top_900,hold_slack_ns,0.014922
msa_top_900,max_delays_ns,1.111
msa_top_900,period_ns,1.111
msa_top_900,power_mw,241.135
msa_top_900,setup_slack_ns,0.031182
msa_top_900,synth_cells,30539
msa_top_900,timed_endpoints,35654
msa_top_900,wire_length_um,374115
msa_top_900_meco,bench_copies_per_kcycle,2000
msa_top_900_meco,bench_drop_sweep_cycles,27625
msa_top_900_meco,bench_idle_end_ns,7793
msa_top_900_meco,bench_idle_start_ns,6125
msa_top_900_meco,bench_latency_cycles,10
msa_top_900_meco,bench_load_end_ns,52941
msa_top_900_meco,bench_load_start_ns,7793
msa_top_900_meco,bench_pair_access_cycles,5
msa_top_900_meco,bench_pair_access_ns,50.01
msa_top_900_meco,cell_area_um2,5969.26
msa_top_900_meco,core_area_um2,49291.1
msa_top_900_meco,die_area_um2,50705.7
msa_top_900_meco,excepted_endpoints,552
msa_top_900_meco,exceptions,8
msa_top_900_meco,hold_slack_ns,0.014922
msa_top_900_meco,max_delays_ns,1.111
msa_top_900_meco,period_ns,1.111
msa_top_900_meco,power_mw,241.135
msa_top_900_meco,setup_slack_ns,0.031182
msa_top_900_meco,synth_cells,30539
msa_top_900_meco,timed_endpoints,35654
msa_top_900_meco,wire_length_um,374115
msa_top_compact,bench_copies_per_kcycle,2000
msa_top_compact,bench_idle_end_ns,8048
msa_top_compact,bench_idle_start_ns,6173
msa_top_compact,bench_latency_cycles,10
msa_top_compact,bench_load_end_ns,58798
msa_top_compact,bench_load_start_ns,8048
msa_top_compact,cell_area_um2,6000.44
msa_top_compact,core_area_um2,45177.9
msa_top_compact,die_area_um2,46532.8
msa_top_compact,excepted_endpoints,548
msa_top_compact,exceptions,8
msa_top_compact,hold_slack_ns,0.015276
msa_top_compact,max_delays_ns,1.25
msa_top_compact,period_ns,1.25
msa_top_compact,power_mw,210.835
msa_top_compact,setup_slack_ns,0.143938
msa_top_compact,synth_cells,29493
msa_top_compact,timed_endpoints,35650
msa_top_compact,wire_length_um,379290
msa_top_eco,bench_copies_per_kcycle,2000
msa_top_eco,bench_idle_end_ns,8048
msa_top_eco,bench_idle_start_ns,6173
msa_top_eco,bench_latency_cycles,10
msa_top_eco,bench_load_end_ns,58798
msa_top_eco,bench_load_start_ns,8048
msa_top_eco,cell_area_um2,5814.26
msa_top_eco,core_area_um2,49291.1
msa_top_eco,die_area_um2,50705.7
msa_top_eco,excepted_endpoints,548
msa_top_eco,exceptions,8
msa_top_eco,hold_slack_ns,0.013511
msa_top_eco,max_delays_ns,1.25
msa_top_eco,period_ns,1.25
msa_top_eco,power_mw,215.033
msa_top_eco,setup_slack_ns,0.141476
msa_top_eco,synth_cells,29493
msa_top_eco,timed_endpoints,35606
msa_top_eco,wire_length_um,381588
