name,figure,value
dfu,bench_add_per_cycle,1
dfu,bench_check_delay_cycles,2
dfu,bench_inject_cases,224
dfu,bench_inject_control_cases,6
dfu,bench_inject_missed,0
dfu,bench_mul_digits_per_pass,16
dfu,bench_mul_interval_cycles,1
dfu,bench_mul_latency_cycles,12
dfu,bench_stale_rule_misses,0
dfu,cell_area_um2,6180.32
dfu,core_area_um2,13518.1
dfu,die_area_um2,14035.3
dfu,excepted_endpoints,0
dfu,exceptions,1
dfu,hold_slack_ns,0.009864
dfu,mul_interval_times_digits,16
dfu,period_ns,1.04167
dfu,power_mw,22.1374
dfu,setup_slack_ns,0.050125
dfu,synth_cells,38100
dfu,timed_endpoints,33125
dfu,wire_length_um,229498
dfu_eco,bench_add_per_cycle,1
dfu_eco,bench_check_delay_cycles,2
dfu_eco,bench_inject_cases,224
dfu_eco,bench_inject_control_cases,6
dfu_eco,bench_inject_missed,0
dfu_eco,bench_inject_port_cases,192
dfu_eco,bench_mul_digits_per_pass,16
dfu_eco,bench_mul_interval_cycles,1
dfu_eco,bench_mul_latency_cycles,12
dfu_eco,bench_stale_rule_misses,0
dfu_eco,cell_area_um2,6276.3
dfu_eco,core_area_um2,13518.1
dfu_eco,die_area_um2,14035.3
dfu_eco,excepted_endpoints,0
dfu_eco,exceptions,1
dfu_eco,hold_slack_ns,0.012082
dfu_eco,mul_interval_times_digits,16
dfu_eco,period_ns,1.04167
dfu_eco,power_mw,22.3097
dfu_eco,setup_slack_ns,0.054434
dfu_eco,synth_cells,38586
dfu_eco,timed_endpoints,33279
dfu_eco,wire_length_um,230700
