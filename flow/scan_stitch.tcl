source $::env(FLOW_DIR)/setup.tcl
read_db $::env(PREVIOUS_DB)
source $::env(FLOW_DIR)/layers.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the clock port and edge that reach a register, through clock gates, buffers and inverters
proc clock_root {net} {
  set inverted 0
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [list [[lindex [$net getBTerms] 0] getName] $inverted]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      error "scan stitch: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match INV* $master]} {
      set net [[$inst findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } else {
      error "scan stitch: clock net [$net getName] is driven by [$inst getName] ($master)"
    }
  }
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# scan flip-flops with their place and clock
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    error "scan stitch: [$inst getName] is stitched already"
  }
  lassign [clock_root [[$inst findITerm CLK] getNet]] clock inverted
  if {$inverted != [string match SDFL* [[$inst getMaster] getName]]} {
    error "scan stitch: [$inst getName] takes the falling edge of $clock, which the chains do not order"
  }
  lassign [center $inst] x y
  lappend flops [list $inst $x $y $clock]
}
set total [llength $flops]
if {$total < $chains} {
  error "scan stitch: $total scan flip-flops for $chains chains"
}

# one stripe of the core for each chain, of equal flop counts from west to east, up its west half and down its east half
set flops [lsort -integer -index 1 $flops]
set chain_flops {}
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set size [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
  set stripe [lrange $flops $start [expr {$start + $size - 1}]]
  set start [expr {$start + $size}]
  set half [expr {($size + 1) / 2}]
  set up [lsort -integer -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]
  set path [concat $up $down]

  # registers of the smaller clock domain lead, with a lockup latch where the chain passes to the other clock
  set domains {}
  foreach flop $path {
    dict lappend domains [lindex $flop 3] $flop
  }
  set sizes {}
  dict for {clock members} $domains {
    lappend sizes [list $clock [llength $members]]
  }
  set ordered {}
  foreach size [lsort -integer -index 1 [lsort -index 0 $sizes]] {
    lappend ordered {*}[dict get $domains [lindex $size 0]]
  }
  lappend chain_flops $ordered
}

# stitch: scan_in, each QN to the next SI, the last QN to scan_out
set record [open $::env(SCAN_RECORD) w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan stitch: no scan_in or scan_out port for chain $chain"
  }
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  set previous_clock ""
  set previous ""
  set lockups 0
  foreach flop [lindex $chain_flops $chain] {
    lassign $flop inst x y clock
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
      [$latch findITerm Q] connect $net
      $latch setLocation [[$previous getBBox] xMin] [[$previous getBBox] yMin]
      $latch setPlacementStatus PLACED
      incr lockups
    }
    [$inst findITerm SI] connect $net
    set net [output_net $inst QN]
    set previous_clock $clock
    set previous $inst
  }

  # the port's tie cell goes once the chain drives it
  set tied [$scan_out getNet]
  $scan_out disconnect
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set tie [driver_of $tied]
    set loads [expr {[llength [$tied getITerms]] - ($tie ne "" ? 1 : 0)}]
    if {$loads == 0} {
      if {$tie ne ""} {
        odb::dbInst_destroy [$tie getInst]
      }
      odb::dbNet_destroy $tied
    }
  }
  $scan_out connect $net
  set members [lindex $chain_flops $chain]
  puts $record [format "chain %d length %d lockups %d first %s last %s" $chain [llength $members] $lockups \
    [[lindex $members 0 0] getName] [[lindex $members end 0] getName]]
}
close $record

# the new cells onto the supply nets
global_connect
puts "scan stitch: $total flip-flops in $chains chains of [expr {$total / $chains}] to [expr {($total + $chains - 1) / $chains}]"

write_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
