# checks of scan shift, reset and threshold mix, on the settings of the top-level Makefile
include tools/sim.mk

CHECKS_DIR ?= build/checks
CELL_MODEL_DIR ?= $(PLATFORM_DIR)/verilog/stdcell
MACRO_MODELS ?= rtl/sim/fakeregfile_64x64.sv
RTL_MODELS ?= rtl/sim/ICGx1_ASAP7_75t_L.sv rtl/sim/DHLx1_ASAP7_75t_L.sv $(MACRO_MODELS)
PLACED_DEF ?= $(BUILD_DIR)/3_3_detail_place.def

# the ready and response outputs are 0 in every cycle of an AXI reset and from the second aclk cycle of a core reset
# (Longspur-DFU Interface, section Resets); with both resets low from time 0 the latter begins at clk cycle 4
RESET_KNOWN_CYCLE ?= 4

# the specification's limit on SLVT cells, in percent of the standard cells
SLVT_LIMIT ?= 35

# instance names of the spare flip-flops, which hold no register of the synthesized netlist; their D is tied low
SCAN_SPARES ?= spare_*
SPARE_TIE ?= 0

.PHONY: scan-shift scan-shift-final reset-x slvt-share

# scan shift through every chain of the placed, stitched netlist
scan-shift: $(BUILD_DIR)/3_3_detail_place.odb
	@mkdir -p $(CHECKS_DIR)/scan
	python3 scripts/scan_shift_check.py --def $(PLACED_DEF) --lef $(TECH_LEF) $(CELL_LEFS) --record $(SCAN_RECORD) \
	  --chains $(SCAN_CHAINS) --spares '$(SCAN_SPARES)' --kit $(CELL_MODEL_DIR) --macro-model $(MACRO_MODELS) \
	  --bench tests/scan/scan_shift_tb.sv \
	  --work $(CHECKS_DIR)/scan --write-netlist "$(call layout,scripts/def_netlist.tcl)" \
	  --filelist $(CHECKS_DIR)/scan/simulation.f \
	  --simulate "$(call simulate,scan_shift_tb,$(CHECKS_DIR)/scan/simulation.f)"

# the same on the final layout, whose chains were ordered again by leaf clock net after the clock tree and took the
# spare flip-flops
scan-shift-final: $(BUILD_DIR)/final.def
	@mkdir -p $(CHECKS_DIR)/scan_final
	python3 scripts/scan_shift_check.py --def $(BUILD_DIR)/final.def --lef $(TECH_LEF) $(CELL_LEFS) \
	  --record $(FINAL_SCAN_RECORD) --chains $(SCAN_CHAINS) --spares '$(SCAN_SPARES)' --kit $(CELL_MODEL_DIR) \
	  --macro-model $(MACRO_MODELS) --bench tests/scan/scan_shift_tb.sv --work $(CHECKS_DIR)/scan_final \
	  --write-netlist "$(call layout,scripts/def_netlist.tcl)" --filelist $(CHECKS_DIR)/scan_final/simulation.f \
	  --simulate "$(call simulate,scan_shift_tb,$(CHECKS_DIR)/scan_final/simulation.f)"

# reset from an unknown state, synthesized netlist and RTL
reset-x: $(BUILD_DIR)/1_synth.v
	@mkdir -p $(CHECKS_DIR)/reset
	python3 scripts/reset_check.py --netlist $(BUILD_DIR)/1_synth.v --rtl $(RTL_FILES) $(RTL_MODELS) \
	  --kit $(CELL_MODEL_DIR) --macro-model $(MACRO_MODELS) --bench tests/scan/reset_tb.sv --work $(CHECKS_DIR)/reset \
	  --limit $(RESET_KNOWN_CYCLE) \
	  --netlist-filelist $(CHECKS_DIR)/reset/netlist.f \
	  --simulate-netlist "$(call simulate,reset_tb,$(CHECKS_DIR)/reset/netlist.f)" \
	  --rtl-filelist $(CHECKS_DIR)/reset/rtl.f \
	  --simulate-rtl "$(call simulate,reset_tb,$(CHECKS_DIR)/reset/rtl.f)"

# share of SLVT cells in the placed design
slvt-share: $(BUILD_DIR)/3_3_detail_place.odb
	python3 scripts/slvt_share.py --design $(PLACED_DEF) --lef $(CELL_LEFS) --limit $(SLVT_LIMIT)

# the description of the chains as laid out, traced from the final DEF, for the hand-off
SCAN_DESCRIPTION ?= $(BUILD_DIR)/handoff/$(DESIGN)_scan_chains.txt

# load, one capture and unload through every chain, against the synthesized netlist from the same state
SCAN_PATTERNS ?= 32
SCAN_SEED ?= 1

# chain or capture breaks one scan hop or one capture path in a copy of the netlist, spare-data moves one spare's D
# to its cluster's tie-high net and spare-clock cuts one spare's clock, so the check must fail
SCAN_DAMAGE ?= none

.PHONY: scan-chains scan-capture

scan-chains: $(SCAN_DESCRIPTION)

$(SCAN_DESCRIPTION): $(BUILD_DIR)/final.def scripts/scan_chains.py
	@mkdir -p $(dir $@)
	python3 scripts/scan_chains.py --def $< --lef $(TECH_LEF) $(CELL_LEFS) --chains $(SCAN_CHAINS) \
	  --spares '$(SCAN_SPARES)' --output $@

scan-capture: $(BUILD_DIR)/3_3_detail_place.odb $(BUILD_DIR)/1_synth.v
	@mkdir -p $(CHECKS_DIR)/capture
	python3 scripts/scan_capture_check.py --def $(PLACED_DEF) --lef $(TECH_LEF) $(CELL_LEFS) --chains $(SCAN_CHAINS) \
	  --reference $(BUILD_DIR)/1_synth.v --top $(DESIGN_TOP) --kit $(CELL_MODEL_DIR) --macro-model $(MACRO_MODELS) \
	  --bench tests/scan/scan_capture_tb.sv --reference-bench tests/scan/scan_reference_tb.sv \
	  --work $(CHECKS_DIR)/capture --write-netlist "$(call layout,scripts/def_netlist.tcl)" \
	  --patterns $(SCAN_PATTERNS) --seed $(SCAN_SEED) --spares '$(SCAN_SPARES)' --spare-tie $(SPARE_TIE) \
	  --damage $(SCAN_DAMAGE) \
	  --filelist $(CHECKS_DIR)/capture/capture.f \
	  --simulate "$(call simulate,scan_capture_tb,$(CHECKS_DIR)/capture/capture.f)" \
	  --reference-filelist $(CHECKS_DIR)/capture/reference.f \
	  --simulate-reference "$(call simulate,scan_reference_tb,$(CHECKS_DIR)/capture/reference.f)"
