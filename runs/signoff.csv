name,figure,value
grumium_bf,bench_busy_end_ns,11845.3
grumium_bf,bench_busy_start_ns,5952.49
grumium_bf,bench_cycles,13565
grumium_bf,bench_idle_end_ns,577.866
grumium_bf,bench_idle_start_ns,222.666
grumium_bf,bench_lanes,6
grumium_bf,bench_taps_per_cycle,4.745
grumium_bf,cell_area_um2,16729
grumium_bf,core_area_um2,41484.5
grumium_bf,die_area_um2,43312
grumium_bf,excepted_endpoints,0
grumium_bf,exceptions,2
grumium_bf,hold_slack_ns,0.005207
grumium_bf,period_ns,0.888888
grumium_bf,power_mw,62.1249
grumium_bf,setup_slack_ns,0.005257
grumium_bf,synth_cells,99442
grumium_bf,taps_per_lane_cycle,0.790833
grumium_bf,timed_endpoints,76988
grumium_bf,wire_length_um,821401
