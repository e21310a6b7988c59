source $::env(FLOW_DIR)/corners.tcl
read_db $::env(PREVIOUS_DB)
source $::env(FLOW_DIR)/layers.tcl

set block [ord::get_db_block]
global_route -start_incremental

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "ready mask: net [$net getName] has no driver"
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "ready mask: no port $name"
  }
  $bterm getNet
}

# The ready of each channel leaves its register's QN through an inverter, whose net feeds the port buffer and the
# accept logic. That inverter gives way to a spare NOR2 of the QN and the masked core reset, so that the port and the
# accept logic see the ready masked alike.
proc ready_net {port} {
  set input [port_net $port]
  while {[string match BUF* [[[[driver_of $input] getInst] getMaster] getName]]} {
    set input [[[[driver_of $input] getInst] findITerm A] getNet]
  }
  set inverter [[driver_of $input] getInst]
  if {![string match INV* [[$inverter getMaster] getName]]} {
    error "ready mask: $port is driven through [$inverter getName], not an inverter"
  }
  set qn [[$inverter findITerm A] getNet]
  set register [[driver_of $qn] getInst]
  if {![string match SDF* [[$register getMaster] getName]]} {
    error "ready mask: the inverter of $port follows [$register getName], not a register"
  }
  list $input $inverter $qn $register
}

set channels {}
foreach port {s_axi_awready s_axi_arready} {
  dict set channels $port [ready_net $port]
}

# awready and wready are one signal
set wready [lindex [ready_net s_axi_wready] 0]
if {$wready ne [lindex [dict get $channels s_axi_awready] 0]} {
  error "ready mask: s_axi_wready is not driven from the net of s_axi_awready"
}
foreach port {s_axi_awready s_axi_arready} {
  lassign [dict get $channels $port] input inverter qn register
  puts "ready mask: $port from [$register getName] through [$inverter getName] on [$input getName]"
}

# The mask is a latch on aclk that passes the core reset register's input, the inverted rst_n, while aclk is high. It
# is new in the base layers, because the spares hold no latch, and stands in a run of fill cells beside the ready
# registers, whose aclk net clocks it.
set reset_register ""
foreach inst [$block getInsts] {
  if {[$inst getName] eq {reset$_DFF_P_}} {
    set reset_register $inst
  }
}
if {$reset_register eq ""} {
  error "ready mask: no core reset register"
}
set reset_input [[$reset_register findITerm D] getNet]
set aclk_net [[[lindex [dict get $channels s_axi_arready] 3] findITerm CLK] getNet]

set ready_points {}
dict for {port channel} $channels {
  lappend ready_points [center [lindex $channel 3]]
}
set anchor [list [expr {([lindex $ready_points 0 0] + [lindex $ready_points 1 0]) / 2}] \
  [expr {([lindex $ready_points 0 1] + [lindex $ready_points 1 1]) / 2}]]

set db [ord::get_db]
set latch_master [$db findMaster DHLx1_ASAP7_75t_L]
set latch_width [$latch_master getWidth]
set dbu [$block getDbUnitsPerMicron]
set search [expr {15 * $dbu}]

# fill cells near the registers, by row, in order along it
set rows {}
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {abs([$box xMin] - [lindex $anchor 0]) > $search || abs([$box yMin] - [lindex $anchor 1]) > $search} {
    continue
  }
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}

