source $::env(FLOW_DIR)/corners.tcl
read_db $::env(PREVIOUS_DB)
source $::env(FLOW_DIR)/layers.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)

# every cell of the signed-off layout stays where it is; fill comes out and goes in again around the spares
remove_fillers
set existing {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    error "spares: [$inst getName] stands in the layout already"
  }
  dict set existing [$inst getName] [$inst getPlacementStatus]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc span {points} {
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# the clock port behind a clock net, through buffers, inverters and clock gates; gated tells whether a gate stood
# on the way
proc clock_port {net {gated_name ""}} {
  if {$gated_name ne ""} {
    upvar $gated_name gated
  }
  set gated 0
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      error "spares: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gated 1
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "spares: clock net [$net getName] is driven by [$inst getName] ($master)"
    }
  }
}

# Ungated nets of each clock tree, below the trunk: driven by a tree buffer, with buffers, registers, clock gates or
# lockup latches as sinks. The trunk's nets carry a non-default rule and take no spare.
set leaves {clk {} aclk {}}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set root [clock_port $net gated]
  if {$gated || $root ni {clk aclk}} {
    continue
  }
  set pins [list [center [$driver getInst]]]
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend pins [center [$iterm getInst]]
      if {[[[$iterm getInst] getMaster] isSequential]} {
        incr registers
      }
    }
  }
  dict lappend leaves $root [list $net $pins $registers]
}
foreach clock {clk aclk} {
  puts "spares: [llength [dict get $leaves $clock]] ungated nets of $clock below the trunk"
}

# A chain from its scan input: for each element, the pin that takes the chain, the net into that pin and the
# element's clock (lockup for a lockup latch). A spare flip-flop cuts such a net in front of its element.
proc trace_chain {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set hops {}
  while {1} {
    set ports [$net getBTerms]
    set inputs [lsearch -all -inline -exact [lmap port $ports {$port getName}] "scan_in\[$chain\]"]
    if {[llength $inputs]} {
      break
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      error "spares: chain $chain is undriven at [$net getName]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      set pin SI
      set kind [clock_port [[$inst findITerm CLK] getNet]]
    } elseif {[string match DLL* $master]} {
      set pin D
      set kind lockup
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set net [[$inst findITerm A] getNet]
      continue
    } else {
      error "spares: chain $chain passes through [$inst getName] ($master)"
    }
    set into [$inst findITerm $pin]
    lappend hops [list $inst $pin [$into getNet] $kind]
    set net [$into getNet]
    if {[llength $hops] > 2000} {
      error "spares: chain $chain does not reach its scan input"
    }
  }
  lreverse $hops
}

# The chains before the spares: their flip-flops and the nets that a spare may cut. A clk spare goes in front of a
# clk flip-flop whose chain comes from the scan input, a clk flip-flop or the lockup latch; an aclk spare goes in
# front of an aclk flip-flop or the lockup latch in the aclk head of a chain.
set lengths {}
set candidates {clk {} aclk {}}
for {set chain 0} {$chain < $chains} {incr chain} {
  set hops [trace_chain $chain]
  set flops 0
  set previous input
  set enable ""
  foreach hop $hops {
    lassign $hop inst pin net kind
    if {$kind ne "lockup"} {
      incr flops
      set enable [[$inst findITerm SE] getNet]
    }
    set domain ""
    if {$kind eq "clk" && $previous in {input clk lockup}} {
      set domain clk
    } elseif {$kind in {aclk lockup} && $previous in {input aclk}} {
      set domain aclk
    }
    if {$domain ne "" && $enable ne ""} {
      set driver [driver_of $net]
      set from [expr {$driver eq "" ? [center $inst] : [center [$driver getInst]]}]
      # a net that also feeds logic gets the spare's input as one more load on a functional path
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          incr loads
        }
      }
      dict lappend candidates $domain [list $chain $inst $pin $net $from [center $inst] [expr {$loads > 1}] $enable]
    }
    set previous $kind
  }
  dict set lengths $chain $flops
}

# the plan: one cluster a line, with its place, its flip-flop's clock and its cells
set plan [open $::env(SPARE_PLAN)]
gets $plan header
set clusters {}
while {[gets $plan line] >= 0} {
  lassign [split $line "\t"] name x y grid unit share clocks cells
  lappend clusters [list $name [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] [split $clocks ","] [split $cells ","]]
}
close $plan
puts "spares: [llength $clusters] clusters in the plan"

