source $::env(FLOW_DIR)/corners.tcl
read_db $::env(PREVIOUS_DB)
source $::env(FLOW_DIR)/layers.tcl
source $::env(FLOW_DIR)/modes.tcl

# routes on the gcell grid, with timing on the global routes
set_global_routing_layer_adjustment M2-M7 $::env(ROUTE_LAYER_ADJUSTMENT)
global_route -congestion_report_file $::env(REPORT_DIR)/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing

# repair on global routes: sizes and buffers alone, both corners, then the touched nets are routed again
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap -skip_gate_cloning -setup_margin $::env(SETUP_MARGIN)
repair_hold
detailed_placement
source $::env(FLOW_DIR)/hold_recover.tcl
recover_hold_cells $::env(HOLD_MARGIN) $::env(HOLD_RECOVERY_GUARD) $::env(HOLD_DELAY_CELLS) $::env(SETUP_MARGIN)
detailed_placement
source $::env(FLOW_DIR)/vt_recover.tcl
recover_threshold_voltage $::env(SETUP_MARGIN) $::env(VT_RECOVERY_GUARD)
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/5_1_congestion_repaired.rpt
estimate_parasitics -global_routing

foreach scene {slow fast shift_slow shift_fast} {
  puts [format "%s setup %.1f ps, hold %.1f ps" $scene [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
