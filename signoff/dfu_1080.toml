# Sign-off of the 1.08 GHz grade on the same layout: the grade's locked limits, the bump positions and the layout part
# shared with the 960 MHz grade; the bench and power workload run at the grade's period from its own design description
include = ["signoff/dfu_1080.limits.toml", "signoff/dfu_bumps.toml", "signoff/dfu_layout.toml"]
design = "build/dfu_eco/designs/dfu_1080.json"
patience = 3
# aclk is a divide-by-two of clk made at the core's clock tap, rising edges aligned
related_clocks = [["aclk", "clk"]]

# one SDC a mode for both grades; the core period in ps is the mode variable CLK_PERIOD_PS
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "925.926" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# every bit of the result port register injected and flagged
[[goal]]
figure = "bench_inject_port_cases"
min = 192

# release 2.0's margins over the grade's limits (specification, Speed grades)
[[goal]]
figure = "setup_slack_ns"
min = 0.020

[[goal]]
figure = "hold_slack_ns"
min = 0.008
