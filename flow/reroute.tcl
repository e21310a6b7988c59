# the signal nets of an instance, into a dict of nets to route again
proc add_signal_nets {touched_name inst} {
  upvar $touched_name touched
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}

# Routes the given nets again on a routed layout, after global_route -start_incremental: their wires go, the global
# router routes them and whatever the changes left open, and the detailed router mends what that changed. Fill and
# supplies follow.
proc route_again {label touched} {
  set rewired 0
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rewired
    }
  }
  puts "$label: [dict size $touched] nets to route, $rewired of them unrouted first"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORT_DIR)/$::env(STAGE)_drc.rpt -verbose 1

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}
