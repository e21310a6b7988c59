DESIGN ?= dfu
DESIGN_TOP ?= dfu
THREADS ?= 4
BUILD_DIR ?= build/$(DESIGN)
ifndef RTL_FILES
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
endif
FUNC_SDC ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc

# speed grades (specification, Speed grades): the core period in ps that the functional SDC reads from the mode
# variable CLK_PERIOD_PS, and each register file macro's power in mW at that clock. The one layout is closed at the
# 1.08 GHz grade and signed off at both; synthesis keeps the 960 MHz target, which holds the starting utilization in
# the floorplan's 46% window. GRADE picks the grade of the analyses that take one (bench period, power breakdown).
GRADES = 1080 960
CLK_PERIOD_PS_1080 = 925.926
CLK_PERIOD_PS_960 = 1041.667
MACRO_MW_1080 = 2.25
MACRO_MW_960 = 2
LAYOUT_GRADE ?= 1080
SYNTH_GRADE ?= 960
GRADE ?= $(LAYOUT_GRADE)
CLK_PERIOD_PS := $(CLK_PERIOD_PS_$(LAYOUT_GRADE))
SYNTH_CLK_PERIOD_PS := $(CLK_PERIOD_PS_$(SYNTH_GRADE))
GRADE_PERIOD_NS = $(shell python3 -c 'print(round($(CLK_PERIOD_PS_$(GRADE)) / 1000, 6))')
export CLK_PERIOD_PS

# kit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
CELL_LIBS = $(foreach kind,SIMPLE AO OA INVBUF,$(foreach vt,LVT SLVT,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(kind)_$(vt)_SS_nldm_2*.lib.gz))) \
  $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(LIB_DIR)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib
FAST_CELL_LIBS = $(foreach kind,SIMPLE AO OA INVBUF,$(foreach vt,LVT SLVT,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(kind)_$(vt)_FF_nldm_2*.lib.gz))) \
  $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib $(LIB_DIR)/asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib
MACRO_LIB_SOURCE = $(LIB_DIR)/fakeregfile_64x64.lib
MACRO_LIB = $(BUILD_DIR)/views/fakeregfile_64x64.lib

# synthesis: LVT and SLVT, flip-flops with a scan twin only, and the platform's congestion bars
SYNTH_LIBS = $(CELL_LIBS) $(MACRO_LIB)
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL* SDF* DFF*_SL

# layout
SLOW_LIBS = $(CELL_LIBS) $(MACRO_LIB)
FAST_LIBS = $(FAST_CELL_LIBS) $(MACRO_LIB)
PNR_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DFF*_SL SDF*_SL
CORE_UTILIZATION ?= 0.46
CORE_ASPECT ?= 1.5
# outline frozen at RTL freeze, from the 46% utilization of the measured design at 1.5:1
CORE_WIDTH ?= 142.236
CORE_HEIGHT ?= 95.040
PORT_STRIP_WIDTH ?= 12.0
# farthest an input port's first load may stand from its pin before detailed placement buffers it there (um)
PORT_BUFFER_REACH ?= 10
MACRO_HALO_X ?= 4.0
MACRO_HALO_Y ?= 2.0
SCAN_CHAINS ?= 12
PLACE_DENSITY ?= 0.62
# placement weight of gated clock nets; largest span (width plus height) of the registers under one clock gate, where
# the core's 240 um makes no copies, and the least registers under a copy
CLOCK_GATE_NET_WEIGHT ?= 4
CLOCK_GATE_SPAN ?= 240
CLOCK_GATE_MIN_SINKS ?= 24
# gates open in few cycles of the workload, which stay where placement puts them: the multiply stages (enable duty
# 0.106), the register file's residue rows (0.011 to 0.015), the decode of even registers written alone (0.138), the
# checker's generated-residue stage (0.143) and the AXI read data (0), as the power breakdown measured them
CLOCK_GATE_LOW_DUTY ?= u_mul_* u_regfile.g_residue* u_regfile.u_decode_even_only_gate* u_checker.u_gate_s3_generated* u_axi_regs.u_read_gate*
BUMP_PITCH ?= 50

include tools/tools.mk
CHECKS_DIR ?= $(BUILD_DIR)/checks
include scripts/checks.mk

# Release 2.2 is an ECO of release 2.1. Its RTL and unit bench change is one patch, which make applies to a copy of the
# sources; release 2.1's own sources and scripts stay as they are, so that the flow still rebuilds its routed database,
# on which the layout change is made. make eco-TARGET runs a target on the copy in a build folder of its own, for
# example eco-synth, eco-bench, eco-unit or eco-equivalence.
ECO_PATCH = eco/$(DESIGN)-2.2.patch
ECO_DIR = build/$(DESIGN)_eco
ECO_SRC = $(ECO_DIR)/src
ECO_SOURCES = design.json designs rtl tests/unit
ECO_DESIGNS = $(ECO_DIR)/design.json $(ECO_DIR)/designs/$(DESIGN)_1080.json
ECO_RTL_FILES = $$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DIR)/design.json"))["files"]))')
.PHONY: eco-source

$(ECO_DIR)/stamps/source: FORCE
	@$(STAMP) $@ $(ECO_PATCH) scripts/eco_design.py $(shell find $(ECO_SOURCES) -type f)

$(ECO_DESIGNS) &: $(ECO_DIR)/stamps/source
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r --parents $(ECO_SOURCES) $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch -i $(CURDIR)/$(ECO_PATCH)
	python3 scripts/eco_design.py $(ECO_SRC)/design.json --prefix $(ECO_SRC) --output $(ECO_DIR)/design.json
	python3 scripts/eco_design.py $(ECO_SRC)/designs/$(DESIGN)_1080.json --prefix $(ECO_SRC) \
	  --output $(ECO_DIR)/designs/$(DESIGN)_1080.json

eco-source: $(ECO_DESIGNS)

eco_make = $(MAKE) BUILD_DIR=$(ECO_DIR) UNIT_SRC=$(ECO_SRC)/tests/unit RTL_FILES="$(ECO_RTL_FILES)"

eco-%: $(ECO_DESIGNS) FORCE
	$(eco_make) $*

# the copy's checks in continuous integration, in one make so that targets that share a stage do not run it twice
.PHONY: eco-ci
eco-ci: $(ECO_DESIGNS)
	$(eco_make) unit bench equivalence reset-x

export DESIGN_TOP THREADS PLATFORM_DIR TECH_LEF CELL_LEFS SYNTH_LIBS SYNTH_DONT_USE SYNTH_EFFORT RTL_FILES FUNC_SDC \
  SHIFT_SDC SLOW_LIBS FAST_LIBS PNR_DONT_USE CORE_UTILIZATION CORE_ASPECT CORE_WIDTH CORE_HEIGHT PORT_STRIP_WIDTH PORT_BUFFER_REACH MACRO_HALO_X MACRO_HALO_Y \
  SCAN_CHAINS PLACE_DENSITY CLOCK_GATE_NET_WEIGHT CLOCK_GATE_SPAN CLOCK_GATE_MIN_SINKS CLOCK_GATE_LOW_DUTY EQ_WALL_SECONDS \
  BUMP_PITCH

STAMPS = $(BUILD_DIR)/stamps
LOGS = $(BUILD_DIR)/logs
REPORTS = $(BUILD_DIR)/reports
STAMP = scripts/content_stamp.sh
LOGGED = scripts/run_logged.sh
FLOW_DIR = flow
export FLOW_DIR

.DEFAULT_GOAL := all
.PHONY: all synth floorplan place timing-placed equivalence early check-floorplan picture picture-final clean FORCE check-placed model-test bench signoff-function ci signoff docs unit unit-vectors
.DELETE_ON_ERROR:

all: timing-placed check-floorplan picture

# macro view without its placeholder internal power, for the flow and sign-off
$(MACRO_LIB): $(MACRO_LIB_SOURCE) scripts/macro_liberty.py
	@mkdir -p $(dir $@)
	scripts/macro_liberty.py $< $@

# synthesis
synth: $(BUILD_DIR)/1_synth.v

$(STAMPS)/1_synth: FORCE
	@STAMP_SETTINGS="$(SYNTH_EFFORT) $(SYNTH_DONT_USE) $(DESIGN_TOP) $(SYNTH_CLK_PERIOD_PS)" $(STAMP) $@ $(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT) \
	  tools/tools.mk $(MACRO_LIB_SOURCE) scripts/macro_liberty.py

$(BUILD_DIR)/1_synth.v: $(STAMPS)/1_synth $(MACRO_LIB)
	@mkdir -p $(BUILD_DIR)/synth
	CLK_PERIOD_PS=$(SYNTH_CLK_PERIOD_PS) SYNTH_OUT_DIR=$(BUILD_DIR)/synth $(LOGGED) $(LOGS)/1_synth.log $(synthesize)
	cp $(BUILD_DIR)/synth/synth.v $@
	@cat $(BUILD_DIR)/synth/synth_counts.txt

# layout stages: each reads the database of the one before and writes its own database and DEF
define stage
$(STAMPS)/$(1): $(2) FORCE
	@STAMP_SETTINGS="$(3) $(PNR_DONT_USE) $(SLOW_LIBS) $(CLK_PERIOD_PS)" $(STAMP) $$@ $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/layers.tcl $(FLOW_DIR)/$(4) $(2) $(FUNC_SDC) tools/tools.mk $(MACRO_LIB) \
	  $(STAGE_INPUTS_$(1))

$(BUILD_DIR)/$(1).odb: $(STAMPS)/$(1) $(MACRO_LIB)
	STAGE_DB=$(BUILD_DIR)/$(1).odb STAGE_DEF=$(BUILD_DIR)/$(1).def PREVIOUS_DB=$(2) \
	  $(LOGGED) $(LOGS)/$(1).log $(call layout,$(FLOW_DIR)/$(4))
endef

# the pins of release 1.0, which every later floorplan takes over unchanged
FROZEN_PINS_DEF ?= $(FLOW_DIR)/$(DESIGN)_pins.def
STAGE_INPUTS_2_1_floorplan = $(FROZEN_PINS_DEF) $(FLOW_DIR)/frozen_pins.tcl
export FROZEN_PINS_DEF

NETLIST = $(BUILD_DIR)/1_synth.v
FLOORPLAN_RECORD = $(BUILD_DIR)/floorplan.txt
SCAN_RECORD = $(BUILD_DIR)/scan_chains.txt
SCAN_ORDER_RECORD = $(BUILD_DIR)/scan_chains_ordered.txt
# the chains of the final layout, with the spare flip-flops in them
FINAL_SCAN_RECORD = $(BUILD_DIR)/scan_chains_spares.txt
CLOCK_GATE_RECORD = $(BUILD_DIR)/clock_gates.txt
export NETLIST FLOORPLAN_RECORD SCAN_RECORD SCAN_ORDER_RECORD CLOCK_GATE_RECORD

