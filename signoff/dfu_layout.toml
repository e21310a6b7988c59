# The project's part of sign-off that both speed grades share: the one layout, its frozen interface, macros, scan,
# allowances, rebuilt views and planted faults. signoff/dfu.toml (960 MHz) and signoff/dfu_1080.toml (1.08 GHz) include it
# beside their own locked limits, modes and goals (specification, Speed grades).

[files]
synth = "build/dfu/1_synth.v"
def = "build/dfu/final.def"
gds = "build/dfu/final.gds"

# Spare cells go into release 2.0's routed database, which make rebuilds as the flow's stage 5_4_eco: every cell of it
# keeps its place and logic, and the interface stays. The committed pins file holds the interface to release 1.0's
# (rebuilt below).
[frozen]
start = "build/dfu/5_4_eco.def"
keep = ["ports", "placement", "logic", "pins", "pin_order", "outline"]
# the spares, and the registers in front of which a spare flip-flop is cut into a chain, whose scan input now comes
# from that spare
except = ["spare_*",
  "u_align.s3_left_low[9]", "u_align.s3_right_high[69]", "u_align.s4_left[124]", "u_axi_regs.error_count[12]",
  "u_axi_regs.s_axi_rdata[16]", "u_axi_regs.s_axi_rdata[31]", "u_bcd_add.s5_drop_r9[1]",
  "u_bcd_add.s5_sum_high[104]", "u_bcd_add.s5_sum_low[94]", "u_bcd_add.s7_window[100]", "u_bcd_add.s7_window[117]",
  "u_bcd_add.s7_window[42]", "u_bcd_add.s7_window[78]", "u_bcd_add.s8_chk_zero", "u_bcd_add.s8_pref_exp[5]",
  "u_bcd_add.s8_window[135]", "u_bcd_add.s8_window[136]", "u_checker.chk_tag[4]", "u_checker.s11_high_r9[2]",
  "u_checker.s3_b_low_r9[2]", "u_checker.s3_b_ok", "u_checker.valid[2]", "u_issue.chain_valid[3]",
  "u_issue.chain_valid[7]", "u_issue.chain_valid[9]", "u_mul_final.s7_high_sum[7][1]",
  "u_mul_multiples.s3_times1[61]", "u_mul_multiples.s3_times3[35]", "u_mul_multiples.s3_times3[9]",
  "u_mul_multiples.s3_times4[58]", "u_mul_tree.g_s4_row[0].bank[25]", "u_mul_tree.g_s4_row[0].bank[63]",
  "u_mul_tree.g_s4_row[0].bank[81]", "u_mul_tree.g_s4_row[0].bank[89]", "u_mul_tree.g_s5_row[0].bank[117]",
  "u_pack.res_data[100]", "u_pack.res_data[13]", "u_pack.res_data[40]", "u_pack.res_flags[3]", "u_pack.res_flags[4]",
  "u_regfile.decode_even_trailing[31]", "u_regfile.decode_odd_trailing[38]", "u_regfile.decode_pair_middle[0]",
  "u_regfile.decode_pair_middle[58]", "u_regfile.decode_row[4]", "u_regfile.g_residue[123].r3[1]",
  "u_regfile.g_residue[23].r9[3]", "u_regfile.g_residue[39].r9[1]", "u_regfile.g_residue[51].pair",
  "u_regfile.g_residue[72].r9[3]", "u_regfile.res_a_ok", "u_regfile.store_even_r9[2]", "u_round.s10_coef_high[38]",
  "u_round.s10_coef_high[43]", "u_round.s10_coef_low[53]", "u_round.s10_coef_low[63]", "u_round.s10_fmt",
  "u_round.s9_drop_mask[25]", "u_round.s9_left_shift[1]", "u_round.s9_shift[1]", "u_unpack.s2_a_coef_low[31]",
  "u_unpack.s2_a_coef_low[42]", "u_unpack.s2_b_coef_low[54]", "wb_data_q[109]"]
reason = "the spare cells are new in release 2.1 and stand apart from the logic, inputs tied and outputs open; each spare flip-flop is cut into a scan chain, so the register after it takes its scan input from the spare, which in functional mode, with scan_en low, changes nothing; the top level has placed the block by the interface of release 1.0, which every later release keeps"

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

