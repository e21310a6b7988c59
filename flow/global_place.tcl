source $::env(FLOW_DIR)/setup.tcl
read_db $::env(PREVIOUS_DB)
source $::env(FLOW_DIR)/layers.tcl
read_sdc $::env(FUNC_SDC)

# The gated clock net of a clock gate drives hundreds of register clock pins, and at weight 1 each pin feels a small
# share of its pull. A higher weight keeps the registers under one gate together, which shortens the leaf nets of
# the tree more than any place of the gate can. Gates whose enable is seldom high stay as placed (see clock_gates.tcl).
proc low_duty_gate {name} {
  foreach pattern $::env(CLOCK_GATE_LOW_DUTY) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && ![low_duty_gate [$inst getName]]} {
    [[$inst findITerm GCLK] getNet] setWeight $::env(CLOCK_GATE_NET_WEIGHT)
  }
}

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
source $::env(FLOW_DIR)/clock_gates.tcl

write_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
