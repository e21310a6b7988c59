source $::env(FLOW_DIR)/corners.tcl
read_db $::env(PREVIOUS_DB)
source $::env(FLOW_DIR)/layers.tcl
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# signals on M2 to M7 as the global routes lie
detailed_route -output_drc $::env(REPORT_DIR)/5_2_route_drc.rpt -verbose 1

# every gap of the rows filled, fillers onto the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
