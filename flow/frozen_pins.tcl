# Every release keeps the interface of release 1.0, whose pins the top level has placed. Every signal port takes the
# layer, shapes and placement status that it has in the committed pins file, in place of the ones placed above.

set tech [ord::get_db_tech]
set released [open $::env(FROZEN_PINS_DEF)]
set inside 0
set current ""
set pins [dict create]
while {[gets $released line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units] && $units != $dbu} {
    error "frozen pins: $::env(FROZEN_PINS_DEF) is in $units units a micron, the database in $dbu"
  }
  if {[regexp {^PINS } $line]} {
    set inside 1
    continue
  }
  if {!$inside} {
    continue
  }
  if {[regexp {^END PINS} $line]} {
    break
  }
  if {[regexp {^\s*- (\S+) \+ NET} $line -> name]} {
    set current $name
    set special [string match "*+ SPECIAL*" $line]
    set shapes {}
    continue
  }
  if {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
    lappend shapes [list $layer $x1 $y1 $x2 $y2]
    continue
  }
  if {[regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> status x y orient]} {
    if {$orient ne "N"} {
      error "frozen pins: $current is placed $orient, which this script does not turn"
    }
    if {!$special} {
      dict set pins $current [list $status $x $y $shapes]
    }
  }
}
close $released

set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
if {[dict size $pins] != $signal_ports} {
  error "frozen pins: $::env(FROZEN_PINS_DEF) places [dict size $pins] signal pins, the design has $signal_ports"
}

dict for {name pin} $pins {
  lassign $pin status x y shapes
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "frozen pins: the design has no port $name"
  }
  foreach old [$bterm getBPins] {
    odb::dbBPin_destroy $old
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach shape $shapes {
    lassign $shape layer x1 y1 x2 y2
    odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
  }
  # a DEF's FIXED is the database's FIRM
  $bpin setPlacementStatus [expr {$status eq "FIXED" ? "FIRM" : $status}]
}
puts "frozen pins: [dict size $pins] signal pins placed as in $::env(FROZEN_PINS_DEF)"
