# The project's part of sign-off that both speed grades share: the one layout, its frozen interface, macros, scan,
# allowances, rebuilt views and planted faults. signoff/dfu.toml (960 MHz) and signoff/dfu_1080.toml (1.08 GHz) include it
# beside their own locked limits, modes and goals (specification, Speed grades).

[files]
synth = "build/dfu/1_synth.v"
def = "build/dfu/final.def"
gds = "build/dfu/final.gds"

# the interface of release 1.0 stays: ports, pin shapes, pin order and outline, against the committed pins file
[frozen]
start = "flow/dfu_pins.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the top level has placed the block by the interface of release 1.0, which every later release keeps"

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
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from aclk flops to clk flops, as the specification's scan section states"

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

[power]
mode = "func"

# the committed pins file, against the pins of the final layout
[[rebuilt]]
committed = "flow/dfu_pins.def"
built = "build/dfu/frozen_pins.def"