# cells of each cluster at its point; legalization with every other cell locked puts them in the nearest free sites
global_route -start_incremental
foreach {name status} $existing {
  [$block findInst $name] setPlacementStatus LOCKED
}
set spares {}
foreach cluster $clusters {
  lassign $cluster cluster x y clock cells
  foreach cell $cells {
    lassign [split $cell ":"] kind master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no cell $master_name"
    }
    set inst [odb::dbInst_create $block $master "spare_${cluster}_$kind"]
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend spares $inst
  }
}
detailed_placement
set farthest 0
foreach cluster $clusters {
  lassign $cluster cluster x y
  foreach inst $spares {
    if {[string match "spare_${cluster}_*" [$inst getName]]} {
      set farthest [expr {max($farthest, [distance [center $inst] [list $x $y]])}]
    }
  }
}
puts [format "spares: %d cells placed, the farthest %.2f um from its cluster's point" [llength $spares] \
  [expr {double($farthest) / $dbu}]]
if {$farthest > $::env(SPARE_PLACE_REACH) * $dbu} {
  error "spares: a spare stands over $::env(SPARE_PLACE_REACH) um from its cluster's point"
}
foreach {name status} $existing {
  [$block findInst $name] setPlacementStatus $status
}

foreach inst $spares {
  $inst setPlacementStatus FIRM
}

# inputs on the cluster's tie-low cell, outputs open; the tie-high cell stands by for a change that needs a 1
set touched {}
foreach cluster $clusters {
  set cluster [lindex $cluster 0]
  set low [odb::dbNet_create $block "spare_${cluster}_lo"]
  set high [odb::dbNet_create $block "spare_${cluster}_hi"]
  [[$block findInst "spare_${cluster}_tielo"] findITerm L] connect $low
  [[$block findInst "spare_${cluster}_tiehi"] findITerm H] connect $high
  foreach inst $spares {
    if {![string match "spare_${cluster}_*" [$inst getName]] || [string match *_tie* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ni {CLK SE SI}} {
        $iterm connect $low
      }
    }
  }
}

