name,figure,value
frn,bench_cycles,813
frn,bench_interactions,3252
frn,bench_lanes,4
frn,bench_merge_latency,8
frn,bench_reduce_cycles,192
frn,bench_reduce_particles,24
frn,cell_area_um2,777587
frn,core_area_um2,2.90764e+06
frn,die_area_um2,3.05619e+06
frn,excepted_endpoints,222
frn,exceptions,10
frn,hold_slack_ns,0.105347
frn,interaction_rate_mps,460.035
frn,lane_rate,1
frn,max_delays_ns,8.695
frn,period_ns,8.695
frn,power_mw,33.4503
frn,reduction_cycles_per_particle,8
frn,setup_slack_ns,1.27551
frn,synth_cells,32277
frn,timed_endpoints,44628
frn,wire_length_um,2.61163e+06
