set platform $::env(PLATFORM_DIR)

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_64x64.lef

# one corner, or several in one session; the macro has one view for all of them
set corners $::env(CORNERS)
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIBS) {
    if {[llength $corners] > 1} {
      read_liberty -corner $corner $lib
    } else {
      read_liberty $lib
    }
  }
}

# wire values as in placement
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_dont_use $::env(PNR_DONT_USE)

# Hold repair aims HOLD_MARGIN past the constraints through a larger hold uncertainty, with a margin just under 0
# of its own: that margin stops the router from padding every end that meets hold narrowly against coupling and
# variation, which added about 550 cells in each repair here, while sign-off has no coupling analysis and the
# constraints already derate for variation. Hold repair alone may take the kit's delay cells. On the routed design the
# paths from clk to aclk get more: sign-off's own extraction puts the aclk tree about 3.5 ps later at FF than the
# router's, which paths launched by aclk, the AXI inputs among them, see at both ends.
proc repair_hold {{crossing_extra 0}} {
  set aim [expr {$::env(HOLD_UNCERTAINTY) + $::env(HOLD_MARGIN)}]
  foreach mode {func shift} {
    set_mode $mode
    set_clock_uncertainty -hold $aim [all_clocks]
    set_clock_uncertainty -hold -from [get_clocks clk] -to [get_clocks aclk] [expr {$aim + $crossing_extra}]
  }
  unset_dont_use $::env(HOLD_DELAY_CELLS)
  repair_timing -hold -skip_pin_swap -skip_gate_cloning -hold_margin -0.01
  set_dont_use $::env(HOLD_DELAY_CELLS)
  foreach mode {func shift} {
    set_mode $mode
    set_clock_uncertainty -hold $::env(HOLD_UNCERTAINTY) [all_clocks]
    set_clock_uncertainty -hold -from [get_clocks clk] -to [get_clocks aclk] $::env(HOLD_UNCERTAINTY)
  }
  set_mode func
}
