source $::env(FLOW_DIR)/setup.tcl
read_db $::env(PREVIOUS_DB)
source $::env(FLOW_DIR)/layers.tcl
read_sdc $::env(FUNC_SDC)

# a buffer at every port that switches; scan_en is held by case analysis here, so it gets its own
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_L -buffer_name scan_en_port -net_name scan_en_buffered

# buffer_ports leaves an input that already drives a buffer, and timing-driven placement put one 45 to 70 um from
# s_axi_wdata[11]. Such an input gets a buffer at its pin, so that the wire behind every input is short, as the
# timing views lump it into the pin's capacitance.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(PORT_BUFFER_REACH) * $dbu}]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL" || [$net getName] in {clk aclk scan_en}} {
    continue
  }
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest ne "" && $nearest > $reach} {
    set name [$net getName]
    puts "port buffer: $name, nearest load [format %.1f [expr {double($nearest) / $dbu}]] um from its pin"
    insert_buffer -net $name -buffer_cell BUFx2_ASAP7_75t_L -location [list [expr {double($pin_x) / $dbu}] \
      [expr {double($pin_y) / $dbu}]] -buffer_name port_buffer -net_name port_buffered
  }
}
repair_tie_fanout -separation 1.0

# electrical repair, scan_en tree included
estimate_parasitics -placement
repair_design -case_ports

# setup repair by sizes and buffers alone, so that the logic stays as synthesized and provable against the RTL
repair_timing -setup -skip_pin_swap

detailed_placement
optimize_mirroring
check_placement -verbose

# buffers and ties of the repairs onto the supply nets
global_connect

write_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