# the first global placement takes the clock gates to their registers and places again around them
STAGE_INPUTS_3_1_global_place = $(FLOW_DIR)/clock_gates.tcl

$(eval $(call stage,2_1_floorplan,$(BUILD_DIR)/1_synth.v,$(CORE_UTILIZATION) $(CORE_ASPECT) $(CORE_WIDTH) $(CORE_HEIGHT) $(PORT_STRIP_WIDTH) $(MACRO_HALO_X) $(MACRO_HALO_Y),floorplan.tcl))
$(eval $(call stage,2_2_power_grid,$(BUILD_DIR)/2_1_floorplan.odb,$(BUMP_PITCH),power_grid.tcl))
$(eval $(call stage,2_3_scan_swap,$(BUILD_DIR)/2_2_power_grid.odb,,scan_swap.tcl))
$(eval $(call stage,3_1_global_place,$(BUILD_DIR)/2_3_scan_swap.odb,$(PLACE_DENSITY) $(CLOCK_GATE_NET_WEIGHT) $(CLOCK_GATE_SPAN) $(CLOCK_GATE_MIN_SINKS) $(CLOCK_GATE_LOW_DUTY),global_place.tcl))
$(eval $(call stage,3_2_scan_stitch,$(BUILD_DIR)/3_1_global_place.odb,$(SCAN_CHAINS),scan_stitch.tcl))
$(eval $(call stage,3_3_detail_place,$(BUILD_DIR)/3_2_scan_stitch.odb,$(PORT_BUFFER_REACH),detail_place.tcl))

floorplan: $(BUILD_DIR)/2_3_scan_swap.odb
place: $(BUILD_DIR)/3_3_detail_place.odb

# placed timing at the slow corner, one report for each mode
timing-placed: $(REPORTS)/timing_placed.txt

$(STAMPS)/timing_placed: $(BUILD_DIR)/3_3_detail_place.odb FORCE
	@STAMP_SETTINGS="$(CLK_PERIOD_PS)" $(STAMP) $@ $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/layers.tcl $(FLOW_DIR)/timing.tcl $(BUILD_DIR)/3_3_detail_place.odb $(FUNC_SDC) $(SHIFT_SDC)

$(REPORTS)/timing_placed_%.summary: $(STAMPS)/timing_placed
	@mkdir -p $(REPORTS)
	MODE=$* PREVIOUS_DB=$(BUILD_DIR)/3_3_detail_place.odb REPORT_DIR=$(REPORTS) \
	  $(LOGGED) $(LOGS)/timing_placed_$*.log $(call layout,$(FLOW_DIR)/timing.tcl)

$(REPORTS)/timing_placed.txt: $(REPORTS)/timing_placed_func.summary $(REPORTS)/timing_placed_shift.summary
	cat $^ > $@
	@grep -v '^path' $@

# the project's own check of the floorplan and scan targets on the placed design, and on the final layout, whose chains
# also hold the spare flip-flops
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --netlist $(BUILD_DIR)/1_synth.v \
  --lef $(TECH_LEF) $(CELL_LEFS) --record $(FLOORPLAN_RECORD) --flow $(FLOW_DIR) --chains $(SCAN_CHAINS) \
  --utilization $(CORE_UTILIZATION) --aspect $(CORE_ASPECT) --port-strip $(PORT_STRIP_WIDTH) --spares '$(SCAN_SPARES)'
.PHONY: check-floorplan-final
check-floorplan: $(BUILD_DIR)/3_3_detail_place.odb
	$(CHECK_FLOORPLAN) --def $(BUILD_DIR)/3_3_detail_place.def

check-floorplan-final: $(BUILD_DIR)/final.def
	$(CHECK_FLOORPLAN) --def $<

# equivalence of the synthesized netlist and the RTL
equivalence: $(BUILD_DIR)/equivalence/pass

$(STAMPS)/reference: FORCE
	@$(STAMP) $@ $(RTL_FILES) tools/tools.mk $(MACRO_LIB_SOURCE)

$(BUILD_DIR)/equivalence/reference.v: $(STAMPS)/reference $(MACRO_LIB)
	@mkdir -p $(dir $@)
	$(LOGGED) $(LOGS)/reference.log $(call reference,$@)

$(STAMPS)/equivalence: $(BUILD_DIR)/1_synth.v $(BUILD_DIR)/equivalence/reference.v FORCE
	@$(STAMP) $@ $(BUILD_DIR)/1_synth.v $(BUILD_DIR)/equivalence/reference.v $(EQUIVALENCE_SCRIPT)

$(BUILD_DIR)/equivalence/pass: $(STAMPS)/equivalence
	$(LOGGED) $(LOGS)/equivalence.log $(equivalence) $(BUILD_DIR)/equivalence/run $(BUILD_DIR)/1_synth.v \
	  $(BUILD_DIR)/equivalence/reference.v $(BUILD_DIR)/synth/stages
	@tail -n 1 $(LOGS)/equivalence.log
	touch $@

# the ports of the working tree against those of a release's RTL, in every cycle after both resets, with the release's
# files as its own design.json lists them
RELEASE_GOLDEN ?= 096a048
RELEASE_DIR = $(BUILD_DIR)/release
.PHONY: equivalence-release
equivalence-release: $(BUILD_DIR)/1_synth.v $(MACRO_LIB)
	rm -rf $(RELEASE_DIR)/golden $(RELEASE_DIR)/run
	@mkdir -p $(RELEASE_DIR)/golden
	git archive $(RELEASE_GOLDEN) rtl design.json | tar -x -C $(RELEASE_DIR)/golden
	files=$$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + name for name in json.load(open(sys.argv[1] + "/design.json"))["files"]))' $(RELEASE_DIR)/golden) && \
	  $(LOGGED) $(LOGS)/release_reference.log $(call reference_of,$(RELEASE_DIR)/golden/reference.v,$$files)
	$(LOGGED) $(LOGS)/equivalence_release.log $(equivalence_release) $(RELEASE_DIR)/run $(BUILD_DIR)/1_synth.v \
	  $(RELEASE_DIR)/golden/reference.v $(BUILD_DIR)/synth/stages
	@tail -n 1 $(LOGS)/equivalence_release.log

# the working tree's RTL beside the release's on the same random traffic, compared at every defined output in every
# cycle; each setting runs on each seed, and the summary fails on a missing run, a log without its pass line or
# traffic that no longer reaches every case
LOCKSTEP_DIR = $(BUILD_DIR)/release-lockstep
LOCKSTEP_BENCH = tests/release/dfu_release_tb.sv
LOCKSTEP_PREFIX = released_
LOCKSTEP_CYCLES ?= 40000
LOCKSTEP_SEEDS ?= 1 2 3 4
LOCKSTEP_SETTINGS = mixed specials edges multiply-low multiply-high writeback halves resets resets-unknown
LOCKSTEP_mixed =
LOCKSTEP_specials = +special_rate=60
LOCKSTEP_edges = +edge_rate=90 +special_rate=5
LOCKSTEP_multiply-low = +mul_rate=5
LOCKSTEP_multiply-high = +mul_rate=90
LOCKSTEP_writeback = +writeback_rate=90 +pair_rate=50 +cross_rate=50
LOCKSTEP_halves = +writeback_rate=90 +pair_rate=10 +cross_rate=50 +mul_rate=60
LOCKSTEP_resets = +reset_rate=20 +axi_reset_rate=20 +writeback_rate=60
LOCKSTEP_resets-unknown = +reset_rate=20 +axi_reset_rate=20 +writeback_rate=60 +fill_unknown=1
LOCKSTEP_RUNS = $(foreach setting,$(LOCKSTEP_SETTINGS),$(foreach seed,$(LOCKSTEP_SEEDS),$(setting)-$(seed)))

# the reference is a release's commit, or with checkout the checkout's own rtl/ and design.json; the settings named in
# LOCKSTEP_NO_CORE_RESET run without core resets in the traffic, and those in LOCKSTEP_READY_MASK with +ready_mask=1
LOCKSTEP_REFERENCE ?= $(RELEASE_GOLDEN)
LOCKSTEP_NO_CORE_RESET ?=
LOCKSTEP_READY_MASK ?=
LOCKSTEP_MASKED_RUNS = $(foreach setting,$(LOCKSTEP_READY_MASK),$(foreach seed,$(LOCKSTEP_SEEDS),$(setting)-$(seed)))
lockstep_plusargs = $(LOCKSTEP_$(1)) $(if $(filter $(1),$(LOCKSTEP_NO_CORE_RESET)),+reset_rate=0) \
  $(if $(filter $(1),$(LOCKSTEP_READY_MASK)),+ready_mask=1)
lockstep_reference = $(if $(filter checkout,$(LOCKSTEP_REFERENCE)),cp -r rtl design.json $(1),\
  git archive $(LOCKSTEP_REFERENCE) rtl design.json | tar -x -C $(1))
.PHONY: release-lockstep eco-release-lockstep

$(LOCKSTEP_DIR)/golden.f: FORCE
	rm -rf $(LOCKSTEP_DIR)/golden
	@mkdir -p $(LOCKSTEP_DIR)/golden
	$(call lockstep_reference,$(LOCKSTEP_DIR)/golden)
	python3 scripts/prefix_modules.py --design $(LOCKSTEP_DIR)/golden/design.json --prefix $(LOCKSTEP_PREFIX) \
	  --out $(LOCKSTEP_DIR)/golden/prefixed --list $@

define lockstep_run
$(LOCKSTEP_DIR)/$(1)-$(2).log: $(LOCKSTEP_DIR)/golden.f FORCE
	rm -f $$@
	$$(call simulate_rtl,dfu_release_tb,$(RTL_MODELS) $$$$(cat $(LOCKSTEP_DIR)/golden.f) $(RTL_FILES) $(LOCKSTEP_BENCH),\
	  +seed=$(2) +cycles=$(LOCKSTEP_CYCLES) $(call lockstep_plusargs,$(1))) > $$@.part 2>&1 || { tail -n 5 $$@.part; exit 1; }
	mv $$@.part $$@
	@grep -qx 'RELEASE PASS' $$@ && ! grep -q 'RELEASE FAIL' $$@ || { grep -m 5 MISMATCH $$@; tail -n 3 $$@; exit 1; }
endef
$(foreach setting,$(LOCKSTEP_SETTINGS),$(foreach seed,$(LOCKSTEP_SEEDS),$(eval $(call lockstep_run,$(setting),$(seed)))))

