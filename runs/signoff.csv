name,figure,value
frn,bench_cycles,813
frn,bench_interactions,3252
frn,bench_lanes,4
frn,bench_merge_latency,8
frn,bench_reduce_cycles,192
frn,bench_reduce_particles,24
frn,cell_area_um2,787506
frn,core_area_um2,2.90764e+06
frn,die_area_um2,3.05619e+06
frn,excepted_endpoints,228
frn,exceptions,10
frn,hold_slack_ns,0.104333
frn,interaction_rate_mps,460.035
frn,lane_rate,1
frn,max_delays_ns,8.695
frn,period_ns,8.695
frn,power_mw,34.2001
frn,reduction_cycles_per_particle,8
frn,setup_slack_ns,1.50423
frn,synth_cells,32441
frn,timed_endpoints,45171
frn,wire_length_um,2.51223e+06
frn6,bench_cycles,688
frn6,bench_interactions,4128
frn6,bench_lanes,6
frn6,bench_merge_latency,8
frn6,bench_reduce_cycles,192
frn6,bench_reduce_particles,24
frn6,cell_area_um2,975988
frn6,core_area_um2,3.28073e+06
frn6,die_area_um2,3.43841e+06
frn6,excepted_endpoints,226
frn6,exceptions,10
frn6,hold_slack_ns,0.082941
frn6,interaction_rate_mps,690.052
frn6,lane_rate,1
frn6,max_delays_ns,8.695
frn6,period_ns,8.695
frn6,power_mw,39.829
frn6,reduction_cycles_per_particle,8
frn6,setup_slack_ns,1.37568
frn6,synth_cells,41469
frn6,timed_endpoints,54894
frn6,wire_length_um,2.98524e+06
frn6_eco,bench_cycles,688
frn6_eco,bench_interactions,4128
frn6_eco,bench_lanes,6
frn6_eco,bench_merge_latency,8
frn6_eco,bench_reduce_cycles,192
frn6_eco,bench_reduce_particles,24
frn6_eco,cell_area_um2,975988
frn6_eco,core_area_um2,3.28073e+06
frn6_eco,die_area_um2,3.43841e+06
frn6_eco,excepted_endpoints,226
frn6_eco,exceptions,10
frn6_eco,hold_slack_ns,0.082941
frn6_eco,interaction_rate_mps,690.052
frn6_eco,lane_rate,1
frn6_eco,max_delays_ns,8.695
frn6_eco,period_ns,8.695
frn6_eco,power_mw,39.8291
frn6_eco,reduction_cycles_per_particle,8
frn6_eco,setup_slack_ns,1.37568
frn6_eco,synth_cells,41556
frn6_eco,timed_endpoints,54894
frn6_eco,wire_length_um,2.98592e+06
frn_eco,bench_cycles,813
frn_eco,bench_interactions,3252
frn_eco,bench_lanes,4
frn_eco,bench_merge_latency,8
frn_eco,bench_reduce_cycles,192
frn_eco,bench_reduce_particles,24
frn_eco,cell_area_um2,793076
frn_eco,core_area_um2,2.90764e+06
frn_eco,die_area_um2,3.05619e+06
frn_eco,eco_instances_touched,1
frn_eco,excepted_endpoints,228
frn_eco,exceptions,10
frn_eco,hold_slack_ns,0.10064
frn_eco,interaction_rate_mps,460.035
frn_eco,lane_rate,1
frn_eco,max_delays_ns,8.695
frn_eco,period_ns,8.695
frn_eco,power_mw,34.2726
frn_eco,reduction_cycles_per_particle,8
frn_eco,setup_slack_ns,1.30812
frn_eco,synth_cells,32426
frn_eco,timed_endpoints,45183
frn_eco,wire_length_um,2.62168e+06
