source $::env(FLOW_DIR)/setup.tcl

read_verilog $::env(NETLIST)
link_design $::env(DESIGN_TOP)
read_sdc $::env(FUNC_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline from the synthesized area of cells and macros at the starting utilization
set synth_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set synth_area [expr {$synth_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set utilization $::env(CORE_UTILIZATION)
set aspect $::env(CORE_ASPECT)
set site_width 0.054
set row_height 0.270
set core_area [expr {$synth_area / $utilization}]
set core_height [expr {round(sqrt($core_area / $aspect) / $row_height) * $row_height}]
set core_width [expr {round($core_area / $core_height / $site_width) * $site_width}]

# the outline frozen with the RTL overrides the one computed here
if {$::env(CORE_WIDTH) ne "" && $::env(CORE_HEIGHT) ne ""} {
  puts "floorplan: computed core [format %.3f $core_width] x [format %.3f $core_height] um, frozen core $::env(CORE_WIDTH) x $::env(CORE_HEIGHT) um"
  set core_width $::env(CORE_WIDTH)
  set core_height $::env(CORE_HEIGHT)
}
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
source $::env(FLOW_DIR)/layers.tcl

# macros east of the west port strip, pins facing east
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
set port_strip $::env(PORT_STRIP_WIDTH)
set halo_x $::env(MACRO_HALO_X)
set halo_y $::env(MACRO_HALO_Y)
set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]
set count [llength $macros]

# one column if the stack and its halos fit the core's height, else columns of two with a channel between them
set per_column $count
if {$count * $macro_height + ($count + 1) * 2 * $halo_y > $core_height} {
  set per_column 2
}
set columns [expr {($count + $per_column - 1) / $per_column}]
set stack_height [expr {$per_column * $macro_height + ($per_column - 1) * 2 * $halo_y}]

# y on a multiple of 2.16 um puts the M4 pins on tracks and the macro on a row edge
set x_grid 0.432
set y_grid 2.16
set stack_bottom [expr {$margin + ($core_height - $stack_height) / 2}]
set first_x [expr {$margin + $port_strip + $halo_x}]
for {set index 0} {$index < $count} {incr index} {
  set column [expr {$index / $per_column}]
  set row [expr {$index % $per_column}]
  set x [expr {$first_x + $column * ($macro_width + 2 * $halo_x)}]
  set y [expr {$stack_bottom + $row * ($macro_height + 2 * $halo_y)}]
  set x [expr {ceil($x / $x_grid) * $x_grid}]
  set y [expr {round($y / $y_grid) * $y_grid}]
  set inst [lindex $macros $index]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY
  set halo_dbu_x [expr {round($halo_x * $dbu)}]
  set halo_dbu_y [expr {round($halo_y * $dbu)}]
  odb::dbBox_create $inst $halo_dbu_x $halo_dbu_y $halo_dbu_x $halo_dbu_y
}

# rows cut at the halos, with taps and end caps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo_x -halo_width_y $halo_y

# pins by interface, with the clocks and the core reset at the southwest corner
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}
set corner_pins [port_names {clk aclk rst_n}]
set west_pins [port_names {iss_* wb_*}]
set east_pins [port_names {res_* chk_*}]
set south_pins [port_names {s_axi_* scan_en}]
set corner_length 6
set_io_pin_constraint -pin_names $corner_pins -region "bottom:[expr {$margin}]-[expr {$margin + $corner_length}]"
set_io_pin_constraint -pin_names $west_pins -region left:*
set_io_pin_constraint -pin_names $east_pins -region right:*
set_io_pin_constraint -pin_names $south_pins -region "bottom:[expr {$margin + $corner_length}]-[expr {$die_width - $margin}]"

# scan ports sit in pairs along the south edge, one pair for each stripe of the core that a chain serves
set chains [llength [get_ports scan_in*]]
set stripe [expr {$core_width / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set center [expr {$margin + ($chain + 0.5) * $stripe}]
  set center [expr {round($center / 0.048) * 0.048 + 0.012}]
  place_pin -pin_name "scan_in\[$chain\]" -layer M5 -location [list [expr {$center - 0.48}] 0] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer M5 -location [list [expr {$center + 0.48}] 0] -force_to_die_boundary
}
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 1.0 -min_distance 2 -min_distance_in_tracks

# the frozen pins of release 1.0
source $::env(FLOW_DIR)/frozen_pins.tcl

# record of the sizes that the check reads
set record [open $::env(FLOORPLAN_RECORD) w]
puts $record "synthesized_area_um2 [format %.3f $synth_area]"
puts $record "utilization [format %.4f $utilization]"
puts $record "core_width_um [format %.3f $core_width]"
puts $record "core_height_um [format %.3f $core_height]"
puts $record "macro_columns $columns"
puts $record "macro_halo_um [format %.3f $halo_x] [format %.3f $halo_y]"
close $record

write_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
