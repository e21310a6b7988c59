set platform $::env(PLATFORM_DIR)

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_64x64.lef

# slow corner
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}

# wire values, with clock wires estimated on M5 rather than at the platform's 51 ohm/um
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# M8 and M9 carry only the supply mesh and have no resistance in the platform
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_dont_use $::env(PNR_DONT_USE)
