name,figure,value
sarod_channel,bench_latency_cycles,30
sarod_channel,bench_pixels_per_cycle,1
sarod_channel,cell_area_um2,569586
sarod_channel,core_area_um2,2.58009e+06
sarod_channel,die_area_um2,2.63021e+06
sarod_channel,excepted_endpoints,9456
sarod_channel,exceptions,7
sarod_channel,hold_slack_ns,0.04714
sarod_channel,max_delays_ns,9.8
sarod_channel,period_ns,9.8
sarod_channel,power_mw,47.1899
sarod_channel,setup_slack_ns,0.130171
sarod_channel,synth_cells,24946
sarod_channel,timed_endpoints,33893
sarod_channel,wire_length_um,1.34891e+06
sarod_top,bench_latency_cycles,30
sarod_top,bench_pixels_per_cycle,1
sarod_top,cell_area_um2,184602
sarod_top,core_area_um2,1.20565e+07
sarod_top,die_area_um2,1.21852e+07
sarod_top,excepted_endpoints,4290
sarod_top,exceptions,31
sarod_top,hold_slack_ns,0.047641
sarod_top,max_delays_ns,9.8
sarod_top,period_ns,9.8
sarod_top,power_mw,202.337
sarod_top,setup_slack_ns,0.326631
sarod_top,synth_cells,5821
sarod_top,timed_endpoints,8472
sarod_top,wire_length_um,1.99293e+06
