# The project's part of sign-off that both speed grades share: the one layout, its frozen interface, macros, scan,
# allowances, rebuilt views and planted faults. signoff/dfu.toml (960 MHz) and signoff/dfu_1080.toml (1.08 GHz) include it
# beside their own locked limits, modes and goals (specification, Speed grades).

[files]
synth = "build/dfu_eco/1_synth.v"
def = "build/dfu/final.def"
gds = "build/dfu/final.gds"

# Release 2.2 is a change on release 2.1's routed database, which make rebuilds as the flow's stage 6_2_eco: no cell of
# it moves, changes or goes, the latch that masks the AXI readies is the one cell added, and the interface stays. Its
# synthesized netlist is that of the patched RTL. The committed pins file holds the interface to release 1.0's (rebuilt
# below).
[frozen]
start = "build/dfu/6_2_eco.def"
keep = ["ports", "placement", "pins", "pin_order", "outline"]
reason = "release 2.2 masks the AXI readies through a core reset with one latch and two spare NOR2 gates of release 2.1, wired in on its routed database; the top level has placed the block by the interface of release 1.0, which every later release keeps"

# the change's own bounds: nothing of release 2.1 moves or is resized
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "build/dfu/views/fakeregfile_64x64.lib" }
model = ["rtl/sim/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into 12 chains by the layout scripts after the floorplan"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every AXI4-Lite response is OKAY, as the interface document states"

[[allow]]
what = "latch"
names = ["scan_lockup_*", "u_axi_regs.u_reset_latch.u_latch"]
reason = "lockup latches where a scan chain passes from aclk flops to clk flops, as the specification's scan section states, and the latch that passes rst_n to the AXI readies while aclk is high (specification, section Resets)"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]",
  "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]",
  "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]",
  "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]",
  "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]",
  "s_axi_wdata[30]", "s_axi_wdata[31]", "wb_tag[0]"]
reason = "the byte offset of a word address, the data bits and byte lanes that no register field holds, and bit 0 of the writeback tag, which names a register pair (interface document, register map and writeback)"

[[rebuilt]]
committed = "handoff/dfu.lef"
built = "build/dfu/handoff/dfu.lef"

# the constraints file by file, because a pattern would also take up a view of an earlier name left in a build folder
[[rebuilt]]
committed = "handoff/dfu_func_1080.sdc"
built = "build/dfu/handoff/dfu_func_1080.sdc"

[[rebuilt]]
committed = "handoff/dfu_func_960.sdc"
built = "build/dfu/handoff/dfu_func_960.sdc"

[[rebuilt]]
committed = "handoff/dfu_shift.sdc"
built = "build/dfu/handoff/dfu_shift.sdc"

[[rebuilt]]
committed = "handoff/dfu_*.lib"
built = "build/dfu/handoff/dfu_*.lib"

[[rebuilt]]
committed = "handoff/dfu.manifest"
built = "build/dfu/handoff/dfu.manifest"

[[rebuilt]]
committed = "handoff/dfu_scan_chains.txt"
built = "build/dfu/handoff/dfu_scan_chains.txt"

[[rebuilt]]
committed = "handoff/dfu_spare_cells.txt"
built = "build/dfu/spare_cells.txt"

[[rebuilt]]
committed = "handoff/dfu_flat_slack.txt"
built = "build/dfu/handoff_check/flat_slack.txt"

[[fault]]
name = "handoff_arc_removed"
build = "python3 tests/handoff/plant_fault.py lib-arc handoff"
command = "make handoff-check-committed"
says = "iss_valid has no hold check"

[[fault]]
name = "handoff_pin_moved"
build = "python3 tests/handoff/plant_fault.py lef-pin handoff"
command = "make handoff-check-committed"
says = "iss_valid at (1.080, 8.688) is off the west edge"

[[fault]]
name = "handoff_constraints_at_one_period"
build = "python3 tests/handoff/plant_fault.py sdc-period handoff"
command = "make handoff-check-committed"
says = "dfu_func_1080.sdc: clocks at the 1080 grade's period, clk 1041.667 ps"

# the step after the last ECO round fails on a spare that moved or changed
[[fault]]
name = "spare_moved"
build = "python3 tests/spares/plant_fault.py build/dfu/spare_cells.txt"
command = "python3 scripts/spare_cells.py compare build/dfu/spare_cells_placed.txt build/dfu/spare_cells.txt"
says = "moved from"

[power]
mode = "func"

# the committed pins file, against the pins of the final layout
[[rebuilt]]
committed = "flow/dfu_pins.def"
built = "build/dfu/frozen_pins.def"

