source $::env(FLOW_DIR)/corners.tcl
read_db $::env(REPORT_DB)
source $::env(FLOW_DIR)/layers.tcl
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
switch $::env(PARASITICS) {
  placement { estimate_parasitics -placement }
  global_route { estimate_parasitics -global_routing }
  extracted { extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules }
}

# registers that a port path starts or ends at; scan_en is held by case analysis in this mode
set port_registers {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] eq "scan_en"} {
    continue
  }
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}
foreach port [get_ports * -filter "direction == output"] {
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    if {![get_property $pin is_port]} {
      dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
}

# arrival of the rising clock edge at each sink: registers and macro clock pins, clock gates left out
set out [open $::env(CLOCK_ARRIVALS) w]
puts $out "corner\tclock\tsink\tkind\tport\tearly_ps\tlate_ps"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sinks [all_registers -clock $name -clock_pins]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {[get_property $pin is_register_clock] && [lsearch -exact [get_name [get_property $pin clocks]] $name] >= 0} {
        lappend sinks $pin
      }
    }
  }
  foreach pin $sinks {
    set cell [get_cells -of_objects $pin]
    set master [get_name [get_lib_cells -of_objects $cell]]
    if {[string match ICG* $master]} {
      continue
    }
    set kind register
    if {[[[[ord::get_db_block] findInst [get_full_name $cell]] getMaster] isBlock]} {
      set kind macro
    }
    set port [dict exists $port_registers [get_full_name $cell]]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    puts $out [format "%s\t%s\t%s\t%s\t%d\t%.2f\t%.2f" $::env(CORNERS) $name [get_full_name $pin] $kind $port $early $late]
  }
}
close $out

# the scan enable tree: buffers, levels and the largest fanout from the port to the scan and gate enables
set block [ord::get_db_block]
set level 0
set buffers 0
set largest 0
set leaves 0
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        incr buffers
        lappend next [[$inst findITerm Y] getNet]
      } else {
        incr leaves
      }
    }
    set largest [expr {max($largest, $loads)}]
  }
  set nets $next
  incr level
}
puts "clock report: scan_en tree of $buffers buffers in [expr {$level - 1}] levels, $leaves enable pins, largest fanout $largest"
report_clock_latency
