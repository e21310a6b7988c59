source $::env(FLOW_DIR)/setup.tcl
read_db $::env(PREVIOUS_DB)
source $::env(FLOW_DIR)/layers.tcl
read_sdc $::env(FUNC_SDC)

# Timing-driven placement can leave an input driving one buffer far from its pin (s_axi_wdata[11], 45 to 70 um
# off), which buffer_ports takes for the port's buffer, and a buffer added at the pin was taken out again by the
# repair after the clock tree. The far buffer goes, so that buffer_ports puts one at the pin as for every other input,
# because the timing views lump the wire behind an input into the pin's capacitance.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(PORT_BUFFER_REACH) * $dbu}]
set far_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL" || [$net getName] in {clk aclk scan_en}} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] != 1} {
    continue
  }
  set inst [[lindex $loads 0] getInst]
  set box [$bterm getBBox]
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)}]
  if {[string match BUFx* [[$inst getMaster] getName]] && $distance > $reach} {
    puts "port buffer: [$net getName] drives [$inst getName] [format %.1f [expr {double($distance) / $dbu}]] um from its pin"
    lappend far_buffers [$inst getName]
  }
}
if {[llength $far_buffers]} {
  remove_buffers $far_buffers
}

# a buffer at every port that switches; scan_en is held by case analysis here, so it gets its own
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_L -buffer_name scan_en_port -net_name scan_en_buffered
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
