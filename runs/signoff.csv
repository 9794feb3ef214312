name,figure,value
quinault_sqp,bench_cycles,6303
quinault_sqp,bench_entry_capsule_latency,8
quinault_sqp,bench_idle_end_ns,5750.5
quinault_sqp,bench_idle_start_ns,1250.5
quinault_sqp,bench_output_beat_pct,100
quinault_sqp,bench_rate_alternate_pct,100
quinault_sqp,bench_rate_host_list_pct,100
quinault_sqp,bench_rate_offset_10_pct,90
quinault_sqp,bench_rate_offset_40_pct,100
quinault_sqp,bench_rate_one_qp_pct,100
quinault_sqp,bench_rate_write_1k_pct,100
quinault_sqp,bench_rate_write_256_pct,100
quinault_sqp,bench_rate_write_4k_pct,100
quinault_sqp,bench_workload_end_ns,4813.5
quinault_sqp,bench_workload_start_ns,813.5
quinault_sqp,cell_area_um2,19536.1
quinault_sqp,core_area_um2,42902.5
quinault_sqp,die_area_um2,43814.9
quinault_sqp,excepted_endpoints,4856
quinault_sqp,exceptions,8
quinault_sqp,hold_slack_ns,-0.31272
quinault_sqp,max_delays_ns,5.3
quinault_sqp,period_ns,1
quinault_sqp,power_mw,113.25
quinault_sqp,setup_slack_ns,-0.536456
quinault_sqp,synth_cells,107931
quinault_sqp,timed_endpoints,111193
quinault_sqp,wire_length_um,1.32272e+06
