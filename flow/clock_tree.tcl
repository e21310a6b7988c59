source $::env(FLOW_DIR)/corners.tcl
source $::env(LAYOUT_HOOKS)
read_db $::env(PREVIOUS_DB)
source $::env(FLOW_DIR)/layers.tcl
read_sdc $::env(FUNC_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set center_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set center_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]

# trees of both clocks, balanced to the register and macro clock pins through every clock gate
# The builder with -clk_nets balances no gated branch against the rest (128 ps of skew here), so the stock
# builder makes the whole tree and the trunk is drawn out of its root path below.
clock_tree_synthesis -buf_list $::env(CLOCK_BUFFERS) -root_buf $::env(CLOCK_TRUNK_CELL) -max_skew $::env(CLOCK_MAX_SKEW)

proc driven_inputs {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# the root path: from the clk pin through buffers of one load each, up to the first buffer that branches
set trunk_nets [list clk]
set net [$block findNet clk]
while {1} {
  set loads [driven_inputs $net]
  if {[llength $loads] != 1} {
    error "clock tree: the clk pin drives [llength $loads] pins, not one root buffer"
  }
  set root [[lindex $loads 0] getInst]
  set net [[$root findITerm Y] getNet]
  if {[llength [driven_inputs $net]] > 1} {
    break
  }
  lappend trunk_nets [$net getName]
}

# the root goes to the centre of the core, and strong buffers split the long wire to it
set root_x [expr {round($center_x * $dbu)}]
set root_y [expr {round($center_y * $dbu)}]
$root setLocation $root_x $root_y
set long_net [lindex $trunk_nets end]
set start_location ""
foreach iterm [[$block findNet $long_net] getITerms] {
  if {[$iterm isOutputSignal]} {
    set start_location [[$iterm getInst] getLocation]
  }
}

# where the root buffer branches at once, the long wire starts at the clk pin
if {$start_location eq ""} {
  set box [[$block findBTerm clk] getBBox]
  set start_location [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set start_x [expr {[lindex $start_location 0] / double($dbu)}]
set start_y [expr {[lindex $start_location 1] / double($dbu)}]
set extra $::env(CLOCK_TRUNK_BUFFERS)
for {set index 1} {$index <= $extra} {incr index} {
  set share [expr {$index / double($extra + 1)}]
  set x [expr {$start_x + $share * ($center_x - $start_x)}]
  set y [expr {$start_y + $share * ($center_y - $start_y)}]
  set net [[[$root findITerm A] getNet] getName]
  insert_buffer -net $net -buffer_cell $::env(CLOCK_TRUNK_CELL) -location [list $x $y] \
    -buffer_name clk_trunk_$index -net_name clk_trunk_$index
}

# the trunk: every net from the clk pin to the root, with the buffers just added
set trunk_nets {}
set net [$block findNet clk]
while {1} {
  lappend trunk_nets [$net getName]
  set load [[lindex [driven_inputs $net] 0] getInst]
  if {[$load getName] eq [$root getName]} {
    break
  }
  set net [[$load findITerm Y] getNet]
}
set trunk_nets [lsort -unique $trunk_nets]

# a wide, spaced rule on M6 and M7, and no later step may touch the trunk
# Double width (0.064 um) is not in the width table of M6 and M7, whose next step is 0.16 um, and the router writes
# a rule of an illegal width as taper, so the trunk takes 0.16 um at the 0.072 um spacing of wide wires.
create_ndr -name clock_trunk -width [list M6:M7 $::env(CLOCK_TRUNK_WIDTH)] -spacing [list M6:M7 $::env(CLOCK_TRUNK_SPACING)]
foreach name $trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}
hold_to_layers $trunk_nets M6-M7
set trunk_cells {}
foreach name $trunk_nets {
  foreach iterm [[$block findNet $name] getITerms] {
    lappend trunk_cells [[$iterm getInst] getName]
  }
}
set_dont_touch [concat [lsort -unique $trunk_cells] $trunk_nets]
puts "clock tree: trunk nets $trunk_nets, root [$root getName] at [format {%.1f %.1f} $center_x $center_y]"

# aclk is a divided copy of clk and their paths are timed, so its small tree along the south edge is delayed at
# the pin until its registers see the edge at least CLOCK_ALIGN_OFFSET after the core's, which keeps the crossings
# between the two trees balanced.
proc mean_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![string match ICG* [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]]} {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  expr {$total / $count}
}
set_propagated_clock [all_clocks]
set pin [[[$block findBTerm aclk] getBPins] getBBox]
set delay_x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
set delay_y [expr {[$core yMin] / double($dbu) + 1.0}]
set delay_cells {}
for {set index 0} {$index < 16} {incr index} {
  estimate_parasitics -placement
  set gap [expr {[mean_arrival clk] + $::env(CLOCK_ALIGN_OFFSET) - [mean_arrival aclk]}]
  puts [format "clock tree: aclk registers %.1f ps ahead of their aim" $gap]
  if {$gap <= 0} {
    break
  }
  set buffer [insert_buffer -net aclk -buffer_cell $::env(CLOCK_DELAY_CELL) -location [list $delay_x $delay_y] \
    -buffer_name aclk_delay_$index -net_name aclk_delay_$index]
  lappend delay_cells [$buffer getName]
}
if {[llength $delay_cells]} {
  set_dont_touch $delay_cells
}

source $::env(FLOW_DIR)/scan_reorder.tcl

# the scan enable keeps its buffer tree from placement; new cells onto the rows and the supplies
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_latency

write_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
