# Once the tree is built, the chains are stitched again so that each visits the registers of one leaf clock net in a
# row. A shift hop between two leaves of the tree sees their skew and the derated delay of their separate branches,
# about 20 ps at FF, and a direct QN to SI hop then needs hold buffers; within one leaf net it needs none. The
# registers of the core clock are shared out again, so that a leaf net lies in one chain: they are visited leaf by
# leaf in one tour of the core and cut into the chains' lengths as stitched. The chains keep their ports, lockup
# latches and lengths, and the registers of the AXI clock stay where they were.

set block [ord::get_db_block]

proc scan_element {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {[string match SDF* $master] && $pin eq "SI"} {
    return $inst
  }
  if {[string match scan_lockup_* [$inst getName]] && $pin eq "D"} {
    return $inst
  }
  return ""
}

# the chain element that a net feeds, through buffers and pairs of inverters, which timing repair may put on a
# register's output that also feeds logic
proc next_element {net {inverted 0}} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [scan_element $iterm]
    if {$inst ne "" && !$inverted} {
      return [list $inst $net]
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      set found [next_element [[[$iterm getInst] findITerm Y] getNet] [expr {$inverted ^ [string match INV* $master]}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

proc output_of {inst} {
  if {[string match scan_lockup_* [$inst getName]]} {
    return [$inst findITerm Q]
  }
  return [$inst findITerm QN]
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# leaf nets in turn, each entered at its register nearest to the last one visited
proc leaf_order {flops start} {
  set groups {}
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $inst [center $inst]]
  }
  set order {}
  set here $start
  while {[dict size $groups]} {
    set best ""
    set best_distance 0
    dict for {leaf members} $groups {
      foreach member $members {
        set d [distance $here [lindex $member 1]]
        if {$best eq "" || $d < $best_distance} {
          set best $leaf
          set best_distance $d
        }
      }
    }
    set members [dict get $groups $best]
    dict unset groups $best
    while {[llength $members]} {
      set pick 0
      set pick_distance -1
      for {set index 0} {$index < [llength $members]} {incr index} {
        set d [distance $here [lindex $members $index 1]]
        if {$pick_distance < 0 || $d < $pick_distance} {
          set pick $index
          set pick_distance $d
        }
      }
      set member [lindex $members $pick]
      set members [lreplace $members $pick $pick]
      lappend order [lindex $member 0]
      set here [lindex $member 1]
    }
  }
  return $order
}

# the clock port at the root of a register's clock
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan reorder: the clock of [$inst getName] has no driver"
    }
    set cell [$driver getInst]
    set input [$cell findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      set input [$cell findITerm CLK]
    }
    set net [$input getNet]
  }
  [lindex [$net getBTerms] 0] getName
}

proc leaf_changes {flops} {
  set changes 0
  set previous ""
  foreach inst $flops {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$previous ne "" && $leaf ne $previous} {
      incr changes
    }
    set previous $leaf
  }
  return $changes
}

# a net left without loads, and the buffers that only fed it
proc drop_if_unused {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads > 0} {
      return
    }
    set master ""
    if {$driver ne ""} {
      set master [[[$driver getInst] getMaster] getName]
    }
    if {[string match BUF* $master] || [string match INV* $master]} {
      set buffer [$driver getInst]
      set upstream [[$buffer findITerm A] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      set net $upstream
    } else {
      if {$driver ne ""} {
        $driver disconnect
      }
      odb::dbNet_destroy $net
      return
    }
  }
}

set record [open $::env(SCAN_ORDER_RECORD) w]
set hops_before 0
set hops_after 0

# every chain as stitched: its elements, the net that feeds each, the path to scan_out and its segments between
# lockup latches
set chains {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set elements {}
  set feeds {}
  set net [$scan_in getNet]
  while {1} {
    set found [next_element $net]
    if {$found eq ""} {
      break
    }
    lassign $found inst feed
    lappend elements $inst
    lappend feeds $feed
    set net [[output_of $inst] getNet]
  }
  set last_net $net
  if {[llength $elements] == 0} {
    error "scan reorder: chain $chain has no elements"
  }

  set tail ""
  if {[lsearch -exact [$last_net getBTerms] $scan_out] < 0} {
    foreach iterm [$last_net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set probe [[[$iterm getInst] findITerm Y] getNet]
        while {[lsearch -exact [$probe getBTerms] $scan_out] < 0} {
          set next ""
          foreach load [$probe getITerms] {
            if {[$load isInputSignal] && [string match BUF* [[[$load getInst] getMaster] getName]]} {
              set next [[[$load getInst] findITerm Y] getNet]
            }
          }
          if {$next eq ""} {
            break
          }
          set probe $next
        }
        if {[lsearch -exact [$probe getBTerms] $scan_out] >= 0} {
          set tail $iterm
        }
      }
    }
    if {$tail eq ""} {
      error "scan reorder: chain $chain does not end at scan_out\[$chain\]"
    }
  }

  set segments {{}}
  set lockups {}
  foreach inst $elements {
    if {[string match scan_lockup_* [$inst getName]]} {
      lappend lockups $inst
      lappend segments {}
    } else {
      lset segments end [concat [lindex $segments end] [list $inst]]
    }
  }
  foreach segment $segments {
    incr hops_before [leaf_changes $segment]
  }
  lappend chains [dict create scan_out $scan_out elements $elements feeds $feeds tail $tail segments $segments \
    lockups $lockups]
}