# The flip-flops of a cluster take its clocks in the plan's order. Each goes on an ungated net of its clock, with at
# most SPARE_LEAF_LIMIT spares on one net so that no net's delay moves its registers far; the flip-flops nearest to a
# net choose first. A net that clocks registers itself comes first within reach, because a net that only feeds clock
# gates and buffers arrives a gate or more early and the spare on it needs delay cells; otherwise the net whose
# nearest pin is nearest.
set flop_clocks {}
foreach cluster $clusters {
  lassign $cluster cluster x y clocks
  set flops [lsort [lsearch -all -inline [lmap inst $spares {$inst getName}] "spare_${cluster}_dff*"]]
  if {[llength $flops] != [llength $clocks]} {
    error "spares: cluster $cluster has [llength $flops] flip-flops for the clocks $clocks"
  }
  foreach name $flops clock $clocks {
    dict set flop_clocks $name $clock
  }
}
proc leaf_options {name} {
  upvar leaves leaves flop_clocks flop_clocks
  set here [center [[ord::get_db_block] findInst $name]]
  set options {}
  set reach [expr {$::env(SPARE_CLOCK_REACH) * [[ord::get_db_block] getDbUnitsPerMicron]}]
  foreach leaf [dict get $leaves [dict get $flop_clocks $name]] {
    lassign $leaf net pins registers
    set nearest [lindex [lsort -integer -index 0 [lmap pin $pins {list [distance $here $pin] $pin}]] 0]
    set rank [expr {$registers && [lindex $nearest 0] <= $reach ? 0 : 1}]
    lappend options [list {*}$nearest $net $rank]
  }
  lsort -integer -index 3 [lsort -integer -index 0 $options]
}
set clock_buffers {}
set spare_buffers {}
set branches {}
set order [lsort -integer -index 1 [lmap name [dict keys $flop_clocks] {
  list $name [lindex [leaf_options $name] 0 0]
}]]
set taken {}
foreach entry $order {
  set name [lindex $entry 0]
  set chosen ""
  foreach option [leaf_options $name] {
    lassign $option gap pin net
    if {![dict exists $taken [$net getName]] || [dict get $taken [$net getName]] < $::env(SPARE_LEAF_LIMIT)} {
      set chosen $option
      break
    }
  }
  if {$chosen eq ""} {
    error "spares: no ungated leaf of [dict get $flop_clocks $name] has room for $name"
  }
  lassign $chosen gap pin net
  dict incr taken [$net getName]
  dict set touched [$net getName] $net
  set clock_pin [[$block findInst $name] findITerm CLK]
  if {$gap <= $::env(SPARE_CLOCK_REACH) * $dbu} {
    $clock_pin connect $net
    puts [format "spares: %s on %s net %s, %.2f um from its nearest pin" $name [dict get $flop_clocks $name] \
      [$net getName] [expr {double($gap) / $dbu}]]
    continue
  }

  # A spare far from every ungated net first joins the branch of a spare clock buffer whose nearest pin lies within
  # SPARE_SHARE_REACH, so that neighbouring spares over the multiplier share one buffer and most of its wire.
  set here [center [$block findInst $name]]
  set shared ""
  set shared_gap ""
  foreach {branch_name branch} $branches {
    lassign $branch branch_net branch_buffer branch_pins
    if {[llength $branch_pins] > $::env(SPARE_SHARE_LIMIT) || [span [list {*}$branch_pins $here]] > $::env(SPARE_SHARE_SPAN) * $dbu} {
      continue
    }
    foreach branch_pin $branch_pins {
      set branch_gap [distance $here $branch_pin]
      if {$branch_gap <= $::env(SPARE_SHARE_REACH) * $dbu && $branch_gap < $gap && ($shared eq "" || $branch_gap < $shared_gap)} {
        set shared $branch_name
        set shared_gap $branch_gap
      }
    }
  }
  if {$shared ne ""} {
    lassign [dict get $branches $shared] branch_net branch_buffer branch_pins
    $clock_pin connect $branch_net
    dict set branches $shared [list $branch_net $branch_buffer [list {*}$branch_pins $here]]
    dict set spare_buffers $name $branch_buffer
    puts [format "spares: %s on %s net %s through %s, shared, %.2f um from its nearest pin" $name \
      [dict get $flop_clocks $name] [[[$branch_buffer findITerm A] getNet] getName] [$branch_buffer getName] \
      [expr {double($shared_gap) / $dbu}]]
    continue
  }

  # Where no ungated net or spare branch runs within reach, as over the multiplier, whose registers are all gated, a
  # clock buffer beside the nearest net's pin drives the spare, so that net takes one buffer input and a short stub.
  set buffer [odb::dbInst_create $block [$db findMaster $::env(SPARE_CLOCK_CELL)] "clkbuf_$name"]
  $buffer setOrient R0
  $buffer setLocation {*}$pin
  $buffer setPlacementStatus PLACED
  lappend clock_buffers $buffer
  [$buffer findITerm A] connect $net
  set branch [odb::dbNet_create $block "clknet_$name"]
  $branch setSigType CLOCK
  [$buffer findITerm Y] connect $branch
  $clock_pin connect $branch
  dict set touched [$branch getName] $branch
  dict set spare_buffers $name $buffer
  dict set branches [$branch getName] [list $branch $buffer [list $pin $here]]
  puts [format "spares: %s on %s net %s through %s, %.2f um from that net's nearest pin" $name \
    [dict get $flop_clocks $name] [$net getName] [$buffer getName] [expr {double($gap) / $dbu}]]
}