release-lockstep: $(foreach run,$(LOCKSTEP_RUNS),$(LOCKSTEP_DIR)/$(run).log)
	python3 scripts/lockstep_summary.py --dir $(LOCKSTEP_DIR) --cycles $(LOCKSTEP_CYCLES) --runs $(LOCKSTEP_RUNS) \
	  --masked $(LOCKSTEP_MASKED_RUNS) --table $(LOCKSTEP_DIR)/summary.txt

# Release 2.2's patched copy beside release 2.1's RTL, which is the checkout's unpatched rtl/. Every setting but the
# two reset settings has core resets at 2 in 1,000 cycles by default, where the readies differ by design, so those run
# without them and must agree everywhere; the reset settings run with the ready mask.
ECO_LOCKSTEP_MASKED = resets resets-unknown
eco-release-lockstep: $(ECO_DESIGNS)
	$(eco_make) release-lockstep LOCKSTEP_REFERENCE=checkout LOCKSTEP_READY_MASK="$(ECO_LOCKSTEP_MASKED)" \
	  LOCKSTEP_NO_CORE_RESET="$(filter-out $(ECO_LOCKSTEP_MASKED),$(LOCKSTEP_SETTINGS))"

# early sign-off on the placed DEF
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
early: $(BUILD_DIR)/3_3_detail_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/3_3_detail_place.def

# pictures of the placed and the final layout, the latter for the README
picture: $(BUILD_DIR)/$(DESIGN)_placed.png
picture-final: doc/images/$(DESIGN)_final.png

$(BUILD_DIR)/$(DESIGN)_placed.png: $(BUILD_DIR)/3_3_detail_place.odb flow/picture.tcl
	PICTURE_DEF=$(BUILD_DIR)/3_3_detail_place.def PICTURE=$@ PICTURE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
	  $(LOGGED) $(LOGS)/picture.log openroad -exit -no_init -no_splash flow/picture.tcl

doc/images/$(DESIGN)_final.png: $(BUILD_DIR)/final.odb flow/picture.tcl
	PICTURE_DEF=$(BUILD_DIR)/final.def PICTURE=$@ PICTURE_WIDTH=640 QT_QPA_PLATFORM=offscreen \
	  $(LOGGED) $(LOGS)/picture_final.log openroad -exit -no_init -no_splash flow/picture.tcl

# pictures of the final layout by unit, its clock tree and its global routing congestion, and the unit report;
# PICTURE_SUFFIX names the pictures of another release's layout, for example _1.1 from a build of that release
PICTURE_SUFFIX ?=
UNIT_MAP_DIR = $(BUILD_DIR)/units
PICTURE_LEFS = $(TECH_LEF) $(CELL_LEFS)
UNIT_MAP = $(UNIT_MAP_DIR)/unit_map.tsv
CONGESTION_MAP = $(UNIT_MAP_DIR)/congestion_5_1.txt
.PHONY: pictures unit-report
pictures: doc/images/$(DESIGN)$(PICTURE_SUFFIX)_units.png doc/images/$(DESIGN)$(PICTURE_SUFFIX)_clock_tree.png \
  doc/images/$(DESIGN)$(PICTURE_SUFFIX)_congestion.png doc/images/$(DESIGN)$(PICTURE_SUFFIX)_spares.png
unit-report: $(REPORTS)/unit_report.txt

$(UNIT_MAP): $(BUILD_DIR)/final.def scripts/unit_map.py
	@mkdir -p $(UNIT_MAP_DIR)
	python3 scripts/unit_map.py --def $< --lef $(PICTURE_LEFS) --output $@ > $(UNIT_MAP_DIR)/unit_map.txt
	@cat $(UNIT_MAP_DIR)/unit_map.txt

$(REPORTS)/unit_report.txt: $(BUILD_DIR)/final.def $(UNIT_MAP) scripts/unit_report.py scripts/unit_map.py
	@mkdir -p $(REPORTS)
	python3 scripts/unit_report.py --def $< --lef $(PICTURE_LEFS) --map $(UNIT_MAP) --output $@ > /dev/null
	@echo "unit report: $@"

doc/images/$(DESIGN)$(PICTURE_SUFFIX)_units.png: $(BUILD_DIR)/final.def $(UNIT_MAP) scripts/picture_units.py
	$(PYTHON_EXE) scripts/picture_units.py placement --def $< --lef $(PICTURE_LEFS) --map $(UNIT_MAP) --output $@

doc/images/$(DESIGN)$(PICTURE_SUFFIX)_clock_tree.png: $(BUILD_DIR)/final.def $(UNIT_MAP) scripts/picture_units.py
	$(PYTHON_EXE) scripts/picture_units.py clock --def $< --lef $(PICTURE_LEFS) --map $(UNIT_MAP) --output $@

doc/images/$(DESIGN)$(PICTURE_SUFFIX)_spares.png: $(BUILD_DIR)/final.def $(UNIT_MAP) $(SPARE_TABLE) scripts/picture_units.py
	$(PYTHON_EXE) scripts/picture_units.py spares --def $< --lef $(PICTURE_LEFS) --map $(UNIT_MAP) \
	  --spares $(SPARE_TABLE) --output $@

$(CONGESTION_MAP): $(BUILD_DIR)/5_1_global_route.odb flow/congestion_map.tcl
	@mkdir -p $(UNIT_MAP_DIR)
	CONGESTION_DB=$< CONGESTION_MAP=$@ $(LOGGED) $(LOGS)/congestion_map.log $(call layout,flow/congestion_map.tcl)

doc/images/$(DESIGN)$(PICTURE_SUFFIX)_congestion.png: $(BUILD_DIR)/5_1_global_route.def $(CONGESTION_MAP) scripts/picture_units.py
	$(PYTHON_EXE) scripts/picture_units.py congestion --def $< --lef $(PICTURE_LEFS) --map $(CONGESTION_MAP) --output $@

clean:
	rm -rf $(BUILD_DIR)

# layout after placement: each stage reads the database before it with the slow corner, or with both
CLOCK_TRUNK_CELL ?= BUFx16f_ASAP7_75t_SL
CLOCK_TRUNK_BUFFERS ?= 2
CLOCK_TRUNK_WIDTH ?= 0.16
CLOCK_TRUNK_SPACING ?= 0.072
CLOCK_BUFFERS ?= BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
CLOCK_MAX_SKEW ?= 40
CLOCK_DELAY_CELL ?= BUFx4_ASAP7_75t_L
CLOCK_ALIGN_OFFSET ?= 0
HOLD_MARGIN ?= 10
# setup slack that the repairs aim for, in the flow's own timing, which read 8 ps under sign-off's on release 1.1
SETUP_MARGIN ?= 40
# setup slack beyond the margin that an SLVT cell's output must keep to become LVT in the recovery of threshold voltage (ps)
VT_RECOVERY_GUARD ?= 5
# the specification's hold uncertainty, as the constraints set it
HOLD_UNCERTAINTY ?= 10
HOLD_DELAY_CELLS ?= HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
# the slack kept beyond HOLD_MARGIN where a hold cell is taken out, for the wire that its driver then drives, on
# global routes and on the extracted wires of the routed design
HOLD_RECOVERY_GUARD ?= 3
HOLD_RECOVERY_GUARD_ROUTED ?= 0
# more hold aimed at the paths from clk to aclk in the ECO rounds, for the later arrival of the aclk tree in sign-off's
# extraction (ps)
HOLD_CROSSING_EXTRA ?= 4
ROUTE_LAYER_ADJUSTMENT ?= 0.3
FILL_CELLS ?= FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
export CLOCK_TRUNK_CELL CLOCK_TRUNK_BUFFERS CLOCK_TRUNK_WIDTH CLOCK_TRUNK_SPACING CLOCK_BUFFERS CLOCK_MAX_SKEW CLOCK_DELAY_CELL CLOCK_ALIGN_OFFSET HOLD_MARGIN HOLD_UNCERTAINTY HOLD_DELAY_CELLS \
  HOLD_RECOVERY_GUARD HOLD_RECOVERY_GUARD_ROUTED HOLD_CROSSING_EXTRA SETUP_MARGIN VT_RECOVERY_GUARD \
  ROUTE_LAYER_ADJUSTMENT FILL_CELLS

define late_stage
$(STAMPS)/$(1): $(2) $(5) FORCE
	@STAMP_SETTINGS="$(3) $(6) $(PNR_DONT_USE) $(SLOW_LIBS) $(FAST_LIBS) $(CLK_PERIOD_PS)" $(STAMP) $$@ $(FLOW_DIR)/corners.tcl \
	  $(FLOW_DIR)/modes.tcl $(FLOW_DIR)/layers.tcl $(FLOW_DIR)/scan_reorder.tcl $(FLOW_DIR)/hold_recover.tcl $(FLOW_DIR)/vt_recover.tcl $(FLOW_DIR)/$(4) $(2) $(5) $(FUNC_SDC) \
	  $(SHIFT_SDC) tools/tools.mk \
	  $(LAYOUT_HOOKS) $(MACRO_LIB) $(LATE_INPUTS_$(1))

$(BUILD_DIR)/$(1).odb: $(STAMPS)/$(1) $(MACRO_LIB)
	@mkdir -p $(REPORTS)
	STAGE=$(1) CORNERS="$(6)" STAGE_DB=$(BUILD_DIR)/$(1).odb STAGE_DEF=$(BUILD_DIR)/$(1).def PREVIOUS_DB=$(2) \
	  SPEF=$(5) REPORT_DIR=$(REPORTS) HOLD_RECOVERY=$(HOLD_RECOVERY_$(1)) ECO_KEEP_CELLS=$(ECO_KEEP_CELLS_$(1)) \
	  $(LOGGED) $(LOGS)/$(1).log \
	  $(call layout,$(FLOW_DIR)/$(4))
endef

