# both clocks at 100 MHz in phase during shift
create_clock -name clk -period 10000 -waveform {0 5000} [get_ports clk]
create_clock -name aclk -period 10000 -waveform {0 5000} [get_ports aclk]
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

# every port at 40% of the period, scan_en free
port_budget launch {launch_iss_* launch_wb_* launch_rst_n launch_scan_*} clk 4000
port_budget launch {launch_s_axi_*} aclk 4000
port_budget capture {capture_res_* capture_chk_* capture_scan_out_*} clk 4000
port_budget capture {capture_s_axi_*} aclk 4000
