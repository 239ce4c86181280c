name,figure,value
evsched,bench_config_read_worst_cycles,12
evsched,bench_cycles,7963
evsched,bench_dequeue_gevents_per_s,3.572
evsched,bench_enqueue_gevents_per_s,3.572
evsched,bench_idle_latency_cycles,16
evsched,bench_mbist_cycles,2679
evsched,bench_single_group_events_per_cycle,0.334
evsched,bench_single_group_mixed_events_per_cycle,0.667
evsched,bench_workload_end_ns,6503.3
evsched,bench_workload_gevents_per_s,2.387
evsched,bench_workload_start_ns,2023.3
evsched,cell_area_um2,8067.32
evsched,core_area_um2,70701.9
evsched,die_area_um2,71016.1
evsched,excepted_endpoints,582
evsched,exceptions,17
evsched,hold_slack_ns,0.00827
evsched,max_delays_ns,13.1198
evsched,multicycles,3
evsched,period_ns,1.1198
evsched,power_mw,162.242
evsched,setup_slack_ns,-0.123215
evsched,synth_cells,35100
evsched,timed_endpoints,105026
evsched,wire_length_um,922440
qgroup,bench_config_read_worst_cycles,12
qgroup,bench_cycles,7963
qgroup,bench_dequeue_gevents_per_s,3.572
qgroup,bench_enqueue_gevents_per_s,3.572
qgroup,bench_idle_latency_cycles,16
qgroup,bench_mbist_cycles,2679
qgroup,bench_single_group_events_per_cycle,0.334
qgroup,bench_single_group_mixed_events_per_cycle,0.667
qgroup,bench_workload_end_ns,6503.3
qgroup,bench_workload_gevents_per_s,2.387
qgroup,bench_workload_start_ns,2023.3
qgroup,cell_area_um2,5396.9
qgroup,core_area_um2,11630.5
qgroup,die_area_um2,13207.1
qgroup,excepted_endpoints,0
qgroup,exceptions,3
qgroup,hold_slack_ns,0.008492
qgroup,period_ns,1.1198
qgroup,power_mw,28.0066
qgroup,setup_slack_ns,0.030007
qgroup,synth_cells,28863
qgroup,timed_endpoints,79036
qgroup,wire_length_um,224299
