source $::env(FLOW_DIR)/corners.tcl
read_db $::env(PREVIOUS_DB)
source $::env(FLOW_DIR)/layers.tcl

source $::env(FLOW_DIR)/modes.tcl
estimate_parasitics -placement

# slew and load, then setup and hold at both corners by sizes and buffers alone, so that the logic stays provable
repair_design
repair_timing -setup -skip_pin_swap -skip_gate_cloning -setup_margin $::env(SETUP_MARGIN)
repair_hold

# hold buffers land on some paths that were near their setup limit
repair_timing -setup -skip_pin_swap -skip_gate_cloning -setup_margin $::env(SETUP_MARGIN)

detailed_placement
check_placement -verbose
global_connect

foreach scene {slow fast shift_slow shift_fast} {
  puts [format "%s setup %.1f ps, hold %.1f ps" $scene [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
}
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1

write_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