# The spares' clock arrival against the registers', on wires estimated from the placement: a spare on a net high in
# the tree, above the clock gates, gets its clock early and takes delay buffers, and a spare behind a long clock wire
# gets its clock late and a stronger buffer, until every spare stands within SPARE_CLOCK_EARLY before the earliest
# register of its clock and SPARE_CLOCK_LATE after the latest.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set stronger [dict create]
foreach {from to} $::env(SPARE_CLOCK_CELLS) {
  dict set stronger $from $to
}
proc clock_window {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![string match spare_* [get_full_name $pin]]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  set arrivals [lsort -real $arrivals]
  list [expr {[lindex $arrivals 0] - $::env(SPARE_CLOCK_EARLY)}] [expr {[lindex $arrivals end] + $::env(SPARE_CLOCK_LATE)}]
}
for {set round 1} {$round <= $::env(SPARE_CLOCK_ROUNDS)} {incr round} {
  estimate_parasitics -placement
  set windows {}
  foreach clock {clk aclk} {
    dict set windows $clock [clock_window $clock]
  }
  set changed 0
  set outside {}
  dict for {name clock} $flop_clocks {
    set flop [$block findInst $name]
    set arrival [get_property [sta::find_pin "$name/CLK"] arrival_max_rise]
    lassign [dict get $windows $clock] early late
    if {$arrival < $early} {
      set net [[$flop findITerm CLK] getNet]
      set delay [odb::dbInst_create $block [$db findMaster $::env(SPARE_CLOCK_DELAY_CELL)] "clkdly_${name}_$round"]
      $delay setOrient R0
      $delay setLocation {*}[center $flop]
      $delay setPlacementStatus PLACED
      lappend clock_buffers $delay
      [$flop findITerm CLK] disconnect
      [$delay findITerm A] connect $net
      set branch [odb::dbNet_create $block "clknet_clkdly_${name}_$round"]
      $branch setSigType CLOCK
      [$delay findITerm Y] connect $branch
      [$flop findITerm CLK] connect $branch
      dict set touched [$branch getName] $branch
      incr changed
    } elseif {$arrival > $late} {
      set buffer [expr {[dict exists $spare_buffers $name] ? [dict get $spare_buffers $name] : "NULL"}]
      set master [expr {$buffer eq "NULL" ? "" : [[$buffer getMaster] getName]}]
      if {[dict exists $stronger $master]} {
        $buffer swapMaster [$db findMaster [dict get $stronger $master]]
        incr changed
      } else {
        lappend outside [format "%s %.1f ps" $name $arrival]
      }
    }
  }
  puts [format "spares: clock round %d, window clk %.1f to %.1f ps, aclk %.1f to %.1f ps, %d changes" $round \
    {*}[dict get $windows clk] {*}[dict get $windows aclk] $changed]
  if {!$changed} {
    break
  }
}
estimate_parasitics -placement
set late_spares {}
dict for {name clock} $flop_clocks {
  set arrival [get_property [sta::find_pin "$name/CLK"] arrival_max_rise]
  lassign [clock_window $clock] early late
  puts [format "spares: %s clock arrival %.1f ps (%s window %.1f to %.1f ps)" $name $arrival $clock $early $late]
  if {$arrival < $early || $arrival > $late} {
    lappend late_spares $name
  }
}
if {[llength $late_spares]} {
  error "spares: [llength $late_spares] spare flip-flops have their clock outside the registers' window, such as [lindex $late_spares 0]"
}

# Chains take the flip-flops so that their lengths still differ by one at most. Each flip-flop costs the detour of
# the chain through it. The flip-flops with the most to lose by a second choice of chain go first, the aclk ones ahead
# of all. Where a cut net also feeds logic and the spare stands over SPARE_TAP_REACH um from its driver, a buffer beside
# the driver takes the chain to the spare, so that the functional path sees one pin and a short stub.
set total [expr {[tcl::mathop::+ {*}[dict values $lengths]] + [dict size $flop_clocks]}]
set base [expr {$total / $chains}]
set extra [expr {$total % $chains}]
set used {}

proc best_cut {flop chain} {
  upvar candidates candidates used used
  set domain [dict get $::flop_clocks [$flop getName]]
  set here [center $flop]
  set best ""
  foreach candidate [dict get $candidates $domain] {
    lassign $candidate cut_chain inst pin net from to functional
    if {$cut_chain != $chain || [dict exists $used "[$inst getName]/$pin"]} {
      continue
    }
    set cost [expr {[distance $here $from] + [distance $here $to] - [distance $from $to]}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $candidate]
    }
  }
  return $best
}

