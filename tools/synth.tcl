set top $::env(DESIGN_TOP)
set out $::env(SYNTH_OUT_DIR)
set_thread_count $::env(THREADS)

# libraries: slow corner, LVT and SLVT, the macro last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef -library $lef
}
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# cells
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# registers stay as written, so that sign-off can pair them with the text
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(FUNC_SDC)

# without -provable the mod-9 residue trees are rebuilt in forms that eqcheck did not decide in an hour
synthesize -effort $::env(SYNTH_EFFORT) -provable -stages $out/stages
write_netlist $out/synth.v

report_results > $out/synth_results.rpt
report_design_area > $out/synth_area.rpt
report_cell_usage -flat > $out/synth_cells.rpt
report_checks -path_count 20 > $out/synth_paths.rpt
report_estimate > $out/synth_estimate.rpt

# counts for the size and threshold targets
set total 0
set registers 0
set slvt 0
set macros 0
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  incr total
  if {[string match DFF* $name]} {
    incr registers
  }
  if {[string match *_SL $name]} {
    incr slvt
  }
  if {[get_property $cell is_macro]} {
    incr macros
  }
}
set counts [open $out/synth_counts.txt w]
puts $counts "cells $total"
puts $counts "registers $registers"
puts $counts "macros $macros"
puts $counts "slvt_cells $slvt"
puts $counts [format "slvt_share_pct %.1f" [expr {100.0 * $slvt / $total}]]
close $counts