$(eval $(call late_stage,4_1_clock_tree,$(BUILD_DIR)/3_3_detail_place.odb,$(CLOCK_TRUNK_CELL) $(CLOCK_TRUNK_BUFFERS) $(CLOCK_TRUNK_WIDTH) $(CLOCK_TRUNK_SPACING) $(CLOCK_BUFFERS) $(CLOCK_MAX_SKEW) $(CLOCK_DELAY_CELL) $(CLOCK_ALIGN_OFFSET),clock_tree.tcl,,slow))
$(eval $(call late_stage,4_2_clock_repair,$(BUILD_DIR)/4_1_clock_tree.odb,$(HOLD_MARGIN) $(HOLD_UNCERTAINTY) $(HOLD_DELAY_CELLS) $(SETUP_MARGIN),cts_repair.tcl,,slow fast))
$(eval $(call late_stage,5_1_global_route,$(BUILD_DIR)/4_2_clock_repair.odb,$(HOLD_MARGIN) $(HOLD_UNCERTAINTY) $(HOLD_DELAY_CELLS) $(HOLD_RECOVERY_GUARD) $(SETUP_MARGIN) $(VT_RECOVERY_GUARD) $(ROUTE_LAYER_ADJUSTMENT),global_route.tcl,,slow fast))
$(eval $(call late_stage,5_2_detail_route,$(BUILD_DIR)/5_1_global_route.odb,$(FILL_CELLS),detail_route.tcl,,slow fast))
FINAL_STAGE ?= 7_1_ready_mask
# scripts that a late stage sources beside its own
LATE_INPUTS_5_3_eco = $(FLOW_DIR)/reroute.tcl
LATE_INPUTS_5_4_eco = $(FLOW_DIR)/reroute.tcl
LATE_INPUTS_6_2_eco = $(FLOW_DIR)/reroute.tcl
# two ECO rounds on the routed design: the first also recovers hold cells, the second repairs what its routing moved
HOLD_RECOVERY_5_3_eco = 1
HOLD_RECOVERY_5_4_eco = 0
$(eval $(call late_stage,5_3_eco,$(BUILD_DIR)/5_2_detail_route.odb,$(HOLD_MARGIN) $(HOLD_UNCERTAINTY) $(HOLD_DELAY_CELLS) $(HOLD_RECOVERY_GUARD_ROUTED) $(HOLD_CROSSING_EXTRA) $(SETUP_MARGIN) $(VT_RECOVERY_GUARD) $(FILL_CELLS) $(HOLD_RECOVERY_5_3_eco),eco.tcl,$(BUILD_DIR)/5_2_detail_route.spef,slow fast))
$(eval $(call late_stage,5_4_eco,$(BUILD_DIR)/5_3_eco.odb,$(HOLD_MARGIN) $(HOLD_UNCERTAINTY) $(HOLD_DELAY_CELLS) $(HOLD_CROSSING_EXTRA) $(SETUP_MARGIN) $(VT_RECOVERY_GUARD) $(FILL_CELLS) $(HOLD_RECOVERY_5_4_eco),eco.tcl,$(BUILD_DIR)/5_3_eco.spef,slow fast))

# Spare cells (specification, Spare cells) go into release 2.0's routed database, the base stage, with every cell of
# it locked: a plan of clusters from its DEF, then the spares placed, tied, clocked, stitched and routed, then ECO
# rounds that keep every base cell as it stands.
# The base is release 2.0's database as signed off, which the flow rebuilds byte for byte: a base DEF of other
# content stops the build, because spares on another layout would not be release 2.0 with spares.
BASE_STAGE = 5_4_eco
BASE_DEF_SHA256 ?= 29acb3a87c63526e4d8a3a33bf47ce5b882a6a1b09724e8cfa9e853b90db89d9
SPARE_PITCH ?= 15
SPARE_REACH ?= 15
SPARE_FIX_SHARE ?= 0.5
# farthest a spare may stand from its cluster's point; farthest a spare flip-flop may stand from the nearest pin of an
# ungated clock net before a clock buffer beside that pin drives it, and the cell; spare flip-flops on one clock net;
# farthest a spare flip-flop may stand from the driver of the chain net it cuts before a buffer beside that driver
# takes the chain (um)
SPARE_PLACE_REACH ?= 5
SPARE_CLOCK_REACH ?= 15
SPARE_LEAF_LIMIT ?= 2
SPARE_TAP_REACH ?= 3
SPARE_TAP_CELL ?= BUFx2_ASAP7_75t_L
SPARE_CLOCK_CELL ?= BUFx4_ASAP7_75t_SL
# farthest a spare flip-flop may stand from a pin of another spare's clock branch to share its buffer, the most
# spares on one branch and the largest span of a shared branch, width plus height (um)
SPARE_SHARE_REACH ?= 30
SPARE_SHARE_LIMIT ?= 3
SPARE_SHARE_SPAN ?= 60
# the spare flip-flops' clock arrival, with wires estimated from the placement, from this much before the earliest
# register of their clock to this much after the latest (ps); the delay cell for an early spare, the stronger cells
# for the buffer of a late one, and the rounds of the two
SPARE_CLOCK_EARLY ?= 5
SPARE_CLOCK_LATE ?= 30
SPARE_CLOCK_DELAY_CELL ?= BUFx2_ASAP7_75t_L
SPARE_CLOCK_CELLS ?= BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
SPARE_CLOCK_ROUNDS ?= 6
SPARE_PLAN = $(BUILD_DIR)/spare_plan.tsv
SPARE_SCAN_RECORD = $(FINAL_SCAN_RECORD)
export SPARE_PLAN SPARE_SCAN_RECORD SPARE_PLACE_REACH SPARE_CLOCK_REACH SPARE_LEAF_LIMIT SPARE_TAP_REACH SPARE_TAP_CELL \
  SPARE_CLOCK_CELL SPARE_SHARE_REACH SPARE_SHARE_LIMIT SPARE_SHARE_SPAN SPARE_CLOCK_EARLY SPARE_CLOCK_LATE SPARE_CLOCK_DELAY_CELL SPARE_CLOCK_CELLS SPARE_CLOCK_ROUNDS

$(STAMPS)/spare_plan: $(BUILD_DIR)/$(BASE_STAGE).odb FORCE
	@STAMP_SETTINGS="$(SPARE_PITCH) $(SPARE_REACH) $(SPARE_FIX_SHARE)" $(STAMP) $@ $(BUILD_DIR)/$(BASE_STAGE).def \
	  scripts/spare_plan.py scripts/unit_map.py

$(SPARE_PLAN): $(STAMPS)/spare_plan
	@echo "$(BASE_DEF_SHA256)  $(BUILD_DIR)/$(BASE_STAGE).def" | sha256sum --check --quiet || \
	  { echo "spares: $(BUILD_DIR)/$(BASE_STAGE).def is not release 2.0's routed database"; exit 1; }
	python3 scripts/spare_plan.py --def $(BUILD_DIR)/$(BASE_STAGE).def --lef $(PICTURE_LEFS) --pitch $(SPARE_PITCH) \
	  --reach $(SPARE_REACH) --fix-share $(SPARE_FIX_SHARE) --output $@

$(STAMPS)/6_1_spares: $(BUILD_DIR)/$(BASE_STAGE).odb $(SPARE_PLAN) FORCE
	@STAMP_SETTINGS="$(SCAN_CHAINS) $(SPARE_PLACE_REACH) $(SPARE_CLOCK_REACH) $(SPARE_LEAF_LIMIT) $(SPARE_TAP_REACH) $(SPARE_TAP_CELL) $(SPARE_CLOCK_CELL) $(SPARE_SHARE_REACH) $(SPARE_SHARE_LIMIT) $(SPARE_SHARE_SPAN) $(SPARE_CLOCK_EARLY) $(SPARE_CLOCK_LATE) $(SPARE_CLOCK_DELAY_CELL) $(SPARE_CLOCK_CELLS) $(SPARE_CLOCK_ROUNDS) $(CLK_PERIOD_PS) $(FILL_CELLS) $(PNR_DONT_USE) $(SLOW_LIBS)" $(STAMP) $@ \
	  $(FLOW_DIR)/corners.tcl $(FLOW_DIR)/layers.tcl $(FLOW_DIR)/spares.tcl $(FLOW_DIR)/reroute.tcl \
	  $(BUILD_DIR)/$(BASE_STAGE).odb $(SPARE_PLAN) $(FUNC_SDC) \
	  tools/tools.mk $(LAYOUT_HOOKS) $(MACRO_LIB)

$(BUILD_DIR)/6_1_spares.odb: $(STAMPS)/6_1_spares $(MACRO_LIB)
	@mkdir -p $(REPORTS)
	STAGE=6_1_spares CORNERS=slow STAGE_DB=$@ STAGE_DEF=$(BUILD_DIR)/6_1_spares.def \
	  PREVIOUS_DB=$(BUILD_DIR)/$(BASE_STAGE).odb REPORT_DIR=$(REPORTS) \
	  $(LOGGED) $(LOGS)/6_1_spares.log $(call layout,$(FLOW_DIR)/spares.tcl)

.PHONY: spares spare-table
spares: $(BUILD_DIR)/6_1_spares.odb

# an ECO round on the layout with spares, which keeps every cell of it and only adds buffers
HOLD_RECOVERY_6_2_eco = 0
ECO_KEEP_CELLS_6_2_eco = 1
$(eval $(call late_stage,6_2_eco,$(BUILD_DIR)/6_1_spares.odb,$(HOLD_MARGIN) $(HOLD_UNCERTAINTY) $(HOLD_DELAY_CELLS) $(HOLD_CROSSING_EXTRA) $(SETUP_MARGIN) $(FILL_CELLS) $(HOLD_RECOVERY_6_2_eco) $(ECO_KEEP_CELLS_6_2_eco),eco.tcl,$(BUILD_DIR)/6_1_spares.spef,slow fast))

# Release 2.2 masks the AXI readies with a latch on rst_n (Longspur-DFU Specification, section Resets), a change on
# release 2.1's routed database: the latch goes into a run of fill cells, two spare NOR2 gates are wired in, and no
# cell of release 2.1 moves. The start is release 2.1's routed database as signed off, which the flow rebuilds byte
# for byte, and a start of other content stops the build.
RELEASE_STAGE = 6_2_eco
# the latch's instance as synthesis names it from the patched RTL
READY_MASK_LATCH = u_axi_regs.u_reset_latch.u_latch
RELEASE_DEF_SHA256 ?= d855b7543311023d4a1c9d8461857b6cb0590538f9f1e01ae68449c0797b0c34
$(STAMPS)/7_1_ready_mask: $(BUILD_DIR)/$(RELEASE_STAGE).odb FORCE
	@STAMP_SETTINGS="$(PNR_DONT_USE) $(SLOW_LIBS) $(READY_MASK_LATCH) $(FILL_CELLS)" $(STAMP) $@ $(FLOW_DIR)/corners.tcl $(FLOW_DIR)/layers.tcl \
	  $(FLOW_DIR)/ready_mask.tcl $(FLOW_DIR)/reroute.tcl $(BUILD_DIR)/$(RELEASE_STAGE).odb tools/tools.mk $(LAYOUT_HOOKS) \
	  $(MACRO_LIB)