# the run of abutting fill cells, wide enough for the latch, whose start is nearest to the registers
set best ""
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  for {set first 0} {$first < [llength $cells]} {incr first} {
    set run [list [lindex $cells $first 2]]
    set x0 [lindex $cells $first 0]
    set x1 [lindex $cells $first 1]
    set next [expr {$first + 1}]
    while {$x1 - $x0 < $latch_width && $next < [llength $cells] && [lindex $cells $next 0] == $x1} {
      lappend run [lindex $cells $next 2]
      set x1 [lindex $cells $next 1]
      incr next
    }
    if {$x1 - $x0 < $latch_width} {
      continue
    }
    set reach [distance [list $x0 $y] $anchor]
    if {$best eq "" || $reach < [lindex $best 0]} {
      set best [list $reach $x0 $y $x1 $run]
    }
  }
}
if {$best eq ""} {
  error "ready mask: no run of fill cells for the latch within 15 um of the ready registers"
}
lassign $best reach x0 y x1 run
set orient [[lindex $run 0] getOrient]
set removed [lmap inst $run {$inst getName}]
foreach inst $run {
  odb::dbInst_destroy $inst
}
set latch [odb::dbInst_create $block $latch_master $::env(READY_MASK_LATCH)]
$latch setOrient $orient
$latch setLocation $x0 $y
$latch setPlacementStatus FIRM
puts "ready mask: latch [$latch getName] at ([expr {$x0 / double($dbu)}], [expr {$y / double($dbu)}]) um in place of\
  the fill cells $removed"

# the gap that the latch leaves in the run gets fill again
set gap [expr {$x1 - $x0 - $latch_width}]
set filled 0
foreach master_name {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L} {
  set master [$db findMaster $master_name]
  while {$gap >= [$master getWidth]} {
    set fill [odb::dbInst_create $block $master "FILLER_ready_mask_$filled"]
    $fill setOrient $orient
    $fill setLocation [expr {$x1 - $gap}] $y
    $fill setPlacementStatus PLACED
    set gap [expr {$gap - [$master getWidth]}]
    incr filled
  }
}
if {$gap != 0} {
  error "ready mask: [expr {$gap / double($dbu)}] um left unfilled beside the latch"
}
global_connect

# spare NOR2 gates, one for each channel, nearest to its inverter
set used {}
dict for {port channel} $channels {
  set inverter [lindex $channel 1]
  set gate ""
  set best ""
  foreach inst [$block getInsts] {
    if {![string match spare_*_nor2 [$inst getName]] || [$inst getName] in [lmap used_inst $used {$used_inst getName}]} {
      continue
    }
    set reach [distance [center $inst] [center $inverter]]
    if {$best eq "" || $reach < $best} {
      set best $reach
      set gate $inst
    }
  }
  lappend used $gate
  dict set gates $port $gate
  puts "ready mask: $port masked by [$gate getName], [format %.1f [expr {$best / 1000.0}]] um from [$inverter getName]"
}

# the edits: the latch takes the core reset's input and aclk, each gate drives its ready net, and each inverter that
# drove it is left with its output open and its input on the gate's former tie net
set touched {}
proc touch {iterm} {
  upvar touched touched
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    dict set touched [$net getName] $net
  }
}
foreach inst $used {
  $inst setDoNotTouch 0
}
[$latch findITerm D] connect $reset_input
[$latch findITerm CLK] connect $aclk_net
set mask [odb::dbNet_create $block "u_axi_regs.reset_at_edge"]
[$latch findITerm Q] connect $mask
foreach pin {D CLK Q} {
  touch [$latch findITerm $pin]
}

dict for {port channel} $channels {
  lassign $channel input inverter qn register
  set gate [dict get $gates $port]
  set tie [[$gate findITerm A] getNet]
  $tie setDoNotTouch 0
  touch [$inverter findITerm A]
  touch [$inverter findITerm Y]
  foreach pin {A B Y} {
    touch [$gate findITerm $pin]
    [$gate findITerm $pin] disconnect
  }
  [$gate findITerm A] connect $qn
  [$gate findITerm B] connect $mask
  [$inverter findITerm Y] disconnect
  [$inverter findITerm A] disconnect
  [$inverter findITerm A] connect $tie
  [$gate findITerm Y] connect $input
  $tie setDoNotTouch 1
  $gate setDoNotTouch 1
  foreach pin {A B Y} {
    touch [$gate findITerm $pin]
  }
}

# only the nets whose pins changed are routed again; the latch's clock joins its net's wires there
source $::env(FLOW_DIR)/reroute.tcl
route_again "ready mask" $touched

write_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
