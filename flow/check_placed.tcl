source $::env(FLOW_DIR)/setup.tcl
read_db $::env(PREVIOUS_DB)
source $::env(FLOW_DIR)/layers.tcl

set failures 0
proc fail {message} {
  global failures
  puts "CHECK-PLACED FAIL $message"
  incr failures
}

# constraints of one mode
# A name that matches nothing shows as an STA-036x or STA-0471 warning and an unconstrained endpoint in check_setup's
# summary; the make target fails on either in this log.
read_sdc $::env(MODE_SDC)
puts "CHECK-PLACED mode $::env(MODE)"
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks

# macros: placed and fixed, inside the core, apart from each other, pins facing east
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 4} {
  fail "[llength $macros] macros, expected 4"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$inst getOrient] ni {MY MX}} {
    fail "macro $name is turned [$inst getOrient], its pins do not face east"
  }
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
}
puts "CHECK-PLACED macros: [llength $macros] checked"

# supplies: every supply pin on a supply net, and each net one connected grid
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
if {$open_pins > 0} {
  fail "$open_pins supply pins on no net"
} else {
  puts "CHECK-PLACED unconnected supply pins: 0"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "grid of $net: $message"
  }
}

if {$failures > 0} {
  puts "CHECK-PLACED FAIL $failures"
  exit 1
}
puts "CHECK-PLACED PASS"
