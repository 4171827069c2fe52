name,figure,value
sarod_channel,bench_latency_cycles,30
sarod_channel,bench_pixels_per_cycle,1
sarod_channel,cell_area_um2,571975
sarod_channel,core_area_um2,2.58009e+06
sarod_channel,die_area_um2,2.63021e+06
sarod_channel,excepted_endpoints,9456
sarod_channel,exceptions,7
sarod_channel,hold_slack_ns,0.045555
sarod_channel,max_delays_ns,9.8
sarod_channel,period_ns,9.8
sarod_channel,power_mw,47.3211
sarod_channel,setup_slack_ns,0.125053
sarod_channel,synth_cells,24946
sarod_channel,timed_endpoints,33884
sarod_channel,wire_length_um,1.35154e+06
