# Sign-off of the 960 MHz grade: the locked limits, the bump positions and the layout part shared with the 1.08 GHz grade
include = ["signoff/dfu.limits.toml", "signoff/dfu_bumps.toml", "signoff/dfu_layout.toml"]
design = "build/dfu_eco/design.json"
patience = 3
# aclk is a divide-by-two of clk made at the core's clock tap, rising edges aligned
related_clocks = [["aclk", "clk"]]

# one SDC a mode for both grades; the core period in ps is the mode variable CLK_PERIOD_PS
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "1041.667" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# every bit of the result port register injected and flagged
[[goal]]
figure = "bench_inject_port_cases"
min = 192

# from release 1.2: power at the locked workload and corner, and the margins kept over the limits (specification, sections
# Power grid and Timing budget)
[[goal]]
figure = "power_mw"
max = 21.8

[[goal]]
figure = "setup_slack_ns"
min = 0.040

[[goal]]
figure = "hold_slack_ns"
min = 0.008
