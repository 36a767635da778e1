name,figure,value
rpe,bench_burst_segments_per_lane_cycle,1
rpe,bench_credit_round_trip_cycles,4
rpe,bench_cycles,14216
rpe,bench_egress_runs_per_cycle,4
rpe,bench_hot_column_segments_per_lane_cycle,0.929
rpe,bench_ingress_runs_per_cycle,10
rpe,bench_mbist_cycles,2570
rpe,bench_segments_per_lane_cycle,0.999
rpe,cell_area_um2,24012.6
rpe,core_area_um2,75960.6
rpe,die_area_um2,78610.7
rpe,excepted_endpoints,7588
rpe,exceptions,18
rpe,hold_slack_ns,0.008981
rpe,max_delays_ns,10.833
rpe,period_ns,0.833
rpe,power_mw,247.849
rpe,setup_slack_ns,0.008007
rpe,synth_cells,107642
rpe,timed_endpoints,230391
rpe,wire_length_um,1.26988e+06
