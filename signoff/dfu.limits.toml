kind = "block"
kit = "asap7"
cells = 76000                 # twice the 38,100 cells synthesized at D = 16, the largest D accepted;
                              # the 50,000-cell estimate corrected to the measured size

[limits]
ir_drop_pct = 3.0             # static drop, each rail

[routing]
top_layer = "M7"              # M8 and M9 carry power only

[power]
macro_mw.fakeregfile_64x64 = 2.0

# clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.04167
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["aclk"]
modes = ["func"]
period_ns = 2.08334
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# functional port budgets
[[timing.port]]
name = ["iss_*"]
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = ["wb_*"]
modes = ["func"]
input_ns = [0.0, 0.570]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_ns = [0.0, 0.520]

[[timing.port]]
name = ["chk_*"]
modes = ["func"]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.830]
output_ns = [0.0, 0.830]

# reset and scan ports in func
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.420]

# scan shift, 40% of the period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# throughput, latency and injection
[[goal]]
figure = "bench_add_per_cycle"
min = 1.0

[[goal]]
figure = "bench_mul_digits_per_pass"
min = 8
max = 16

[[goal]]
figure = "mul_interval_times_digits"
value = "bench_max_mul_interval_cycles * bench_mul_digits_per_pass"
max = 16

[[goal]]
figure = "bench_max_mul_latency_cycles"
max = 12

[[goal]]
figure = "bench_max_check_delay_cycles"
max = 4

[[goal]]
figure = "bench_inject_cases"
min = 224

[[goal]]
figure = "bench_max_inject_missed"
max = 0

# outline fixed at RTL freeze: die 144.396 x 97.200 um (core 142.236 x 95.040 um at 46% starting utilization, 1.5:1)
[[goal]]
figure = "die_area_um2"
min = 14035.0
max = 14035.6