$(BUILD_DIR)/7_1_ready_mask.odb: $(STAMPS)/7_1_ready_mask $(MACRO_LIB)
	@echo "$(RELEASE_DEF_SHA256)  $(BUILD_DIR)/$(RELEASE_STAGE).def" | sha256sum --check --quiet || \
	  { echo "ready mask: $(BUILD_DIR)/$(RELEASE_STAGE).def is not release 2.1's routed database"; exit 1; }
	@mkdir -p $(REPORTS)
	STAGE=7_1_ready_mask CORNERS=slow STAGE_DB=$@ STAGE_DEF=$(BUILD_DIR)/7_1_ready_mask.def READY_MASK_LATCH=$(READY_MASK_LATCH) \
	  PREVIOUS_DB=$(BUILD_DIR)/$(RELEASE_STAGE).odb REPORT_DIR=$(REPORTS) \
	  $(LOGGED) $(LOGS)/7_1_ready_mask.log $(call layout,$(FLOW_DIR)/ready_mask.tcl)

# the spares as placed, and as they stand after the last ECO round, which may change none of them
SPARE_TABLE_PLACED = $(BUILD_DIR)/spare_cells_placed.txt
SPARE_TABLE = $(BUILD_DIR)/spare_cells.txt
spare_table = python3 scripts/spare_cells.py table --def $(1) --lef $(TECH_LEF) $(CELL_LEFS) --chains $(SCAN_CHAINS) \
  --reach $(SPARE_REACH) --synth-counts $(BUILD_DIR)/synth/synth_counts.txt --output $(2)
spare-table: $(SPARE_TABLE)

$(SPARE_TABLE_PLACED): $(BUILD_DIR)/6_1_spares.odb scripts/spare_cells.py scripts/scan_chains.py scripts/unit_map.py
	$(call spare_table,$(BUILD_DIR)/6_1_spares.def,$@)

$(SPARE_TABLE): $(BUILD_DIR)/$(FINAL_STAGE).odb $(SPARE_TABLE_PLACED)
	$(call spare_table,$(BUILD_DIR)/$(FINAL_STAGE).def,$@.next)
	python3 scripts/spare_cells.py compare $(SPARE_TABLE_PLACED) $@.next
	mv $@.next $@

.PHONY: clock-tree clock-repair global-route detail-route eco final clock-check clock-check-routed timing-routed bumps gds
clock-tree: $(BUILD_DIR)/4_1_clock_tree.odb
clock-repair: $(BUILD_DIR)/4_2_clock_repair.odb
global-route: $(BUILD_DIR)/5_1_global_route.odb
detail-route: $(BUILD_DIR)/5_2_detail_route.odb
eco: $(BUILD_DIR)/$(FINAL_STAGE).odb

# parasitics and timing of a routed stage, extracted in a session of its own
$(BUILD_DIR)/%.spef $(REPORTS)/timing_%_func.txt: $(BUILD_DIR)/%.odb $(FLOW_DIR)/routed_timing.tcl
	@mkdir -p $(REPORTS)
	MODE=func CORNERS="slow fast" REPORT_DB=$< SPEF=$(BUILD_DIR)/$*.spef SUMMARY=$(REPORTS)/timing_$*_func.txt \
	  $(LOGGED) $(LOGS)/timing_$*_func.log $(call layout,$(FLOW_DIR)/routed_timing.tcl)

$(REPORTS)/timing_%_shift.txt: $(BUILD_DIR)/%.odb $(FLOW_DIR)/routed_timing.tcl
	@mkdir -p $(REPORTS)
	MODE=shift CORNERS="slow fast" REPORT_DB=$< SUMMARY=$@ \
	  $(LOGGED) $(LOGS)/timing_$*_shift.log $(call layout,$(FLOW_DIR)/routed_timing.tcl)

timing-routed: $(REPORTS)/timing_$(FINAL_STAGE)_func.txt $(REPORTS)/timing_$(FINAL_STAGE)_shift.txt
	@cat $^

# the project's clock check: insertion and skew of the core clock, and port registers against the mean arrival within
# 5% of each grade's core period (Longspur-DFU Specification, section Clock tree), the tightest grade binding. The
# spare flip-flops of the layout's DEF must be sinks of their own clocks.
CLOCK_CHECK_LIMITS ?= --insertion-limit 350 --skew-limit 80 --port-window-percent 5
CLOCK_CHECK_GRADES = $(foreach grade,$(GRADES),$(grade)=$(CLK_PERIOD_PS_$(grade)))
CLOCK_CHECK_DEF_tree = $(BUILD_DIR)/4_1_clock_tree.def
CLOCK_CHECK_DEF_routed = $(BUILD_DIR)/final.def
clock-check: $(REPORTS)/clock_tree.txt
clock-check-routed: $(REPORTS)/clock_routed.txt
$(REPORTS)/clock_tree.txt: $(BUILD_DIR)/4_1_clock_tree.odb
$(REPORTS)/clock_routed.txt: $(BUILD_DIR)/final.def

$(REPORTS)/clock_tree_%.tsv: $(BUILD_DIR)/4_1_clock_tree.odb $(FLOW_DIR)/clock_report.tcl
	@mkdir -p $(REPORTS)
	REPORT_DB=$< CORNERS=$* PARASITICS=placement CLOCK_ARRIVALS=$@ \
	  $(LOGGED) $(LOGS)/clock_tree_$*.log $(call layout,$(FLOW_DIR)/clock_report.tcl)

$(REPORTS)/clock_routed_%.tsv: $(BUILD_DIR)/final.odb $(FLOW_DIR)/clock_report.tcl
	@mkdir -p $(REPORTS)
	REPORT_DB=$< CORNERS=$* PARASITICS=extracted CLOCK_ARRIVALS=$@ \
	  $(LOGGED) $(LOGS)/clock_routed_$*.log $(call layout,$(FLOW_DIR)/clock_report.tcl)

.PRECIOUS: $(REPORTS)/clock_tree_%.tsv $(REPORTS)/clock_routed_%.tsv
$(REPORTS)/clock_%.txt: $(REPORTS)/clock_%_slow.tsv $(REPORTS)/clock_%_fast.tsv scripts/clock_check.py
	python3 scripts/clock_check.py $(CLOCK_CHECK_LIMITS) --grades $(CLOCK_CHECK_GRADES) --def $(CLOCK_CHECK_DEF_$*) \
	  --lef $(TECH_LEF) $(CELL_LEFS) --spares '$(SCAN_SPARES)' --summary $@ --arrivals $(filter %.tsv,$^)

# clock nets, repeaters, gates and wire of the tree, the global route and the final layout, by clock and by side of
# the gates
CLOCK_WIRE_STAGES = 4_1_clock_tree 5_1_global_route
.PHONY: clock-wire clock-wire-final
clock-wire: $(foreach stage,$(CLOCK_WIRE_STAGES),$(REPORTS)/clock_wire_$(stage).txt)
clock-wire-final: $(REPORTS)/clock_wire_final.txt

$(REPORTS)/clock_wire_%.txt: $(BUILD_DIR)/%.odb scripts/clock_wire.py scripts/unit_map.py
	@mkdir -p $(REPORTS)
	python3 scripts/clock_wire.py --def $(BUILD_DIR)/$*.def --lef $(PICTURE_LEFS) --clock clk --clock aclk --output $@

# hold cells of the final layout by the path they serve, against the specification's target for release 1.2
HOLD_CELL_LIMIT ?= 1000
.PHONY: hold-cells
hold-cells: $(REPORTS)/hold_cells.txt

$(REPORTS)/hold_cells.txt: $(BUILD_DIR)/final.def scripts/hold_cells.py scripts/unit_map.py
	@mkdir -p $(REPORTS)
	python3 scripts/hold_cells.py --def $< --lef $(PICTURE_LEFS) --output $(REPORTS)/hold_cells.tsv \
	  --limit $(HOLD_CELL_LIMIT) > $@.next || { cat $@.next; rm -f $@.next; exit 1; }
	mv $@.next $@
	@cat $@

# final layout: the last stage's database and DEF, the GDS merged from the kit's cell layouts
CELL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
final: $(BUILD_DIR)/final.def $(BUILD_DIR)/final.gds

$(BUILD_DIR)/final.odb: $(BUILD_DIR)/$(FINAL_STAGE).odb $(SPARE_TABLE)
	cp $< $@

$(BUILD_DIR)/final.def: $(BUILD_DIR)/final.odb
	cp $(BUILD_DIR)/$(FINAL_STAGE).def $@

gds: $(BUILD_DIR)/final.gds
$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.def scripts/merge_gds.py
	$(LOGGED) $(LOGS)/gds.log $(PYTHON_EXE) scripts/merge_gds.py --def $< --lef $(TECH_LEF) $(CELL_LEFS) \
	  --gds $(CELL_GDS) --black-box 'fakeregfile_*' --top $(DESIGN_TOP) --output $@
	@tail -n 3 $(LOGS)/gds.log

# sign-off's feed points at the bump sites, from the final outline and its M9 straps
BUMP_SOURCES ?= signoff/dfu_bumps.toml
bumps: $(BUMP_SOURCES)
$(BUMP_SOURCES): $(BUILD_DIR)/final.def scripts/bump_sources.py
	python3 scripts/bump_sources.py --def $< --pitch $(BUMP_PITCH) --pad 16 --output $@

# hand-off views of the block: layout, abstract, timing of both modes at both corners, netlist, parasitics and
# constraints, the functional ones at each grade's period. make handoff-update commits the text views and a manifest
# of the others in handoff/.
HANDOFF_DIR = $(BUILD_DIR)/handoff
HANDOFF_RAW_DIR = $(BUILD_DIR)/handoff_raw
HANDOFF_CHECK_DIR = $(BUILD_DIR)/handoff_check
HANDOFF_COMMITTED = handoff
HANDOFF_MODES = func shift
HANDOFF_CORNERS = slow fast
HANDOFF_HEADER = generated by make handoff from the final layout and copied here by make handoff-update, do not edit
HANDOFF_LIBS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(DESIGN)_$(mode)_$(corner).lib))
HANDOFF_SDCS = $(foreach grade,$(GRADES),$(DESIGN)_func_$(grade).sdc) $(DESIGN)_shift.sdc
HANDOFF_TEXT = $(DESIGN).lef $(HANDOFF_SDCS) $(HANDOFF_LIBS)
HANDOFF_LARGE = $(DESIGN).gds $(DESIGN).v $(DESIGN).spef
MODE_SDC_func = $(FUNC_SDC)
MODE_SDC_shift = $(SHIFT_SDC)
HANDOFF_SDC_INPUTS = $(BUILD_DIR)/final.odb $(HANDOFF_RAW_DIR)/$(DESIGN).spef $(FLOW_DIR)/handoff.tcl
export HANDOFF_RAW_DIR
.PRECIOUS: $(HANDOFF_RAW_DIR)/$(DESIGN)_func_%.sdc $(BUILD_DIR)/handoff_view_%.sdc
.PHONY: handoff handoff-update handoff-check handoff-check-committed handoff-wrapper
handoff: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_TEXT) $(HANDOFF_LARGE) $(DESIGN).manifest)
	@ls -l $^

