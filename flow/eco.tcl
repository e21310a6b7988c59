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

# one round of repair by sizes and buffers on the extracted wires
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap -skip_gate_cloning -setup_margin $::env(SETUP_MARGIN)
repair_hold $::env(HOLD_CROSSING_EXTRA)
source $::env(FLOW_DIR)/vt_recover.tcl
recover_threshold_voltage $::env(SETUP_MARGIN) $::env(VT_RECOVERY_GUARD)
detailed_placement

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
set touched {}
foreach name $recovered {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [cell_form $inst]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
set rewired 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
puts "eco: [dict size $touched] nets at changed cells, $rewired of them unrouted"
global_route -end_incremental
detailed_route -output_drc $::env(REPORT_DIR)/$::env(STAGE)_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
