source $::env(FLOW_DIR)/setup.tcl
read_db $::env(PREVIOUS_DB)
source $::env(FLOW_DIR)/layers.tcl

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5 and M6 over rows and macros, mesh on M8 and M9
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0

# bump sites: each net on a square grid, VSS offset by half a pitch in x and y, the two grids centred on the die
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set bump_pitch $::env(BUMP_PITCH)
set vdd_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu - $bump_pitch / 4.0}]
set vdd_x [expr {$vdd_x - $bump_pitch * floor(($vdd_x - [$core xMin] / double($dbu)) / $bump_pitch)}]

# three M9 straps of each net under every pad column, VSS half a pitch east of VDD; -starts_with keeps VDD first
set strap_width 1.6
set strap_gap 5.6
foreach shift [list -$strap_gap 0 $strap_gap] {
  set offset [expr {$vdd_x - [$core xMin] / double($dbu) + $shift}]
  add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing [expr {$bump_pitch / 2.0 - $strap_width}] \
    -pitch $bump_pitch -offset $offset -starts_with POWER
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M6 and M8 both run east-west, so short M7 straps under the M9 straps join them; the wider cut pitches keep
# V6 and V8 to the deck's spacing
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.8 -pitch 21.6 -offset 2.0
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# the macros' supply pins are M4 bars under the M5 straps
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
