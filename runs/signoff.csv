name,figure,value
sarod_channel,bench_latency_cycles,30
sarod_channel,bench_pixels_per_cycle,1
sarod_channel,cell_area_um2,568183
sarod_channel,core_area_um2,2.5782e+06
sarod_channel,die_area_um2,2.6283e+06
sarod_channel,excepted_endpoints,9460
sarod_channel,exceptions,7
sarod_channel,hold_slack_ns,0.050492
sarod_channel,max_delays_ns,9.8
sarod_channel,period_ns,9.8
sarod_channel,power_mw,47.0841
sarod_channel,setup_slack_ns,0.219319
sarod_channel,synth_cells,24831
sarod_channel,timed_endpoints,33895
sarod_channel,wire_length_um,1.35887e+06
sarod_top,bench_latency_cycles,30
sarod_top,bench_pixels_per_cycle,1
sarod_top,cell_area_um2,185847
sarod_top,core_area_um2,1.2048e+07
sarod_top,die_area_um2,1.21766e+07
sarod_top,excepted_endpoints,4304
sarod_top,exceptions,31
sarod_top,hold_slack_ns,0.103995
sarod_top,max_delays_ns,9.8
sarod_top,period_ns,9.8
sarod_top,power_mw,202.484
sarod_top,setup_slack_ns,0.171364
sarod_top,synth_cells,5754
sarod_top,timed_endpoints,8484
sarod_top,wire_length_um,2.02284e+06