set ::flop_clocks $flop_clocks
set waiting [lmap name [dict keys $flop_clocks] {$block findInst $name}]
set placed 0
set taps {}
while {[llength $waiting]} {
  # chains that must still grow to the base length take every flip-flop that is left once those are as many
  set need 0
  foreach chain [dict keys $lengths] {
    incr need [expr {max(0, $base - [dict get $lengths $chain])}]
  }
  set open {}
  foreach chain [dict keys $lengths] {
    set length [dict get $lengths $chain]
    if {$length < $base || ($length == $base && $extra > 0 && $need < [llength $waiting])} {
      lappend open $chain
    }
  }
  set pick ""
  foreach flop $waiting {
    set choices {}
    foreach chain $open {
      set cut [best_cut $flop $chain]
      if {$cut ne ""} {
        lappend choices [list [lindex $cut 0] $chain [lindex $cut 1]]
      }
    }
    if {![llength $choices]} {
      continue
    }
    set choices [lsort -integer -index 0 $choices]
    set regret [expr {[llength $choices] > 1 ? [lindex $choices 1 0] - [lindex $choices 0 0] : 1 << 30}]
    set first [expr {[dict get $flop_clocks [$flop getName]] eq "aclk"}]
    set key [list $first $regret]
    if {$pick eq "" || [lindex $key 0] > [lindex $pick 0 0] ||
        ([lindex $key 0] == [lindex $pick 0 0] && [lindex $key 1] > [lindex $pick 0 1])} {
      set pick [list $key $flop [lindex $choices 0]]
    }
  }
  if {$pick eq ""} {
    error "spares: [llength $waiting] flip-flops find no chain that may take them, such as [[lindex $waiting 0] getName]"
  }
  lassign $pick key flop choice
  lassign $choice cost chain candidate
  lassign $candidate cut_chain inst pin net from to functional enable
  dict set used "[$inst getName]/$pin" 1
  if {[dict get $lengths $chain] == $base} {
    incr extra -1
  }
  dict incr lengths $chain

  # the cut: the net into the element now feeds the spare's SI, and the spare's QN feeds the element
  set name [$flop getName]
  set into [$inst findITerm $pin]
  $into disconnect
  set tap ""
  if {$functional && [distance [center $flop] $from] > $::env(SPARE_TAP_REACH) * $dbu} {
    regsub {^spare_} $name scan_tap_ tap_name
    set tap [odb::dbInst_create $block [$db findMaster $::env(SPARE_TAP_CELL)] $tap_name]
    $tap setOrient R0
    $tap setLocation {*}$from
    $tap setPlacementStatus PLACED
    lappend taps $tap
    [$tap findITerm A] connect $net
    set branch [odb::dbNet_create $block "${tap_name}_chain"]
    [$tap findITerm Y] connect $branch
    [$flop findITerm SI] connect $branch
    dict set touched [$branch getName] $branch
  } else {
    [$flop findITerm SI] connect $net
  }
  set next [odb::dbNet_create $block "${name}_scan"]
  [$flop findITerm QN] connect $next
  $into connect $next
  [$flop findITerm SE] connect $enable
  foreach changed [list $net $next $enable] {
    dict set touched [$changed getName] $changed
  }
  puts [format "spares: %s into chain %d in front of %s, detour %.2f um%s" $name $chain [$inst getName] \
    [expr {double($cost) / $dbu}] [expr {$tap ne "" ? ", through [$tap getName]" : ($functional ? ", on a functional net" : "")}]]
  set waiting [lsearch -all -inline -not -exact $waiting $flop]
  incr placed
}

# taps and clock buffers legalized beside their nets' pins, every other cell locked
set added [concat $taps $clock_buffers]
if {[llength $added]} {
  set held {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend held [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach entry $held {
    [lindex $entry 0] setPlacementStatus [lindex $entry 1]
  }
  foreach inst $added {
    $inst setPlacementStatus FIRM
  }
}
puts "spares: [llength $taps] chain taps, [llength $clock_buffers] clock buffers"

# the stitching record with the spares, in the form of the chains' own records
set record [open $::env(SPARE_SCAN_RECORD) w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set hops [trace_chain $chain]
  set flops [lsearch -all -inline -not -index 3 $hops lockup]
  set lockups [expr {[llength $hops] - [llength $flops]}]
  puts $record "chain $chain length [llength $flops] lockups $lockups first [[lindex $flops 0 0] getName] last [[lindex $flops end 0] getName]"
  puts "spares: chain $chain length [llength $flops]"
}
close $record

# The spares keep their place and cells. Gates, tie cells and tie nets are dont_touch; the flip-flops are not,
# because a dont_touch flip-flop stops the tree builder, and a step after the last repair holds them to their place
# and cell.
foreach inst $spares {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach cluster $clusters {
  foreach level {lo hi} {
    [$block findNet "spare_[lindex $cluster 0]_$level"] setDoNotTouch 1
  }
}

# the tie nets and every net that a spare joined are routed again; nothing else is touched
source $::env(FLOW_DIR)/reroute.tcl
foreach inst $spares {
  add_signal_nets touched $inst
}
route_again spares $touched

write_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