# the core clock's registers of every chain in one tour, leaf by leaf from the southwest corner, cut again into the
# segments' lengths in chain order
set pool {}
set slots {}
foreach chain_data $chains {
  set index 0
  foreach segment [dict get $chain_data segments] {
    set ports [lsort -unique [lmap inst $segment {clock_port $inst}]]
    if {[llength $ports] != 1} {
      error "scan reorder: a segment of a chain holds registers of [join $ports { and }]"
    }
    if {$ports eq "clk"} {
      set pool [concat $pool $segment]
      lappend slots [list [llength $slots] $index [llength $segment]]
    }
    incr index
  }
}
set core [$block getCoreArea]
set tour [leaf_order $pool [list [$core xMin] [$core yMin]]]
set pieces {}
set offset 0
foreach slot $slots {
  set length [lindex $slot 2]
  lappend pieces [lrange $tour $offset [expr {$offset + $length - 1}]]
  incr offset $length
}
set next_piece 0
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set chain_data [lindex $chains $chain]
  set segments [dict get $chain_data segments]
  for {set index 0} {$index < [llength $segments]} {incr index} {
    if {[clock_port [lindex $segments $index 0]] eq "clk"} {
      lset segments $index [lindex $pieces $next_piece]
      incr next_piece
    } elseif {$index > 0} {
      error "scan reorder: chain $chain holds AXI clock registers after a lockup latch"
    }
  }
  dict set chain_data ordered $segments
  lset chains $chain $chain_data
}

# take every old shift connection apart before any chain is stitched, since registers change chains
set old_nets {}
foreach chain_data $chains {
  set feeds [dict get $chain_data feeds]
  foreach inst [dict get $chain_data elements] feed $feeds {
    if {[string match scan_lockup_* [$inst getName]]} {
      [$inst findITerm D] disconnect
      [$inst findITerm CLK] disconnect
    } else {
      [$inst findITerm SI] disconnect
    }
    if {$feed ne [lindex $feeds 0]} {
      lappend old_nets [$feed getName]
    }
  }
  if {[dict get $chain_data tail] ne ""} {
    [dict get $chain_data tail] disconnect
  } else {
    [dict get $chain_data scan_out] disconnect
  }
}

# and stitch the new orders
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set chain_data [lindex $chains $chain]
  set net [lindex [dict get $chain_data feeds] 0]
  set lockups [dict get $chain_data lockups]
  set new_elements {}
  foreach order [dict get $chain_data ordered] lockup [concat $lockups [list ""]] {
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set qn [$inst findITerm QN]
      if {[$qn getNet] eq "NULL"} {
        set fresh [odb::dbNet_create $block "scan_[$inst getName]_QN"]
        $qn connect $fresh
      }
      set net [$qn getNet]
      lappend new_elements $inst
    }
    if {$lockup ne ""} {
      set previous [lindex $order end]
      [$lockup findITerm D] connect $net
      [$lockup findITerm CLK] connect [[$previous findITerm CLK] getNet]
      $lockup setLocation [[$previous getBBox] xMin] [[$previous getBBox] yMin]
      $lockup setPlacementStatus PLACED
      set net [[$lockup findITerm Q] getNet]
      lappend new_elements $lockup
    }
    incr hops_after [leaf_changes $order]
  }
  if {[dict get $chain_data tail] ne ""} {
    [dict get $chain_data tail] connect $net
  } else {
    [dict get $chain_data scan_out] connect $net
  }
  puts $record [format "chain %d length %d lockups %d first %s last %s" $chain \
    [expr {[llength $new_elements] - [llength $lockups]}] [llength $lockups] \
    [[lindex $new_elements 0] getName] [[lindex $new_elements end] getName]]
}
close $record

# shift nets and buffers that no longer feed anything
foreach name [lsort -unique $old_nets] {
  set old [$block findNet $name]
  if {$old ne "NULL"} {
    drop_if_unused $old
  }
}
foreach chain_data $chains {
  foreach inst [dict get $chain_data elements] {
    set out [[output_of $inst] getNet]
    if {$out ne "NULL"} {
      drop_if_unused $out
    }
  }
}
puts "scan reorder: shift hops between leaf clock nets, $hops_before as stitched, $hops_after after ordering"
