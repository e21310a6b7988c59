source $::env(FLOW_DIR)/corners.tcl
read_db $::env(REPORT_DB)
source $::env(FLOW_DIR)/layers.tcl
set ::clock_tree_built 1
set design $::env(DESIGN_TOP)
set folder $::env(HANDOFF_DIR)

if {$::env(HANDOFF_PART) eq "views"} {
  # abstract, netlist without fill and taps, parasitics and the constraints as the layout stands
  read_sdc $::env(FUNC_SDC)
  set_propagated_clock [all_clocks]
  write_abstract_lef $folder/$design.lef
  write_verilog -remove_cells {FILLER* TAPCELL*} $folder/$design.v
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $folder/$design.spef
  write_sdc $folder/$design.sdc
} else {
  # one corner in this session, so that its arcs take no other corner's delays; the constraints name no driving
  # cell, which would be counted into every arc
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  read_spef $folder/$design.spef
  write_timing_model -library_name ${design}_$::env(CORNERS) $::env(VIEW)
}
