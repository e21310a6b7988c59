# clocks at the wrapper's ports, at the grade's core period in ps from CLK_PERIOD_PS as in the block's constraints;
# aclk stands for the divide-by-two of clk with its rising edges aligned
if {![info exists ::env(CLK_PERIOD_PS)] || ![string is double -strict $::env(CLK_PERIOD_PS)]} {
  error "wrapper_func.sdc: CLK_PERIOD_PS (core period in ps) is not set to a number"
}
set clk_period $::env(CLK_PERIOD_PS)
create_clock -name clk -period $clk_period -waveform [list 0 [expr {$clk_period / 2.0}]] [get_ports clk]
create_clock -name aclk -period [expr {2.0 * $clk_period}] -waveform [list 0 $clk_period] [get_ports aclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
set_propagated_clock [all_clocks]

# on-chip variation as in the block's constraints. It also derates the output arcs of the timing view, which are
# written without it and read about 15 ps optimistic at the slow corner if it is left out.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells -quiet */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells -quiet */fakeregfile_64x64]

# scan shift is off in functional operation
set_case_analysis 0 [get_pins launch_scan_en/QN]

# port budgets from the block's clock arrival at its port registers
port_budget launch {launch_iss_*} clk 470
port_budget launch {launch_wb_*} clk 570
port_budget launch {launch_rst_n launch_scan_*} clk 470
port_budget launch {launch_s_axi_*} aclk 830
port_budget capture {capture_res_*} clk 520
port_budget capture {capture_chk_*} clk 420
port_budget capture {capture_scan_out_*} clk 420
port_budget capture {capture_s_axi_*} aclk 830
