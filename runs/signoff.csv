name,figure,value
evsched,bench_config_read_worst_cycles,12
evsched,bench_cycles,7956
evsched,bench_dequeue_gevents_per_s,3.572
evsched,bench_enqueue_gevents_per_s,3.572
evsched,bench_idle_latency_cycles,16
evsched,bench_mbist_cycles,2679
evsched,bench_single_group_events_per_cycle,0.334
evsched,bench_single_group_mixed_events_per_cycle,0.667
evsched,bench_workload_end_ns,6503.3
evsched,bench_workload_gevents_per_s,1.779
evsched,bench_workload_start_ns,2023.3
evsched,cell_area_um2,7540.03
evsched,core_area_um2,70222.2
evsched,die_area_um2,70538
evsched,excepted_endpoints,582
evsched,exceptions,16
evsched,hold_slack_ns,-0.069162
evsched,max_delays_ns,13.1198
evsched,period_ns,1.1198
evsched,power_mw,150.646
evsched,setup_slack_ns,-0.124185
evsched,synth_cells,34901
evsched,timed_endpoints,86863
evsched,wire_length_um,917296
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
qgroup,hold_slack_ns,0.009175
qgroup,period_ns,1.1198
qgroup,power_mw,26.2037
qgroup,setup_slack_ns,0.059387
qgroup,synth_cells,27402
qgroup,timed_endpoints,62740
qgroup,wire_length_um,209949
