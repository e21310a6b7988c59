source $::env(FLOW_DIR)/corners.tcl
read_db $::env(POWER_DB)
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set out $::env(POWER_TABLES)
file mkdir $out

# parasitics of the routed wires, read back so that the timer uses them
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/typical.spef
read_spef $out/typical.spef

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)

# where each pin's activity came from; pins of the free-running tree take the clock's own
set origins [dict create]
set unannotated {}
foreach inst [get_cells *] {
  if {[get_lib_cells -quiet -of_objects $inst] eq ""} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[get_nets -quiet -of_objects $pin] eq ""} {
      continue
    }
    set origin [lindex [get_property $pin activity] 2]
    dict incr origins $origin
    if {$origin ni {saif vcd user clock}} {
      lappend unannotated [get_full_name $pin]
    }
  }
}
set file [open $out/activity.txt w]
dict for {origin count} $origins {
  puts $file "origin $origin $count"
}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    puts $file [format "clock %s %.6f %s" [get_name $clock] [get_property $clock period] [get_full_name $source]]
  }
}
foreach pin [lrange $unannotated 0 19] {
  puts $file "unannotated $pin"
}
close $file

report_power -digits 6 > $out/report_power.txt

# every cell with a Liberty view, and its kind
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set scene [sta::cmd_scene]
set registers {}
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name [get_cells -of_objects $pin]] [get_property $pin lib_pin_name]
}
set file [open $out/instances.tsv w]
puts $file "instance\tmaster\tkind\tclock_pin\tx_um\ty_um\tinternal_w\tswitching_w\tleakage_w"
foreach inst [get_cells *] {
  set cell [get_lib_cells -quiet -of_objects $inst]
  if {$cell eq ""} {
    continue
  }
  set name [get_full_name $inst]
  if {[get_property $cell is_clock_gate]} {
    set kind clock_gate
  } elseif {[get_property $cell is_memory]} {
    set kind macro
  } elseif {[get_property $cell is_sequential]} {
    set kind register
    lappend registers $inst
  } elseif {[get_property $cell is_buffer]} {
    set kind buffer
  } elseif {[get_property $cell is_inverter]} {
    set kind inverter
  } else {
    set kind logic
  }
  set box [[sta::sta_to_db_inst $inst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set clock_pin [expr {[dict exists $clock_pins $name] ? [dict get $clock_pins $name] : "-"}]
  lassign [sta::instance_power $inst $scene] internal switching leakage
  puts $file [format "%s\t%s\t%s\t%s\t%.3f\t%.3f\t%.6e\t%.6e\t%.6e" $name [get_name $cell] $kind $clock_pin $x $y \
    $internal $switching $leakage]
}
close $file

# every signal net: its pins, routed length, capacitance and activity at the driver
set file [open $out/nets.tsv w]
puts $file "net\twire_um\twire_cap\tpin_cap\tdensity\tduty\tdriver\tloads"
foreach net [get_nets *] {
  set name [get_full_name $net]
  set db_net [sta::sta_to_db_net $net]
  if {$db_net eq "NULL" || [$db_net isSpecial]} {
    continue
  }
  set wire [$db_net getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / $dbu}]
  set driver -
  set loads {}
  set density 0
  set duty 0
  # a pin drives its net as an output, a port as an input
  set ends [list output [get_pins -quiet -of_objects $net] input [get_ports -quiet -of_objects $net]]
  foreach {drives objects} $ends {
    foreach object $objects {
      if {[get_property $object direction] eq $drives} {
        set driver [get_full_name $object]
        lassign [get_property $object activity] density duty
      } else {
        lappend loads [get_full_name $object]
      }
    }
  }
  puts $file [format "%s\t%.3f\t%.6f\t%.6f\t%.6e\t%.4f\t%s\t%s" $name $length \
    [get_property $net wire_capacitance] [get_property $net pin_capacitance] $density $duty $driver [join $loads " "]]
}
close $file

# the clock gates: activity of the enable, the clock and the gated clock
set file [open $out/gates.tsv w]
puts $file "instance\tpin\tdensity\tduty"
foreach inst [get_cells *] {
  set cell [get_lib_cells -quiet -of_objects $inst]
  if {$cell eq "" || ![get_property $cell is_clock_gate]} {
    continue
  }
  foreach pin [get_pins -of_objects $inst] {
    lassign [get_property $pin activity] density duty
    puts $file [format "%s\t%s\t%.6e\t%.4f" [get_full_name $inst] [get_property $pin lib_pin_name] $density $duty]
  }
}
close $file

# second analysis: the registers' data and output pins at rest, each at its own duty, so that what is left of their
# internal power is the part that the clock pin causes. Every duty is read before the first is set, because each
# setting makes the next read analyse the whole design again.
set resting {}
foreach inst $registers {
  set clock_pin [dict get $clock_pins [get_full_name $inst]]
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin lib_pin_name] ne $clock_pin && [get_nets -quiet -of_objects $pin] ne ""} {
      lappend resting $pin [lindex [get_property $pin activity] 1]
    }
  }
}
foreach {pin duty} $resting {
  set_power_activity -pins $pin -density 0 -duty $duty
}
set file [open $out/register_clock.tsv w]
puts $file "instance\tinternal_w\tswitching_w\tleakage_w"
foreach inst $registers {
  lassign [sta::instance_power $inst $scene] internal switching leakage
  puts $file [format "%s\t%.6e\t%.6e\t%.6e" [get_full_name $inst] $internal $switching $leakage]
}
close $file