$(HANDOFF_DIR)/$(DESIGN).gds: $(BUILD_DIR)/final.gds scripts/handoff_view.py
	@mkdir -p $(HANDOFF_DIR)
	python3 scripts/handoff_view.py --kind gds $< $@

$(HANDOFF_RAW_DIR)/$(DESIGN).lef $(HANDOFF_RAW_DIR)/$(DESIGN).v $(HANDOFF_RAW_DIR)/$(DESIGN).spef &: \
  $(BUILD_DIR)/final.odb $(FLOW_DIR)/handoff.tcl
	@mkdir -p $(HANDOFF_RAW_DIR)
	HANDOFF_PART=views CORNERS=slow REPORT_DB=$< $(LOGGED) $(LOGS)/handoff_views.log $(call layout,$(FLOW_DIR)/handoff.tcl)

$(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN).spef: $(HANDOFF_DIR)/%: $(HANDOFF_RAW_DIR)/%
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN).lef: $(HANDOFF_RAW_DIR)/$(DESIGN).lef scripts/handoff_view.py
	@mkdir -p $(HANDOFF_DIR)
	python3 scripts/handoff_view.py --kind lef --header "$(HANDOFF_HEADER)" $< $@

$(HANDOFF_RAW_DIR)/$(DESIGN)_func_%.sdc: $(HANDOFF_SDC_INPUTS) $(FUNC_SDC)
	CLK_PERIOD_PS=$(CLK_PERIOD_PS_$*) HANDOFF_PART=constraints MODE_SDC=$(FUNC_SDC) VIEW=$@ CORNERS=slow REPORT_DB=$< \
	  $(LOGGED) $(LOGS)/handoff_func_$*_sdc.log $(call layout,$(FLOW_DIR)/handoff.tcl)

$(HANDOFF_RAW_DIR)/$(DESIGN)_shift.sdc: $(HANDOFF_SDC_INPUTS) $(SHIFT_SDC)
	HANDOFF_PART=constraints MODE_SDC=$(SHIFT_SDC) VIEW=$@ CORNERS=slow REPORT_DB=$< \
	  $(LOGGED) $(LOGS)/handoff_shift_sdc.log $(call layout,$(FLOW_DIR)/handoff.tcl)

$(HANDOFF_DIR)/$(DESIGN)_%.sdc: $(HANDOFF_RAW_DIR)/$(DESIGN)_%.sdc scripts/handoff_view.py
	python3 scripts/handoff_view.py --kind sdc --header "$(HANDOFF_HEADER)" $< $@

# the top's own drivers are in its timing, so the timing views are written without set_driving_cell. The functional
# views are written at the layout grade's period and serve both grades, because no arc depends on the period.
$(BUILD_DIR)/handoff_view_func.sdc: $(FUNC_SDC)
$(BUILD_DIR)/handoff_view_shift.sdc: $(SHIFT_SDC)
$(BUILD_DIR)/handoff_view_%.sdc:
	grep -v '^set_driving_cell' $(MODE_SDC_$*) > $@

define handoff_liberty
$(HANDOFF_RAW_DIR)/$(DESIGN)_$(1)_$(2).lib $(HANDOFF_RAW_DIR)/$(DESIGN)_$(1)_$(2).figures &: $(BUILD_DIR)/final.odb \
  $(HANDOFF_RAW_DIR)/$(DESIGN).spef $(BUILD_DIR)/handoff_view_$(1).sdc $(FLOW_DIR)/handoff.tcl
	HANDOFF_PART=liberty MODE=$(1) CORNERS=$(2) VIEW=$(HANDOFF_RAW_DIR)/$(DESIGN)_$(1)_$(2).lib \
	  VIEW_LIBRARY=$(DESIGN)_$(1)_$(2) VIEW_FIGURES=$(HANDOFF_RAW_DIR)/$(DESIGN)_$(1)_$(2).figures \
	  VIEW_SDC=$(BUILD_DIR)/handoff_view_$(1).sdc REPORT_DB=$(BUILD_DIR)/final.odb \
	  $(LOGGED) $(LOGS)/handoff_$(1)_$(2).log $(call layout,$(FLOW_DIR)/handoff.tcl)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_liberty,$(mode),$(corner)))))

$(HANDOFF_DIR)/$(DESIGN)_%.lib: $(HANDOFF_RAW_DIR)/$(DESIGN)_%.lib scripts/handoff_view.py
	python3 scripts/handoff_view.py --kind liberty --header "$(HANDOFF_HEADER)" \
	  --figures $(HANDOFF_RAW_DIR)/$(DESIGN)_$*.figures $< $@

$(HANDOFF_DIR)/$(DESIGN).manifest: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_LARGE)) scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py --header "$(HANDOFF_HEADER)" --target handoff --output $@ $(filter-out %.py,$^)

# the committed copies; the check's flat figures go along, so that CI can time the committed views against them
handoff-update: handoff scan-chains $(HANDOFF_CHECK_DIR)/flat_slack.txt $(SPARE_TABLE)
	@mkdir -p $(HANDOFF_COMMITTED)
	cp $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_TEXT) $(DESIGN).manifest) $(SCAN_DESCRIPTION) $(HANDOFF_COMMITTED)/
	cp $(SPARE_TABLE) $(HANDOFF_COMMITTED)/$(DESIGN)_spare_cells.txt
	cp $(HANDOFF_CHECK_DIR)/flat_slack.txt $(HANDOFF_COMMITTED)/$(DESIGN)_flat_slack.txt

# the hand-off check, on the views as the top reads them. HANDOFF_FAULT=lib-arc, lef-pin, lef-pin-edge or sdc-period
# runs it on a damaged copy of the views, which must fail.
HANDOFF_FLAT_HEADER = generated by make handoff-check from the netlist and parasitics and copied here by make handoff-update, do not edit
HANDOFF_FAULT ?=
# the frozen core with its 1.08 um margin on each side
HANDOFF_DIE ?= 144.396 97.200
HANDOFF_WRAPPER = tests/handoff/$(DESIGN)_wrapper.v
HANDOFF_CHECK = scripts/handoff_check.py --design $(DESIGN) --die $(HANDOFF_DIE) --signoff-config $(SIGNOFF_CONFIG) \
  --grades $(foreach grade,$(GRADES),$(grade)=$(CLK_PERIOD_PS_$(grade))) \
  --wrapper $(HANDOFF_WRAPPER) --wrapper-sdc-dir tests/handoff --timing-script tests/handoff/wrapper_timing.tcl \
  --slow-libs $(SLOW_LIBS) --fast-libs $(FAST_LIBS) --jobs $(THREADS) --borrowing reset
# a damaged copy of the views goes into a folder of its own, beside the work of the clean check
handoff_work = $(if $(HANDOFF_FAULT),$(1)/fault-$(HANDOFF_FAULT),$(1))
handoff_views = $(if $(HANDOFF_FAULT),$(2)/fault-$(HANDOFF_FAULT)/views,$(1))
plant_handoff_fault = $(if $(HANDOFF_FAULT),rm -rf $(2)/fault-$(HANDOFF_FAULT)/views && \
  mkdir -p $(2)/fault-$(HANDOFF_FAULT)/views && cp $(addprefix $(1)/,$(HANDOFF_TEXT)) $(2)/fault-$(HANDOFF_FAULT)/views/ && \
  python3 tests/handoff/plant_fault.py $(HANDOFF_FAULT) $(2)/fault-$(HANDOFF_FAULT)/views)

handoff-check: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_TEXT) $(HANDOFF_LARGE)) $(BUILD_DIR)/final.def $(MACRO_LIB)
	@mkdir -p $(call handoff_work,$(HANDOFF_CHECK_DIR))
	$(call plant_handoff_fault,$(HANDOFF_DIR),$(HANDOFF_CHECK_DIR))
	$(PYTHON_EXE) $(HANDOFF_CHECK) --views $(call handoff_views,$(HANDOFF_DIR),$(HANDOFF_CHECK_DIR)) \
	  --gds $(HANDOFF_DIR)/$(DESIGN).gds --def $(BUILD_DIR)/final.def \
	  --netlist $(HANDOFF_DIR)/$(DESIGN).v --spef $(HANDOFF_DIR)/$(DESIGN).spef \
	  $(if $(HANDOFF_FAULT),,--flat-out $(HANDOFF_CHECK_DIR)/flat_slack.txt --flat-header "$(HANDOFF_FLAT_HEADER)") \
	  --work $(call handoff_work,$(HANDOFF_CHECK_DIR)) --table $(call handoff_work,$(HANDOFF_CHECK_DIR))/table.txt

$(HANDOFF_CHECK_DIR)/flat_slack.txt: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_TEXT) $(HANDOFF_LARGE)) scripts/handoff_check.py \
  $(HANDOFF_WRAPPER) $(wildcard tests/handoff/wrapper_*)
	$(MAKE) handoff-check HANDOFF_FAULT=

# the part that needs no layout, on the committed views and flat figures, for continuous integration
handoff-check-committed: $(MACRO_LIB)
	@mkdir -p $(call handoff_work,$(HANDOFF_CHECK_DIR)-committed)
	$(call plant_handoff_fault,$(HANDOFF_COMMITTED),$(HANDOFF_CHECK_DIR)-committed)
	python3 $(HANDOFF_CHECK) --views $(call handoff_views,$(HANDOFF_COMMITTED),$(HANDOFF_CHECK_DIR)-committed) \
	  --flat-reference $(HANDOFF_COMMITTED)/$(DESIGN)_flat_slack.txt --work $(call handoff_work,$(HANDOFF_CHECK_DIR)-committed) \
	  --table $(call handoff_work,$(HANDOFF_CHECK_DIR)-committed)/table.txt

# the clock arrival of the timing views, split along the clock paths to the earliest and the latest register at each
# corner. CLOCK_ARRIVAL_AGAINST names another layout's clock_arrival_slow.tsv and clock_arrival_fast.tsv to compare with.
CLOCK_ARRIVAL_AGAINST ?=
.PHONY: clock-arrival
clock-arrival: $(REPORTS)/clock_arrival.txt

$(REPORTS)/clock_arrival_%.tsv: $(BUILD_DIR)/final.odb $(HANDOFF_RAW_DIR)/$(DESIGN).spef $(BUILD_DIR)/handoff_view_func.sdc \
  $(FLOW_DIR)/clock_arrival.tcl
	@mkdir -p $(REPORTS)
	REPORT_DB=$< CORNERS=$* VIEW_SDC=$(BUILD_DIR)/handoff_view_func.sdc CLOCK_ARRIVAL=$@ \
	  $(LOGGED) $(LOGS)/clock_arrival_$*.log $(call layout,$(FLOW_DIR)/clock_arrival.tcl)

