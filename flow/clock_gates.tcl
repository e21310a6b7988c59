# Each clock gate goes to the centroid of its registers, and a gate whose registers spread wider than
# CLOCK_GATE_SPAN is copied, one copy for each group of them. A gate whose enable is seldom high in the workload
# (CLOCK_GATE_LOW_DUTY) stays where placement put it, near its enable: moved to its registers, it would lengthen the
# ungated wire that switches in every cycle to shorten gated wire that seldom does. The enable of a pipeline gate is one valid bit of a
# chain along the south edge, so placement left the gate beside that bit, where its short enable net outweighs the
# pull of hundreds of register clock pins on one net, and the gated branches crossed the core from there.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set span_limit [expr {round($::env(CLOCK_GATE_SPAN) * $dbu)}]
set least_sinks $::env(CLOCK_GATE_MIN_SINKS)

proc pin_center {iterm} {
  set box [[$iterm getInst] getBBox]
  list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc group_span {sinks} {
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
  list [expr {[lindex $xs end] - [lindex $xs 0]}] [expr {[lindex $ys end] - [lindex $ys 0]}]
}

# halves at the median across the longer side, until a group fits the span or would fall under the least size
proc split_group {sinks span_limit least_sinks} {
  lassign [group_span $sinks] width height
  if {$width + $height <= $span_limit || [llength $sinks] < 2 * $least_sinks} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  concat [split_group [lrange $sorted 0 [expr {$half - 1}]] $span_limit $least_sinks] \
    [split_group [lrange $sorted $half end] $span_limit $least_sinks]
}

proc centroid {sinks} {
  set x 0
  set y 0
  foreach sink $sinks {
    incr x [lindex $sink 1]
    incr y [lindex $sink 2]
  }
  list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
}

# gates and their register clock pins
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && ![low_duty_gate [$inst getName]]} {
    lappend gates $inst
  }
}
if {[llength $gates] == 0} {
  error "clock gates: the design has no clock gate"
}

set record [open $::env(CLOCK_GATE_RECORD) w]
set placed {}
set clones 0
set moved_before 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    error "clock gates: [$gate getName] drives nothing"
  }
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [pin_center $iterm]
    }
  }
  if {[llength $sinks] == 0} {
    error "clock gates: [$gate getName] has no loads on [$gated getName]"
  }
  lassign [centroid $sinks] x y
  lassign [pin_center [$gate findITerm GCLK]] _ gate_x gate_y
  set moved_before [expr {$moved_before + abs($gate_x - $x) + abs($gate_y - $y)}]

  # the largest group stays on the original, the others get copies with the same clock, enable and test enable
  set groups [lsort -decreasing -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} \
    [split_group $sinks $span_limit $least_sinks]]
  set master [$gate getMaster]
  set index 0
  foreach group $groups {
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block $master "[$gate getName]_clone_$index"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated getName]_clone_$index"]
      $net setWeight [$gated getWeight]
      [$copy findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr clones
    }
    lassign [centroid $group] x y
    lassign [group_span $group] width height
    set x [expr {$x - [$master getWidth] / 2}]
    set y [expr {$y - [$master getHeight] / 2}]
    $copy setLocation $x $y
    $copy setPlacementStatus FIRM
    lappend placed $copy
    puts $record [format "%s registers %d span %.1f %.1f at %.1f %.1f" [$copy getName] [llength $group] \
      [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr index
  }
}
close $record
global_connect
puts [format "clock gates: %d gates and %d copies, %.0f um from gates to their register centroids before" \
  [llength $gates] $clones [expr {$moved_before / double($dbu)}]]

# the enable logic follows the gates, which hold their places until detailed placement legalizes them
global_placement -incremental -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
foreach copy $placed {
  $copy setPlacementStatus PLACED
}
