source /opt/signoff/sdc.tcl

# clocks: the core period in ps comes from the mode variable CLK_PERIOD_PS, 1041.667 for the 960 MHz grade and
# 925.926 for the 1.08 GHz grade (specification, Speed grades); aclk is the core clock divided by two
if {![info exists ::env(CLK_PERIOD_PS)] || ![string is double -strict $::env(CLK_PERIOD_PS)]} {
  error "func.sdc: the mode variable CLK_PERIOD_PS (core period in ps) is not set to a number"
}
set clk_period $::env(CLK_PERIOD_PS)
set aclk_period [expr {2.0 * $clk_period}]
create_clock -name clk -period $clk_period -waveform [list 0 [expr {$clk_period / 2.0}]] [get_ports clk]
create_clock -name aclk -period $aclk_period -waveform [list 0 [expr {$aclk_period / 2.0}]] [get_ports aclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the register file macros have a typical view only, so they get 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# scan shift is off in functional operation, so the shift paths and the test enables of the clock gates are not timed here
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

set core [at_mean_arrival clk]
set axi [at_mean_arrival aclk]

# issue and writeback
set_input_delay {*}$core -max 470 [get_ports {iss_*}]
set_input_delay {*}$core -min 0 [get_ports {iss_*}]
set_input_delay {*}$core -max 570 [get_ports {wb_*}]
set_input_delay {*}$core -min 0 [get_ports {wb_*}]

# result and check flag
set_output_delay {*}$core -max 520 [get_ports {res_*}]
set_output_delay {*}$core -min 0 [get_ports {res_*}]
set_output_delay {*}$core -max 420 [get_ports {chk_*}]
set_output_delay {*}$core -min 0 [get_ports {chk_*}]

# core reset
set_input_delay {*}$core -max 470 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# axi4-lite and its reset
set axi_inputs [get_ports {s_axi_*} -filter "direction == input"]
set axi_outputs [get_ports {s_axi_*} -filter "direction == output"]
set_input_delay {*}$axi -max 830 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 830 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# scan
set_input_delay {*}$core -max 470 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max 420 [get_ports {scan_out*}]
set_output_delay {*}$core -min 0 [get_ports {scan_out*}]