$(REPORTS)/clock_arrival.txt: $(REPORTS)/clock_arrival_slow.tsv $(REPORTS)/clock_arrival_fast.tsv scripts/clock_arrival.py \
  $(CLOCK_ARRIVAL_AGAINST)
	python3 scripts/clock_arrival.py $(filter $(REPORTS)/%.tsv,$^) $(if $(CLOCK_ARRIVAL_AGAINST),--against $(CLOCK_ARRIVAL_AGAINST)) \
	  --stages --output $@ > /dev/null

# the wrapper follows the ports of the committed abstract
handoff-wrapper:
	python3 scripts/handoff_wrapper.py --lef $(HANDOFF_COMMITTED)/$(DESIGN).lef --output $(HANDOFF_WRAPPER) \
	  --header "generated by make handoff-wrapper from the committed abstract, do not edit"

# the constraints, macros and supplies of the placed design, one mode at a time
check-placed: $(REPORTS)/check_placed_func.log $(REPORTS)/check_placed_shift.log

$(REPORTS)/check_placed_%.log: $(BUILD_DIR)/3_3_detail_place.odb flow/check_placed.tcl FORCE
	@mkdir -p $(REPORTS)
	MODE=$* MODE_SDC=$(if $(filter func,$*),$(FUNC_SDC),$(SHIFT_SDC)) PREVIOUS_DB=$(BUILD_DIR)/3_3_detail_place.odb \
	  $(LOGGED) $@ $(call layout,$(FLOW_DIR)/check_placed.tcl)
	@python3 scripts/check_placed_log.py $@

# reference model and its vectors
model-test:
	python3 model/test_model.py

# the testbench under the simulator, every run
BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join(a.split("=",1)[1] for a in json.load(open("design.json"))["bench"]["plusargs"]))')
bench: $(foreach run,$(BENCH_RUNS),$(BUILD_DIR)/bench/$(run).log)

$(BUILD_DIR)/bench/%.log: FORCE
	@mkdir -p $(dir $@)
	$(call simulate_rtl,dfu_tb,$(RTL_MODELS) $(RTL_FILES) tb/dfu_tb.sv,+test=$* +period_ns=$(GRADE_PERIOD_NS)) > $@ 2>&1 \
	  || { tail -n 5 $@; exit 1; }
	@tail -n 1 $@ | grep -qx 'BENCH PASS' || { tail -n 5 $@; exit 1; }
	@echo "bench $*: BENCH PASS"

# the RTL authors' unit benches, with their own vector files
UNIT_BENCHES = dpd regfile axi_regs addpath mul round checker port_check
UNIT_DIR = $(BUILD_DIR)/unit
UNIT_SRC ?= tests/unit
UNIT_VECTORS = $(UNIT_DIR)/vectors/round_vectors.hex
UNIT_VECTORS_addpath = $(UNIT_DIR)/vectors/addpath.txt
unit: $(foreach bench,$(UNIT_BENCHES),$(UNIT_DIR)/$(bench).log)

unit-vectors:
	python3 tests/unit/round_vectors.py --out $(UNIT_DIR)/vectors
	python3 tests/unit/dfu_addpath_vectors.py $(UNIT_VECTORS_addpath)

$(UNIT_DIR)/%.log: FORCE | unit-vectors
	$(call simulate_unit,dfu_$*_tb,$(UNIT_SRC) $(UNIT_DIR)/vectors,$(RTL_MODELS) $(RTL_FILES) $(UNIT_SRC)/dfu_$*_tb.sv,\
	  +vectors=$(or $(UNIT_VECTORS_$*),$(UNIT_VECTORS))) > $@ 2>&1 || { tail -n 5 $@; exit 1; }
	@grep -qx 'UNIT PASS' $@ && ! grep -q 'UNIT FAIL' $@ || { tail -n 5 $@; exit 1; }
	@echo "unit $*: UNIT PASS"

# sign-off's function checks, and its early check of the placed design
SIGNOFF_JOBS ?= 12
signoff-function: $(ECO_DESIGNS)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function

