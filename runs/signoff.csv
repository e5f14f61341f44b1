name,figure,value
bourne_avs,bench_code_to_throttle_cycles,5
bourne_avs,bench_codes_per_cycle,64
bourne_avs,bench_cycles,16583
bourne_avs,bench_idle_end_ns,36978.1
bourne_avs,bench_idle_start_ns,34620.6
bourne_avs,bench_recalibration_cycles,69
bourne_avs,bench_workload_end_ns,34611.1
bourne_avs,bench_workload_start_ns,18956.8
bourne_avs,cell_area_um2,8096.3
bourne_avs,core_area_um2,18686.3
bourne_avs,die_area_um2,19317.3
bourne_avs,excepted_endpoints,620
bourne_avs,exceptions,26
bourne_avs,hold_slack_ns,0.006084
bourne_avs,max_delays_ns,12.943
bourne_avs,period_ns,0.943
bourne_avs,power_mw,96.1064
bourne_avs,setup_slack_ns,0.023276
bourne_avs,synth_cells,39735
bourne_avs,timed_endpoints,50124
bourne_avs,wire_length_um,482639
