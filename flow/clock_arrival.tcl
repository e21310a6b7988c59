source $::env(FLOW_DIR)/corners.tcl
read_db $::env(REPORT_DB)
source $::env(FLOW_DIR)/layers.tcl
set ::clock_tree_built 1

# the session of the timing views: hand-off parasitics, constraints without a driving cell, one corner
read_spef $::env(HANDOFF_RAW_DIR)/$::env(DESIGN_TOP).spef
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# The clock tree paths of the views are the earliest and the latest register without the constraints' derates, so
# the derates are left out here as well.
unset_timing_derate

proc net_load {name side} {
  with_output_to_variable text {report_net -digits 3 $name}
  if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
    error "clock arrival: no capacitance of net $name"
  }
  expr {$high eq "" || $side eq "min" ? $low : $high}
}

proc input_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# the cells from the clock pin down to a register, each with its input and output: buffers (A) and clock gates (CLK)
proc clock_path {block sink} {
  set input [$block findITerm $sink]
  set stages [list [list $input ""]]
  while {1} {
    set driver ""
    foreach other [[$input getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return $stages
    }
    set inst [$driver getInst]
    set input ""
    foreach name {A CLK} {
      set pin [$inst findITerm $name]
      if {$pin ne "NULL" && $pin ne ""} {
        set input $pin
        break
      }
    }
    if {$input eq ""} {
      error "clock arrival: [$inst getName] ([[$inst getMaster] getName]) has no clock input"
    }
    set stages [linsert $stages 0 [list $input $driver]]
  }
}

set block [ord::get_db_block]
set out [open $::env(CLOCK_ARRIVAL) w]
puts $out [join {corner clock end stage instance cell net wire_ps cell_ps arrival_ps slew_ps load_ff fanout} "\t"]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set earliest ""
  set latest ""
  foreach pin [all_registers -clock $name -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$earliest eq "" || $early < [lindex $earliest 1]} {
      set earliest [list $pin $early]
    }
    if {$latest eq "" || $late > [lindex $latest 1]} {
      set latest [list $pin $late]
    }
  }
  if {$earliest eq ""} {
    error "clock arrival: clock $name reaches no register"
  }

  # each stage is a cell with the wire into it: the wire from the driver's output, then the cell's own delay
  foreach end {earliest latest} side {min max} {
    set sink [get_full_name [lindex [set $end] 0]]
    set previous 0.0
    set index 0
    foreach stage [clock_path $block $sink] {
      lassign $stage input output
      set inst [$input getInst]
      set net [$input getNet]
      set pin [get_pins [$inst getName]/[[$input getMTerm] getName]]
      set arrival_in [get_property $pin arrival_${side}_rise]
      set wire [expr {$arrival_in - $previous}]
      set delay 0.0
      set arrival $arrival_in
      set slew [get_property $pin slew_${side}_rise]
      set load ""
      set fanout ""
      if {$output ne ""} {
        set out_pin [get_pins [$inst getName]/[[$output getMTerm] getName]]
        set arrival [get_property $out_pin arrival_${side}_rise]
        set delay [expr {$arrival - $arrival_in}]
        set slew [get_property $out_pin slew_${side}_rise]
        set out_net [$output getNet]
        set load [format %.3f [net_load [$out_net getName] $side]]
        set fanout [input_loads $out_net]
      }
      set previous $arrival
      puts $out [join [list $::env(CORNERS) $name $end $index [$inst getName] [[$inst getMaster] getName] [$net getName] \
        [format %.3f $wire] [format %.3f $delay] [format %.3f $arrival] [format %.3f $slew] $load $fanout] "\t"]
      incr index
    }
  }
}
close $out
report_clock_latency -digits 3
