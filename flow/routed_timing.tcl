source $::env(FLOW_DIR)/corners.tcl
read_db $::env(REPORT_DB)
source $::env(FLOW_DIR)/layers.tcl
set mode $::env(MODE)
set ::clock_tree_built 1

# the timer sees the extracted wires only once they are read back, and the constraints come after them, so that the
# port budgets count from the mean clock arrival on these wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$::env(SUMMARY).spef"}]
write_spef $spef
read_spef $spef
read_sdc $::env([string toupper $mode]_SDC)
set_propagated_clock [all_clocks]

# figures of each corner, and the worst paths
set summary [open $::env(SUMMARY) w]
foreach corner $::env(CORNERS) {
  set scene [expr {[llength $::env(CORNERS)] > 1 ? [list -scene $corner] : {}}]
  foreach {check side} {setup max hold min} {
    puts $summary [format "%s %s %s_wns_ps %.1f" $mode $corner $check [sta::worst_slack -$side {*}$scene]]
    puts $summary [format "%s %s %s_tns_ps %.1f" $mode $corner $check [sta::total_negative_slack -$side {*}$scene]]
  }
}
close $summary
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew
