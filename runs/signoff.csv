name,figure,value
asv_top,bench_fill_cycles,13
asv_top,bench_pass_cycles,1037
asv_top,cell_area_um2,12915.4
asv_top,core_area_um2,42391.7
asv_top,die_area_um2,43350
asv_top,excepted_endpoints,1744
asv_top,exceptions,32
asv_top,hold_slack_ns,0.005242
asv_top,max_delays_ns,8.36
asv_top,period_ns,0.7407
asv_top,power_mw,211.281
asv_top,setup_slack_ns,0.024876
asv_top,synth_cells,81146
asv_top,timed_endpoints,56970
asv_top,wire_length_um,504248
asv_top_1500,bench_fill_cycles,13
asv_top_1500,bench_pass_cycles,1037
asv_top_1500,cell_area_um2,13579.2
asv_top_1500,core_area_um2,42391.7
asv_top_1500,die_area_um2,43350
asv_top_1500,excepted_endpoints,1800
asv_top_1500,exceptions,34
asv_top_1500,hold_slack_ns,0.009835
asv_top_1500,max_delays_ns,8.138
asv_top_1500,multicycles,3
asv_top_1500,period_ns,0.6666
asv_top_1500,power_mw,232.042
asv_top_1500,setup_slack_ns,0.032254
asv_top_1500,synth_cells,86328
asv_top_1500,timed_endpoints,56970
asv_top_1500,wire_length_um,537643
asv_top_b,bench_fill_cycles,13
asv_top_b,bench_pass_cycles,1037
asv_top_b,cell_area_um2,13196.9
asv_top_b,core_area_um2,42391.7
asv_top_b,die_area_um2,43350
asv_top_b,excepted_endpoints,1748
asv_top_b,exceptions,32
asv_top_b,hold_slack_ns,0.009094
asv_top_b,max_delays_ns,8.36
asv_top_b,period_ns,0.7407
asv_top_b,power_mw,211.521
asv_top_b,setup_slack_ns,0.028587
asv_top_b,synth_cells,81182
asv_top_b,timed_endpoints,57388
asv_top_b,wire_length_um,524559
asv_top_eco1,bench_fill_cycles,13
asv_top_eco1,bench_pass_cycles,1037
asv_top_eco1,cell_area_um2,12920
asv_top_eco1,core_area_um2,42391.7
asv_top_eco1,die_area_um2,43350
asv_top_eco1,excepted_endpoints,1748
asv_top_eco1,exceptions,32
asv_top_eco1,hold_slack_ns,0.005242
asv_top_eco1,max_delays_ns,8.36
asv_top_eco1,period_ns,0.7407
asv_top_eco1,power_mw,211.285
asv_top_eco1,setup_slack_ns,0.024799
asv_top_eco1,synth_cells,81125
asv_top_eco1,timed_endpoints,56978
asv_top_eco1,wire_length_um,505225
