# a register loaded at every clk edge drives the arready port buffer through the net that feeds it now
set buffer output3561
set feed [get_name [get_nets -of_objects [get_pins $buffer/A]]]
set driver [get_pins -of_objects [get_nets $feed] -filter "direction == output"]
make_instance whatif_ready DFFHQNx1_ASAP7_75t_SL
disconnect_pin $feed [get_full_name $driver]
connect_pin $::env(WHATIF_CLOCK_NET) whatif_ready/CLK
connect_pin $feed whatif_ready/QN
if {$::env(WHATIF_BUFFER) ne ""} {
  replace_cell $buffer $::env(WHATIF_BUFFER)
}

report_checks -path_delay $::env(WHATIF_DELAY) -through [get_pins whatif_ready/QN] -to [get_ports s_axi_arready] \
  -format full -digits 1