# the documents parse as reStructuredText
DOCS = $(wildcard doc/*.rst) tools/README.rst $(wildcard runs/*.rst)
docs:
	@for file in $(DOCS); do python3 -m docutils --halt=2 $$file /dev/null || exit 1; done
	@echo "docs: $(words $(DOCS)) files parse"

# the pins of the final layout in the form of the committed pins file, which the frozen check of sign-off starts from;
# make signoff proves the two equal
FROZEN_PINS_HEADER = generated by make pins-update from the final layout of release 1.0, whose pins and macros every release keeps, do not edit
.PHONY: pins-update
$(BUILD_DIR)/frozen_pins.def: $(BUILD_DIR)/final.def scripts/release_pins.py
	python3 scripts/release_pins.py $< --header "$(FROZEN_PINS_HEADER)" --macro "fakeregfile_*" --output $@

pins-update: $(BUILD_DIR)/frozen_pins.def
	cp $< $(FROZEN_PINS_DEF)

# what continuous integration runs on every landing: the documents, the design through placement with its own checks,
# the patched copy's unit benches, bench, equivalence proof, reset check and comparison with release 2.1's RTL,
# sign-off's function checks and its early check under both grades, and the lock. The function checks spend most of
# their time compiling the bench on four cores and set CI's length, so they start first and the rest runs beside them
# at a lower priority, so that it takes the cores that the compiler leaves. make keeps going after a failure and shows
# each target's output whole when it ends.
CI_JOBS ?= 4
CI_TARGETS = docs place $(addprefix early-,$(SIGNOFF_NAMES)) model-test eco-ci check-placed equivalence \
  check-floorplan scan-shift slvt-share scan-capture handoff-check-committed release-lockstep \
  eco-release-lockstep equivalence-release
CI_FUNCTION_LOG = build/signoff/function.log
ci:
	@mkdir -p build/signoff
	$(MAKE) eco-source
	$(MAKE) signoff-function > $(CI_FUNCTION_LOG) 2>&1 & checks=$$!; \
	nice -n 10 $(MAKE) -k -j $(CI_JOBS) --output-sync=target $(CI_TARGETS); flow=$$?; \
	wait $$checks; function=$$?; \
	cat $(CI_FUNCTION_LOG); \
	test $$flow -eq 0 && test $$function -eq 0

# the whole sign-off from a clean checkout: every layout stage to GDS with its ECO stage, the hand-off views, the
# command itself and the project's own checks on the final layout
# --record writes the run's figures to runs/signoff.csv, for a run whose figures are to be committed
SIGNOFF_FLAGS ?=
.PHONY: layout
layout:
	$(MAKE) eco-synth
	$(MAKE) gds handoff handoff-check scan-chains timing-routed clock-check-routed check-floorplan check-floorplan-final \
	  reset-x hold-cells $(BUILD_DIR)/frozen_pins.def
	$(MAKE) scan-shift-final scan-capture slvt-share PLACED_DEF=$(BUILD_DIR)/final.def CHECKS_DIR=$(BUILD_DIR)/checks-final

# both grades' configurations on the one layout, side by side; SIGNOFF_NAMES=dfu_1080 runs one. --record writes the
# figures of each configuration under its own name, and two runs that write runs/signoff.csv at once could lose a row,
# so a record run takes one configuration at a time
SIGNOFF_NAMES ?= dfu dfu_1080
SIGNOFF_SIDE_BY_SIDE = $(if $(findstring --record,$(SIGNOFF_FLAGS)),1,$(words $(SIGNOFF_NAMES)))
.PHONY: $(addprefix signoff-,$(SIGNOFF_NAMES))
signoff: layout
	@mkdir -p build/signoff
	$(MAKE) -j $(SIGNOFF_SIDE_BY_SIDE) $(addprefix signoff-,$(SIGNOFF_NAMES))

$(addprefix signoff-,$(SIGNOFF_NAMES)): signoff-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --out build/signoff/$* $(SIGNOFF_FLAGS) > build/signoff/$*.log 2>&1; \
	  status=$$?; cat build/signoff/$*.log; exit $$status

# sign-off's early check of the placed DEF under one configuration
EARLY_JOBS ?= $(THREADS)
.PHONY: $(addprefix early-,$(SIGNOFF_NAMES))
$(addprefix early-,$(SIGNOFF_NAMES)): early-%: $(BUILD_DIR)/3_3_detail_place.odb $(ECO_DESIGNS)
	@mkdir -p build/signoff
	signoff run signoff/$*.toml --early $(BUILD_DIR)/3_3_detail_place.def -j $(EARLY_JOBS) --out build/signoff/$*.early

# what a register at the arready port buffer, loaded at every clk edge, would read in the timing sessions of a sign-off
# run of the 1.08 GHz grade (mode func, SS setup and FF hold), clocked from leaves at three depths of the tree and with
# the present or an SLVT port buffer; the leaves are those of release 2.2's layout
WHATIF_RUN ?= build/signoff/dfu_1080
WHATIF_LEAVES ?= clknet_leaf_72_clk clknet_leaf_42_clk clknet_leaf_8_clk
WHATIF_BUFFERS ?= keep BUFx2_ASAP7_75t_SL
.PHONY: ready-register-whatif
ready-register-whatif:
	@mkdir -p $(REPORTS)
	scripts/ready_register_whatif.sh $(WHATIF_RUN) "$(WHATIF_LEAVES)" "$(WHATIF_BUFFERS)" > $(REPORTS)/ready_register_whatif.txt.next
	mv $(REPORTS)/ready_register_whatif.txt.next $(REPORTS)/ready_register_whatif.txt
	@cat $(REPORTS)/ready_register_whatif.txt

# setup endpoints of a sign-off run by unit and path class at one mode and corner, failing and under the margin (ps)
PATH_CLASSES_RUN ?= build/signoff/dfu_1080
PATH_CLASSES_MODE ?= func
PATH_CLASSES_CORNER ?= SS
PATH_CLASSES_MARGIN ?= 30
PATH_CLASSES_NAME = $(notdir $(patsubst %/,%,$(PATH_CLASSES_RUN)))
PATH_CLASSES_OUT = $(REPORTS)/path_classes_$(PATH_CLASSES_NAME).txt
.PHONY: path-classes
path-classes:
	@mkdir -p $(REPORTS)
	python3 scripts/path_classes.py $(PATH_CLASSES_RUN) --mode $(PATH_CLASSES_MODE) --corner $(PATH_CLASSES_CORNER) \
	  --margin $(PATH_CLASSES_MARGIN) --list > $(PATH_CLASSES_OUT).next || { cat $(PATH_CLASSES_OUT).next; rm -f $(PATH_CLASSES_OUT).next; exit 1; }
	mv $(PATH_CLASSES_OUT).next $(PATH_CLASSES_OUT)
	@sed -n '/^endpoint list/q;p' $(PATH_CLASSES_OUT)

# the worst setup paths of a final layout in mode func at the grade's period, on the slow corner's wires as that
# sign-off run extracted them: the path to each of the run's worst endpoints at SS, with sign-off's slack beside the
# router's; WORST_PATHS_LAYOUT_DIR points it at the final layout of another build folder
WORST_PATHS_COUNT ?= 20
WORST_PATHS_LAYOUT_DIR ?= $(BUILD_DIR)
WORST_PATHS_OUT = $(REPORTS)/worst_paths_$(PATH_CLASSES_NAME)
.PHONY: worst-paths
worst-paths: $(MACRO_LIB)
	@mkdir -p $(REPORTS)
	python3 scripts/path_classes.py $(PATH_CLASSES_RUN) --corner SS --endpoints $(WORST_PATHS_OUT).endpoints \
	  --count $(WORST_PATHS_COUNT) > $(WORST_PATHS_OUT)_signoff.txt || { cat $(WORST_PATHS_OUT)_signoff.txt; exit 1; }
	CORNERS=slow CLK_PERIOD_PS=$(CLK_PERIOD_PS_$(GRADE)) REPORT_DB=$(WORST_PATHS_LAYOUT_DIR)/final.odb \
	  SPEF=$(PATH_CLASSES_RUN)/parasitics/SS.spef WORST_PATHS_ENDPOINTS=$(WORST_PATHS_OUT).endpoints \
	  WORST_PATHS_OUT=$(WORST_PATHS_OUT) $(LOGGED) $(LOGS)/worst_paths_$(PATH_CLASSES_NAME).log \
	  $(call layout,$(FLOW_DIR)/worst_paths.tcl)
	python3 scripts/path_classes.py $(PATH_CLASSES_RUN) --corner SS --paths $(WORST_PATHS_OUT).tsv \
	  > $(WORST_PATHS_OUT)_signoff.txt || { cat $(WORST_PATHS_OUT)_signoff.txt; exit 1; }
	@cat $(WORST_PATHS_OUT).txt
	@sed -n '/^worst paths of the router/,$$p' $(WORST_PATHS_OUT)_signoff.txt

# power of a routed layout at the typical corner in mode func, with the activity of the bench's workload run on its
# final netlist; POWER_LAYOUT_DIR points it at the final layout of another build folder
POWER_LAYOUT_DIR ?= $(BUILD_DIR)
# each grade but the layout's has its own folder and reports, with the suffix _GRADE
POWER_SUFFIX = $(if $(filter $(LAYOUT_GRADE),$(GRADE)),,_$(GRADE))
POWER_DIR = $(BUILD_DIR)/power$(POWER_SUFFIX)
POWER_ACTIVITY ?= $(POWER_DIR)/activity.saif
POWER_SCOPE ?= dfu_tb/dut/core
POWER_TEST ?= workload
POWER_PERIOD_NS ?= $(GRADE_PERIOD_NS)
# each register file macro at the specification's figure for the grade (Longspur-DFU Specification, sections Power grid
# and Speed grades)
POWER_MACRO_MW ?= $(MACRO_MW_$(GRADE))
POWER_UNANNOTATED_PCT ?= 1
TYPICAL_CELL_LIBS = $(foreach kind,SIMPLE AO OA INVBUF,$(foreach vt,LVT SLVT RVT,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(kind)_$(vt)_TT_nldm_2*.lib.gz))) \
  $(foreach vt,LVT SLVT RVT,$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)
.PHONY: power-breakdown
power-breakdown: $(REPORTS)/power_breakdown$(POWER_SUFFIX).txt

# this tree's own final layout is built first, another folder's is taken as it stands
POWER_LAYOUT_BUILT = $(if $(filter $(BUILD_DIR),$(POWER_LAYOUT_DIR)),$(BUILD_DIR)/final.def $(BUILD_DIR)/final.odb)
$(STAMPS)/power_netlist$(POWER_SUFFIX) $(STAMPS)/power_analysis$(POWER_SUFFIX): $(POWER_LAYOUT_BUILT)

$(STAMPS)/power_netlist$(POWER_SUFFIX): FORCE
	@STAMP_SETTINGS="$(POWER_LAYOUT_DIR)" $(STAMP) $@ $(POWER_LAYOUT_DIR)/final.def scripts/def_netlist.tcl

$(POWER_DIR)/$(DESIGN)_final.v: $(STAMPS)/power_netlist$(POWER_SUFFIX)
	@mkdir -p $(POWER_DIR)
	NETLIST_LEFS="$(TECH_LEF) $(CELL_LEFS)" NETLIST_DEF=$(POWER_LAYOUT_DIR)/final.def NETLIST_OUT=$@ \
	  $(LOGGED) $(LOGS)/power_netlist$(POWER_SUFFIX).log $(call layout,scripts/def_netlist.tcl)

$(POWER_DIR)/simulation.f: $(POWER_DIR)/$(DESIGN)_final.v scripts/power_breakdown.py scripts/cell_models.py $(MACRO_MODELS)
	python3 scripts/power_breakdown.py prepare --netlist $< --top $(DESIGN_TOP) --hold scan_en scan_in scan_out \
	  --instance $(notdir $(POWER_SCOPE)) --out-netlist $(POWER_DIR)/$(DESIGN)_routed.v \
	  --wrapper $(POWER_DIR)/$(DESIGN)_wrapper.v --kit $(CELL_MODEL_DIR) --model $(MACRO_MODELS) --bench tb/dfu_tb.sv \
	  --filelist $@

# the file list names the netlist and models by path, so their content goes into the stamp too
$(STAMPS)/power_simulation$(POWER_SUFFIX): $(POWER_DIR)/simulation.f FORCE
	@STAMP_SETTINGS="$(POWER_TEST) $(POWER_PERIOD_NS) $(POWER_SCOPE)" $(STAMP) $@ $< $(shell cat $< 2>/dev/null) \
	  $(MACRO_MODELS) tools/sim.mk

# the bench must pass on the netlist, or its activity is not the workload's
$(POWER_DIR)/simulation.log: $(STAMPS)/power_simulation$(POWER_SUFFIX)
	$(call simulate_trace,dfu_tb,$(POWER_DIR)/simulation.f,$(POWER_DIR)/activity.saif,$(subst /,.,$(POWER_SCOPE)),\
	  +test=$(POWER_TEST) +period_ns=$(POWER_PERIOD_NS)) > $@ 2>&1 || { tail -n 5 $@; exit 1; }
	@tail -n 1 $@ | grep -qx 'BENCH PASS' || { tail -n 5 $@; exit 1; }

# POWER_ACTIVITY may name the activity of another run, so the analysis follows the content of the file it reads
$(STAMPS)/power_analysis$(POWER_SUFFIX): $(POWER_DIR)/simulation.log $(MACRO_LIB) FORCE
	@STAMP_SETTINGS="$(POWER_SCOPE) $(TYPICAL_CELL_LIBS) $(CLK_PERIOD_PS_$(GRADE))" $(STAMP) $@ $(POWER_ACTIVITY) $(POWER_LAYOUT_DIR)/final.odb \
	  $(FLOW_DIR)/power_breakdown.tcl $(FLOW_DIR)/corners.tcl $(MACRO_LIB) $(FUNC_SDC)

$(POWER_DIR)/tables/instances.tsv: $(STAMPS)/power_analysis$(POWER_SUFFIX)
	rm -f $(REPORTS)/power_breakdown$(POWER_SUFFIX).txt $(REPORTS)/power_gates$(POWER_SUFFIX).tsv
	CLK_PERIOD_PS=$(CLK_PERIOD_PS_$(GRADE)) CORNERS=typical TYPICAL_LIBS="$(TYPICAL_CELL_LIBS) $(MACRO_LIB)" POWER_DB=$(POWER_LAYOUT_DIR)/final.odb \
	  POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_SCOPE=$(POWER_SCOPE) POWER_TABLES=$(dir $@) \
	  $(LOGGED) $(LOGS)/power_analysis$(POWER_SUFFIX).log $(call layout,$(FLOW_DIR)/power_breakdown.tcl)

$(REPORTS)/power_breakdown$(POWER_SUFFIX).txt $(REPORTS)/power_gates$(POWER_SUFFIX).tsv &: $(POWER_DIR)/tables/instances.tsv scripts/power_breakdown.py
	@mkdir -p $(REPORTS)
	python3 scripts/power_breakdown.py report --design $(DESIGN) --tables $(dir $<) --activity $(POWER_ACTIVITY) \
	  --scope $(POWER_SCOPE) --macro-mw $(POWER_MACRO_MW) --unannotated-limit $(POWER_UNANNOTATED_PCT) \
	  --output $(REPORTS)/power_breakdown$(POWER_SUFFIX).txt --gates $(REPORTS)/power_gates$(POWER_SUFFIX).tsv

# enable duty of register slices of the gates that are open in most cycles, counted by a monitor beside the bench's
# workload run on the RTL, and the clock power of each slice in the power tables of SLICE_POWER_DIR's final layout
SLICE_POWER_DIR ?= $(BUILD_DIR)
SLICE_LAYOUT_NAME ?= this tree's final layout
SLICE_TABLES = $(SLICE_POWER_DIR)/power/tables
SLICE_DIR = $(BUILD_DIR)/gate_slices
SLICE_MONITOR = tests/power/gate_slices_monitor.sv
.PHONY: gate-slices
gate-slices: $(REPORTS)/gate_slices.txt

$(SLICE_DIR)/workload.log: FORCE
	@mkdir -p $(dir $@)
	$(call simulate_rtl,dfu_tb gate_slices_monitor,$(RTL_MODELS) $(RTL_FILES) tb/dfu_tb.sv $(SLICE_MONITOR),\
	  +test=workload +period_ns=$(GRADE_PERIOD_NS)) > $@ 2>&1 || { tail -n 5 $@; exit 1; }

$(REPORTS)/gate_slices.txt $(REPORTS)/gate_slices.tsv &: $(SLICE_DIR)/workload.log $(SLICE_POWER_DIR)/reports/power_gates.tsv \
  $(SLICE_TABLES)/instances.tsv scripts/gate_slices.py scripts/power_breakdown.py
	@mkdir -p $(REPORTS)
	rm -f $(REPORTS)/gate_slices.txt $(REPORTS)/gate_slices.tsv
	python3 scripts/gate_slices.py --monitor $< --tables $(SLICE_TABLES) --gates $(SLICE_POWER_DIR)/reports/power_gates.tsv \
	  --layout-name "$(SLICE_LAYOUT_NAME)" --output $(REPORTS)/gate_slices.tsv --text $(REPORTS)/gate_slices.txt
