# the block as its timing view, or flat as its netlist with parasitics
foreach lib $::env(CELL_LIBS) {
  read_liberty $lib
}
set flat [expr {$::env(BLOCK_KIND) eq "flat"}]
if {$flat} {
  read_verilog $::env(BLOCK_NETLIST)
} else {
  read_liberty $::env(BLOCK_VIEW)
}
read_verilog $::env(WRAPPER)
link_design $::env(WRAPPER_TOP)
if {$flat} {
  read_spef -path u_dfu $::env(BLOCK_SPEF)
  # as in the views, without the arc through the open rst_n latch
  set_disable_timing -from D -to Q [get_cells -hierarchical -filter "ref_name == DHLx1_ASAP7_75t_L"]
}

# the top's registers are ideal, so that their clock latency alone sets each budget
foreach register [get_cells {launch_* capture_*}] {
  set name [get_full_name $register]
  if {[string match launch_* $name]} {
    set_assigned_delay -cell -from [get_pins $name/CLK] -to [get_pins $name/QN] 0
  } else {
    set_assigned_check -setup -from [get_pins $name/CLK] -to [get_pins $name/D] 0
    set_assigned_check -hold -from [get_pins $name/CLK] -to [get_pins $name/D] 0
  }
}

# a launching register is clocked late at the block's arrival plus the input budget and early at the arrival, for the
# minimum external delay of 0. A capturing register is clocked early at the arrival less the output budget and late at
# the arrival. A latency set on a clock pin stands in place of the propagated clock there.
array set arrival $::env(CLOCK_ARRIVALS)
proc port_budget {side patterns clock budget} {
  set pins [get_pins [lmap pattern $patterns { string cat $pattern /CLK }]]
  set at $::arrival($clock)
  if {$side eq "launch"} {
    set_clock_latency -max [expr {$at + $budget}] $pins
    set_clock_latency -min $at $pins
  } else {
    set_clock_latency -min [expr {$at - $budget}] $pins
    set_clock_latency -max $at $pins
  }
}
source $::env(WRAPPER_SDC)

# worst slack of each port class, at the top register's output or input
set classes {
  issue launch_iss_* QN
  writeback launch_wb_* QN
  reset launch_rst_n QN
  axi_in launch_s_axi_* QN
  scan_in launch_scan_* QN
  result capture_res_* D
  check capture_chk_* D
  axi_out capture_s_axi_* D
  scan_out capture_scan_out_* D
}
set results [open $::env(RESULTS) w]
foreach {class pattern pin} $classes {
  set pins [get_pins $pattern/$pin]
  foreach {check property} {setup slack_max hold slack_min} {
    set worst ""
    set timed 0
    foreach port_pin $pins {
      set slack [get_property $port_pin $property]
      if {$slack eq "" || abs($slack) > 1e20} {
        continue
      }
      incr timed
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    puts $results [format "%s %s %s %d %d" $class $check [expr {$worst eq "" ? "untimed" : [format %.2f $worst]}] \
      $timed [llength $pins]]
  }
  set endpoints [expr {$pin eq "QN" ? [list -from [get_pins $pattern/CLK]] : [list -to [get_pins $pattern/D]]}]
  report_checks {*}$endpoints -path_delay max -digits 2
  report_checks {*}$endpoints -path_delay min -digits 2
}
close $results
