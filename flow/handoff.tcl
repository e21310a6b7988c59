source $::env(FLOW_DIR)/corners.tcl
read_db $::env(REPORT_DB)
source $::env(FLOW_DIR)/layers.tcl
set ::clock_tree_built 1
set design $::env(DESIGN_TOP)
set folder $::env(HANDOFF_RAW_DIR)

if {$::env(HANDOFF_PART) eq "views"} {
  # the abstract blocks every layer in use over the whole die, so that the top routes nothing across the block
  write_abstract_lef -bloat_occupied_layers $folder/$design.lef
  write_verilog -remove_cells {FILLER* TAPCELL*} $folder/$design.v
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $folder/$design.spef
} elseif {$::env(HANDOFF_PART) eq "constraints"} {
  # wires first, so that the port budgets refer to the same mean clock arrival as in sign-off
  read_spef $folder/$design.spef
  read_sdc $::env(MODE_SDC)
  set_propagated_clock [all_clocks]
  write_sdc $::env(VIEW)
} else {
  # one corner in this session, so that its arcs take no other corner's delays; the constraints name no driving
  # cell, which would be counted into every arc
  read_spef $folder/$design.spef
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]

  # A timing model keeps the edge arcs of the latch that passes rst_n to the AXI readies and loses the one through it
  # while it is open, whose delay would follow rst_n's arrival. Without it, rst_n is checked against the falling aclk
  # edge that closes the latch and the readies follow the rising edge; the path through the open latch is timed in the
  # block with the rst_n and AXI budgets (Longspur-DFU Integration Notes, section Resets).
  set_disable_timing -from D -to Q [get_cells -hierarchical -filter "ref_name == DHLx1_ASAP7_75t_L"]
  write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name $design $::env(VIEW)

  # area and leakage of the block, which the model leaves out
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set power [sta::design_power [sta::cmd_scene]]
  set figures [open $::env(VIEW_FIGURES) w]
  puts $figures [format "die_width_um %.3f" [expr {double([$die dx]) / $dbu}]]
  puts $figures [format "die_height_um %.3f" [expr {double([$die dy]) / $dbu}]]
  puts $figures [format "leakage_w %.6e" [lindex $power 2]]
  close $figures
}
