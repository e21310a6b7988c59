source $::env(FLOW_DIR)/setup.tcl
read_db $::env(PREVIOUS_DB)
source $::env(FLOW_DIR)/layers.tcl
set mode $::env(MODE)
read_sdc $::env([string toupper $mode]_SDC)
estimate_parasitics -placement

set report $::env(REPORT_DIR)/timing_placed_$mode.rpt
set summary [open $::env(REPORT_DIR)/timing_placed_$mode.summary w]
puts $summary [format "mode %s corner slow clocks ideal wires placement" $mode]
puts $summary [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
puts $summary [format "hold_tns_ps %.1f" [sta::total_negative_slack -min]]

# worst paths: start, end, depth in cells and the unit at each end
proc unit_of {name} {
  if {[regexp {^(u_[a-z0-9_]+)\.} $name -> unit]} {
    return $unit
  }
  return dfu
}
foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack] {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[lsearch -exact $cells $cell] < 0} {
      lappend cells $cell
    }
  }
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  puts $summary [format "path slack_ps %.1f depth %d start %s (%s) end %s (%s)" [get_property $path_end slack] \
    [expr {max([llength $cells] - 2, 0)}] $start [unit_of $start] $end [unit_of $end]]
}
close $summary

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
check_setup -verbose >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_tns >> $report
report_wns >> $report
