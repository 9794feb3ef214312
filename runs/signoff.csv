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
quinault_sqp,cell_area_um2,20624.3
quinault_sqp,core_area_um2,42694.9
quinault_sqp,die_area_um2,43605
quinault_sqp,excepted_endpoints,5074
quinault_sqp,exceptions,8
quinault_sqp,hold_slack_ns,0.000197
quinault_sqp,max_delays_ns,5.3
quinault_sqp,period_ns,1
quinault_sqp,power_mw,118.653
quinault_sqp,setup_slack_ns,0.001524
quinault_sqp,synth_cells,107251
quinault_sqp,timed_endpoints,112099
quinault_sqp,wire_length_um,1.28192e+06
