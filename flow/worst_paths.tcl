source $::env(FLOW_DIR)/corners.tcl
read_db $::env(REPORT_DB)

# sign-off's own extraction, read before the constraints so that the port budgets count from the mean clock arrival
# on these wires
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# the worst path to each of the endpoints that the list names, in its order
set handle [open $::env(WORST_PATHS_ENDPOINTS)]
set names [split [string trim [read $handle]] \n]
close $handle
set ends {}
foreach name $names {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "worst_paths: no pin $name"
  }
  set found [find_timing_paths -path_delay max -to $pin -endpoint_path_count 1]
  if {[llength $found] != 1} {
    error "worst_paths: [llength $found] setup paths to $name"
  }
  lappend ends [list [get_property [lindex $found 0] slack] [lindex $found 0]]
}

proc ps {seconds} {
  expr {$seconds * 1e12}
}

proc load_count {net} {
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
}

proc vt_of {master} {
  if {[string match *_SL $master]} {
    return slvt
  } elseif {[string match *_L $master]} {
    return lvt
  }
  return other
}

# per path: launch, cells and wire along the data path, and the capture side
set rows {}
set endpoints {}
foreach item $ends {
  lassign $item slack end
  set start [get_property $end startpoint]
  set points [get_property $end points]
  set first [get_property [lindex $points 0] arrival]

  # a register or macro starts at its clock pin, a port at its input delay and driver
  if {[get_property $start is_port]} {
    set launch_clock $first
    set launch_delay 0.0
  } else {
    set clock_pin [get_pins -of_objects [get_cells -of_objects $start] -filter "is_register_clock == 1"]
    set launch_clock [get_property [lindex $clock_pin 0] arrival_max_rise]
    set launch_delay [expr {$first - $launch_clock}]
  }

  set cells 0
  set cell_delay 0.0
  set wire_delay 0.0
  array set vt {slvt 0 lvt 0 other 0}
  set net [get_nets -quiet -of_objects $start]
  set max_fanout [expr {$net eq "" ? 0 : [load_count $net]}]
  set max_fanout_net [expr {$net eq "" ? "-" : [get_full_name $net]}]
  set previous $first
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set step [expr {$arrival - $previous}]
    set previous $arrival
    if {[get_property $pin direction] eq "output"} {
      incr cells
      set cell_delay [expr {$cell_delay + $step}]
      incr vt([vt_of [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]])
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne "" && [load_count $net] > $max_fanout} {
        set max_fanout [load_count $net]
        set max_fanout_net [get_full_name $net]
      }
    } else {
      set wire_delay [expr {$wire_delay + $step}]
    }
  }

  set endpoint [get_property $end endpoint]
  lappend endpoints $endpoint
  lappend rows [list $slack [get_full_name $start] [get_full_name $endpoint] $launch_clock $launch_delay $cells \
    $cell_delay $wire_delay $vt(slvt) $vt(lvt) $vt(other) $max_fanout $max_fanout_net [ps [$end margin]] \
    [ps [$end target_clk_delay]] [ps [$end crpr]] $previous]
}

set out $::env(WORST_PATHS_OUT)
set file [open $out.tsv w]
puts $file [join {rank slack_ps startpoint endpoint launch_clock_ps launch_ps cells cell_ps wire_ps slvt lvt other_vt \
  max_fanout max_fanout_net setup_ps capture_clock_ps crpr_ps arrival_ps} \t]
set rank 0
foreach row $rows {
  incr rank
  lassign $row slack start endpoint launch_clock launch_delay cells cell_delay wire_delay slvt lvt other fanout \
    fanout_net setup capture crpr arrival
  puts $file [format "%d\t%.2f\t%s\t%s\t%.2f\t%.2f\t%d\t%.2f\t%.2f\t%d\t%d\t%d\t%d\t%s\t%.2f\t%.2f\t%.2f\t%.2f" $rank \
    $slack $start $endpoint $launch_clock $launch_delay $cells $cell_delay $wire_delay $slvt $lvt $other $fanout \
    $fanout_net $setup $capture $crpr $arrival]
}
close $file

set file [open $out.txt w]
puts $file [format "worst setup slack %.2f ps, total negative slack %.3f ns, %s corner, period %s ps" \
  [sta::worst_slack -max] [expr {[sta::total_negative_slack -max] / 1000.0}] $::env(CORNERS) $::env(CLK_PERIOD_PS)]
puts $file [format "%-4s %8s %7s %6s %5s %7s %7s %4s %4s %5s %6s %7s  %s" rank slack clock clk_q cells cell_ps wire_ps \
  SLVT LVT other fanout capture "startpoint -> endpoint"]
set rank 0
foreach row $rows {
  incr rank
  lassign $row slack start endpoint launch_clock launch_delay cells cell_delay wire_delay slvt lvt other fanout \
    fanout_net setup capture
  puts $file [format "%-4d %8.2f %7.1f %6.1f %5d %7.1f %7.1f %4d %4d %5d %6d %7.1f  %s -> %s" $rank $slack \
    $launch_clock $launch_delay $cells $cell_delay $wire_delay $slvt $lvt $other $fanout $capture $start $endpoint]
}
close $file

set file [open $out.rpt w]
close $file
foreach endpoint $endpoints {
  report_checks -path_delay max -to $endpoint -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout input_pin} -digits 2 >> $out.rpt
}
