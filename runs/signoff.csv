name,figure,value
dfu,bench_add_per_cycle,1
dfu,bench_check_delay_cycles,2
dfu,bench_inject_cases,224
dfu,bench_inject_control_cases,6
dfu,bench_inject_missed,0
dfu,bench_inject_port_cases,192
dfu,bench_mul_digits_per_pass,16
dfu,bench_mul_interval_cycles,1
dfu,bench_mul_latency_cycles,12
dfu,bench_stale_rule_misses,0
dfu,cell_area_um2,6281.72
dfu,core_area_um2,13518.1
dfu,die_area_um2,14035.3
dfu,excepted_endpoints,0
dfu,exceptions,1
dfu,hold_slack_ns,0.009492
dfu,mul_interval_times_digits,16
dfu,period_ns,1.04167
dfu,power_mw,21.7346
dfu,setup_slack_ns,0
dfu,synth_cells,37979
dfu,timed_endpoints,33142
dfu,wire_length_um,235768
dfu_1080,bench_add_per_cycle,1
dfu_1080,bench_check_delay_cycles,2
dfu_1080,bench_inject_cases,224
dfu_1080,bench_inject_control_cases,6
dfu_1080,bench_inject_missed,0
dfu_1080,bench_inject_port_cases,192
dfu_1080,bench_mul_digits_per_pass,16
dfu_1080,bench_mul_interval_cycles,1
dfu_1080,bench_mul_latency_cycles,12
dfu_1080,bench_stale_rule_misses,0
dfu_1080,cell_area_um2,6281.72
dfu_1080,core_area_um2,13518.1
dfu_1080,die_area_um2,14035.3
dfu_1080,excepted_endpoints,0
dfu_1080,exceptions,1
dfu_1080,hold_slack_ns,0.009492
dfu_1080,period_ns,0.925926
dfu_1080,power_mw,24.3801
dfu_1080,setup_slack_ns,0
dfu_1080,synth_cells,37979
dfu_1080,timed_endpoints,33142
dfu_1080,wire_length_um,235768
