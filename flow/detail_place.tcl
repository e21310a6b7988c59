source $::env(FLOW_DIR)/setup.tcl
read_db $::env(PREVIOUS_DB)
source $::env(FLOW_DIR)/layers.tcl
read_sdc $::env(FUNC_SDC)

# a buffer at every port that switches; scan_en is held by case analysis here, so it gets its own
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_L -buffer_name scan_en_port -net_name scan_en_buffered
repair_tie_fanout -separation 1.0

# electrical repair, scan_en tree included
estimate_parasitics -placement
repair_design -case_ports

# setup repair by sizes and buffers alone, so that the logic stays as synthesized and provable against the RTL
repair_timing -setup -skip_pin_swap

detailed_placement
optimize_mirroring
check_placement -verbose

# buffers and ties of the repairs onto the supply nets
global_connect

write_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
