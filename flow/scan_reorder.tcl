# Once the tree is built, each chain is ordered again so that it visits the registers of one leaf clock net in a row.
# A shift hop between two leaves of the tree sees their skew and the derated delay of their separate branches, about
# 20 ps at FF, and a direct QN to SI hop then needs hold buffers; within one leaf net it needs none. The chains keep
# their registers, ports and lockup latches, so their lengths and domains stay as stitched.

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
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  # the chain as stitched, with the net that feeds each element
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

  # the path from the last element to scan_out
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

  # segments between lockup latches, each ordered by leaf net from where the one before ended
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
  set start_driver [[lindex $feeds 0] getFirstOutput]
  if {$start_driver ne "NULL"} {
    set here [center [$start_driver getInst]]
  } else {
    set here [center [lindex $elements 0]]
  }
  set ordered {}
  foreach segment $segments {
    set order [leaf_order $segment $here]
    lappend ordered $order
    set here [center [lindex $order end]]
    incr hops_before [leaf_changes $segment]
  }

  # take the old shift connections apart
  set old_nets {}
  foreach inst $elements feed $feeds {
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
  if {$tail ne ""} {
    $tail disconnect
  } else {
    $scan_out disconnect
  }

  # and stitch the new order
  set net [lindex $feeds 0]
  set new_elements {}
  foreach order $ordered lockup [concat $lockups [list ""]] {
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
  if {$tail ne ""} {
    $tail connect $net
  } else {
    $scan_out connect $net
  }

  # shift nets and buffers that no longer feed anything
  foreach name [lsort -unique $old_nets] {
    set old [$block findNet $name]
    if {$old ne "NULL"} {
      drop_if_unused $old
    }
  }
  foreach inst $elements {
    set out [[output_of $inst] getNet]
    if {$out ne "NULL"} {
      drop_if_unused $out
    }
  }

  puts $record [format "chain %d length %d lockups %d first %s last %s" $chain \
    [expr {[llength $new_elements] - [llength $lockups]}] [llength $lockups] \
    [[lindex $new_elements 0] getName] [[lindex $new_elements end] getName]]
}
close $record
puts "scan reorder: shift hops between leaf clock nets, $hops_before as stitched, $hops_after after ordering"
