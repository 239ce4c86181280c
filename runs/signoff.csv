name,figure,value
evsched,bench_config_read_worst_cycles,12
evsched,bench_cycles,7925
evsched,bench_dequeue_gevents_per_s,3.506
evsched,bench_enqueue_gevents_per_s,3.505
evsched,bench_idle_latency_cycles,16
evsched,bench_mbist_cycles,2679
evsched,bench_single_group_events_per_cycle,0.333
evsched,bench_single_group_mixed_events_per_cycle,0.5
evsched,bench_workload_end_ns,6502.2
evsched,bench_workload_gevents_per_s,1.801
evsched,bench_workload_start_ns,2022.2
evsched,cell_area_um2,11729.8
evsched,core_area_um2,58931.7
evsched,die_area_um2,59219.6
evsched,excepted_endpoints,578
evsched,exceptions,16
evsched,hold_slack_ns,-0.440802
evsched,max_delays_ns,13.1198
evsched,period_ns,1.1198
evsched,power_mw,146.776
evsched,setup_slack_ns,-0.214123
evsched,synth_cells,52330
evsched,timed_endpoints,115707
evsched,wire_length_um,1.06019e+06
qgroup,bench_config_read_worst_cycles,12
qgroup,bench_cycles,7956
qgroup,bench_dequeue_gevents_per_s,3.572
qgroup,bench_enqueue_gevents_per_s,3.572
qgroup,bench_idle_latency_cycles,16
qgroup,bench_mbist_cycles,2679
qgroup,bench_single_group_events_per_cycle,0.334
qgroup,bench_single_group_mixed_events_per_cycle,0.667
qgroup,bench_workload_end_ns,6503.3
qgroup,bench_workload_gevents_per_s,1.779
qgroup,bench_workload_start_ns,2023.3
qgroup,cell_area_um2,5248.52
qgroup,core_area_um2,11532.9
qgroup,die_area_um2,13103.4
qgroup,excepted_endpoints,0
qgroup,exceptions,4
qgroup,hold_slack_ns,0.008951
qgroup,period_ns,1.1198
qgroup,power_mw,26.2026
qgroup,setup_slack_ns,0.061663
qgroup,synth_cells,27402
qgroup,timed_endpoints,62740
qgroup,wire_length_um,209970
