name,figure,value
rpe,bench_burst_segments_per_lane_cycle,1
rpe,bench_credit_round_trip_cycles,4
rpe,bench_cycles,14220
rpe,bench_egress_runs_per_cycle,4
rpe,bench_hot_column_segments_per_lane_cycle,0.930233
rpe,bench_ingress_runs_per_cycle,10
rpe,bench_mbist_cycles,2570
rpe,bench_segments_per_lane_cycle,1
rpe,cell_area_um2,23276.6
rpe,core_area_um2,75960.6
rpe,die_area_um2,78610.7
rpe,excepted_endpoints,9477
rpe,exceptions,20
rpe,hold_slack_ns,0.00895
rpe,logic_and_clock_power_mw,42.2736
rpe,max_delays_ns,10.833
rpe,period_ns,0.833
rpe,power_mw,242.93
rpe,setup_slack_ns,0.011209
rpe,synth_cells,110680
rpe,timed_endpoints,231476
rpe,wire_length_um,1.28003e+06
