# Setup repair at the 1.08 GHz period leaves far more SLVT cells than the critical paths need, and an SLVT cell leaks
# several times as much as its LVT twin, which has the same footprint and pins. Each SLVT cell off the clock network
# whose output keeps setup slack beyond the aim and a guard becomes LVT, the largest slack first, and is kept so only
# while the slack at its output still clears them. The repair's own power recovery made 34 swaps of 6,284 here.

proc lvt_twin {master} {
  if {![regsub {_SL$} $master {_L} twin]} {
    return ""
  }
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    return ""
  }
  return $twin
}

proc output_slack {name pins} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property [get_pins $name/$pin] slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc recover_threshold_voltage {aim guard} {
  set floor [expr {$aim + $guard}]
  set block [ord::get_db_block]
  set candidates {}
  set clock_cells 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set twin [lvt_twin $master]
    if {$twin eq ""} {
      continue
    }
    set pins {}
    set clocked 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set clocked 1
      }
      lappend pins [[$iterm getMTerm] getName]
    }
    if {$clocked || [string match ICG* $master] || [llength $pins] == 0} {
      incr clock_cells
      continue
    }
    set name [$inst getName]
    set slack [output_slack $name $pins]
    if {$slack > $floor} {
      lappend candidates [list $name $slack $master $twin $pins]
    }
  }

  set swapped 0
  set restored 0
  foreach candidate [lsort -real -decreasing -index 1 $candidates] {
    lassign $candidate name slack master twin pins
    replace_cell $name $twin
    if {[output_slack $name $pins] < $floor} {
      replace_cell $name $master
      incr restored
    } else {
      incr swapped
    }
  }
  puts [format "threshold voltage recovery: %d SLVT cells with more than %.1f ps at their outputs, %d made LVT, %d kept SLVT, %d on clocks left" \
    [llength $candidates] $floor $swapped $restored $clock_cells]
}
