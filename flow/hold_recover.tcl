# Hold repair inserts whole delay cells, and later repairs add to what earlier ones put in, so many ends meet hold
# with more than a cell's delay to spare. A chain of hold cells between one driver and its loads loses cells from
# its end while the slack that is left stays at the aim and a guard for the changed wire; a chain that still has
# several cells tries one large cell in their place, which stays only where it took out others and its path keeps
# the setup floor; and every cell that stays is tried one delay cell smaller, kept so only while its slack holds.

proc hold_cell_slack {name} {
  set slack [get_property [get_pins $name/Y] slack_min]
  set delay [expr {[get_property [get_pins $name/Y] arrival_min] - [get_property [get_pins $name/A] arrival_min]}]
  list $slack $delay
}

proc hold_loads {block name} {
  set loads {}
  foreach iterm [[[[$block findInst $name] findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [[$iterm getInst] getName]
    }
  }
  return $loads
}

proc hold_driver {block name} {
  foreach iterm [[[[$block findInst $name] findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

proc recover_hold_cells {aim guard delay_cells setup_floor} {
  set block [ord::get_db_block]
  # the delay cells are barred outside hold repair, and so are its sizes here
  unset_dont_use $delay_cells
  set cells {}
  foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
      lappend cells [$inst getName]
    }
  }

  # chains: hold cells in series, each the single load of the one before. Only a chain with no hold cell ahead of
  # it or behind it is taken apart, because the paths through a tree of hold cells share its cells' delays.
  set chains {}
  set branched 0
  foreach name $cells {
    set driver [hold_driver $block $name]
    if {[string match hold* $driver] && [llength [hold_loads $block $driver]] == 1} {
      continue
    }
    set chain [list $name]
    while {1} {
      set loads [hold_loads $block [lindex $chain end]]
      if {[llength $loads] != 1 || ![string match hold* [lindex $loads 0]]} {
        break
      }
      lappend chain [lindex $loads 0]
    }
    set tree [string match hold* $driver]
    foreach load [hold_loads $block [lindex $chain end]] {
      if {[string match hold* $load]} {
        set tree 1
      }
    }
    if {$tree} {
      incr branched
    } else {
      lappend chains $chain
    }
  }

  # Chains go one at a time, each judged on the slack that it has once the chains before it are out, because
  # chains that lie on one path behind each other share its slack. A net that loses a cell has no parasitics until
  # it is routed again, which shortens its path and errs on the safe side for hold.
  set removed 0
  set neighbours {}
  foreach chain $chains {
    lassign [hold_cell_slack [lindex $chain end]] slack
    set spare [expr {$slack - $aim - $guard}]
    set plan {}
    foreach name [lreverse $chain] {
      lassign [hold_cell_slack $name] cell_slack delay
      if {$delay > $spare} {
        break
      }
      set spare [expr {$spare - $delay}]
      lappend plan $name
    }
    if {![llength $plan]} {
      continue
    }
    foreach name $plan {
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        foreach other [$net getITerms] {
          lappend neighbours [[$other getInst] getName]
        }
      }
    }
    remove_buffers $plan
    incr removed [llength $plan]
  }

  # a chain that keeps more than one cell tries one large delay cell at its end in their place
  set largest [lindex $delay_cells end]
  set merged 0
  foreach chain $chains {
    set left {}
    foreach name $chain {
      if {[$block findInst $name] ne "NULL"} {
        lappend left $name
      }
    }
    if {[llength $left] < 2} {
      continue
    }
    set last [lindex $left end]
    set master [[[$block findInst $last] getMaster] getName]
    if {$master ne $largest} {
      replace_cell $last $largest
    }
    set taken 0
    foreach name [lrange $left 0 end-1] {
      lassign [hold_cell_slack $name] slack delay
      if {$slack - $delay < $aim + $guard} {
        break
      }
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          foreach other [$net getITerms] {
            lappend neighbours [[$other getInst] getName]
          }
        }
      }
      remove_buffers [list $name]
      incr merged
      incr taken
    }
    # the large cell stays only where it took the place of others and setup keeps its floor
    if {$master ne $largest && ($taken == 0 || [get_property [get_pins $last/Y] slack_max] < $setup_floor)} {
      replace_cell $last $master
    }
  }
  set neighbours [lsort -unique $neighbours]

  # the cells that stay, each one delay cell smaller while its slack holds
  set smaller [dict create]
  for {set index 1} {$index < [llength $delay_cells]} {incr index} {
    dict set smaller [lindex $delay_cells $index] [lindex $delay_cells [expr {$index - 1}]]
  }
  set resized 0
  foreach name $cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set master [[$inst getMaster] getName]
    while {[dict exists $smaller $master]} {
      replace_cell $name [dict get $smaller $master]
      lassign [hold_cell_slack $name] slack
      if {$slack < $aim + $guard} {
        replace_cell $name $master
        break
      }
      set master [dict get $smaller $master]
      incr resized
    }
  }
  set_dont_use $delay_cells
  puts "hold recovery: [llength $cells] hold cells, [llength $chains] chains and $branched in trees, $removed taken out, $merged more in merged chains, $resized steps smaller"
  set kept {}
  foreach name $neighbours {
    if {[$block findInst $name] ne "NULL"} {
      lappend kept $name
    }
  }
  return $kept
}
