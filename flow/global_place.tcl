source $::env(FLOW_DIR)/setup.tcl
read_db $::env(PREVIOUS_DB)
source $::env(FLOW_DIR)/layers.tcl
read_sdc $::env(FUNC_SDC)

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

write_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
