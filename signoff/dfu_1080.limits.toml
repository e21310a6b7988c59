# Speed grade 1.08 GHz of dfu: the same block, ports, pins and outline, closed with the core clock at
# 3:5 of the 1.8 GHz controller clock of DDR5-7200. The 960 MHz limits stay in dfu.limits.toml.
kind = "block"
kit = "asap7"
cells = 76000                 # twice the 38,100 cells synthesized at D = 16, as for 960 MHz

[limits]
ir_drop_pct = 3.0             # static drop, each rail

[routing]
top_layer = "M7"              # M8 and M9 carry power only

[power]
macro_mw.fakeregfile_64x64 = 2.25   # the specification's 2 mW per macro at 960 MHz, scaled to 1.08 GHz

# clocks: uncertainty as at 960 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.925926
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["aclk"]
modes = ["func"]
period_ns = 1.851852          # synchronous divide-by-two, 540 MHz
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# functional port budgets: the 960 MHz budgets, kept in ns, because the outside paths are
# mostly clock-to-output and wire, which do not shrink with the clock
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

# scan shift at 100 MHz, 40% of the period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# throughput, latency and injection: the interface of the 960 MHz grade, unchanged
[[goal]]
figure = "bench_add_per_cycle"
min = 1.0

[[goal]]
figure = "bench_mul_digits_per_pass"
min = 16
max = 16

[[goal]]
figure = "bench_max_mul_interval_cycles"
max = 1

[[goal]]
figure = "bench_max_mul_latency_cycles"
max = 12

[[goal]]
figure = "bench_max_check_delay_cycles"
max = 2

[[goal]]
figure = "bench_inject_cases"
min = 224

[[goal]]
figure = "bench_max_inject_missed"
max = 0

# the outline frozen at RTL freeze, unchanged for the speed grade
[[goal]]
figure = "die_area_um2"
min = 14035.0
max = 14035.6

# power budget, typical corner, the workload at 1.08 GHz: the 21.8 mW of 960 MHz at the same
# energy per operation, with up to 1 mW of leakage, which does not scale with the clock
[[goal]]
figure = "power_mw"
max = 24.4
