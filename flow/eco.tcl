source $::env(FLOW_DIR)/corners.tcl
read_db $::env(PREVIOUS_DB)
source $::env(FLOW_DIR)/layers.tcl
source $::env(FLOW_DIR)/modes.tcl

# parasitics of the routed design from a session of their own: an extraction here would drop the router's patches
read_spef $::env(SPEF)

# The port budgets count from the mean clock arrival, so the constraints are read again on the extracted wires. Read
# before them alone, the inputs kept the estimate's arrival, 2.4 ps later at FF than sign-off's.
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
foreach mode {shift func} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
foreach scene {slow fast shift_slow shift_fast} {
  puts [format "%s setup %.1f ps, hold %.1f ps" $scene [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
}

# cells as they stand before the repair; an SLVT cell and its LVT twin share footprint and pins, so a swap between
# them alone leaves the wires as they are
proc cell_form {inst} {
  regsub {_S?L$} [[$inst getMaster] getName] {} footprint
  list $footprint [$inst getLocation] [$inst getOrient]
}
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_form $inst]
}

# On a layout whose cells are frozen, every cell that stands keeps its cell and place: the round may only add
# buffers, in free sites.
set keep_cells [expr {[info exists ::env(ECO_KEEP_CELLS)] && $::env(ECO_KEEP_CELLS) eq "1"}]
if {$keep_cells && $::env(HOLD_RECOVERY)} {
  error "eco: a round that keeps every cell can take out no hold cell"
}

# one round of repair by sizes and buffers on the extracted wires
remove_fillers
global_route -start_incremental
set kept {}
if {$keep_cells} {
  foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch]} {
      dict set kept [$inst getName] [$inst getPlacementStatus]
      $inst setDoNotTouch 1
    }
  }
}
repair_design
if {$keep_cells} {
  repair_timing -setup -sequence buffer -skip_last_gasp -setup_margin $::env(SETUP_MARGIN)
} else {
  repair_timing -setup -skip_pin_swap -skip_gate_cloning -setup_margin $::env(SETUP_MARGIN)
}
repair_hold $::env(HOLD_CROSSING_EXTRA)
if {!$keep_cells} {
  source $::env(FLOW_DIR)/vt_recover.tcl
  recover_threshold_voltage $::env(SETUP_MARGIN) $::env(VT_RECOVERY_GUARD)
}
set locked {}
foreach inst [expr {$keep_cells ? [$block getInsts] : {}}] {
  if {[$inst isDoNotTouch] && [$inst getPlacementStatus] eq "PLACED"} {
    lappend locked $inst
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
dict for {name status} $kept {
  [$block findInst $name] setDoNotTouch 0
}

# In the first round, hold cells with slack to spare on the extracted wires, once the new cells stand where they will
# stay. The routing that follows moves the delay of a few ends by some ps, and the second round repairs those.
set recovered {}
if {$::env(HOLD_RECOVERY)} {
  source $::env(FLOW_DIR)/hold_recover.tcl
  set recovered [recover_hold_cells $::env(HOLD_MARGIN) $::env(HOLD_RECOVERY_GUARD_ROUTED) $::env(HOLD_DELAY_CELLS) \
    $::env(SETUP_MARGIN)]
  detailed_placement
}

# every net at a cell that is new, resized or moved, or beside a hold cell taken out, loses its wires and is routed
# again
source $::env(FLOW_DIR)/reroute.tcl
set touched {}
foreach name $recovered {
  add_signal_nets touched [$block findInst $name]
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [cell_form $inst]} {
    add_signal_nets touched $inst
  }
}
route_again eco $touched

write_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
