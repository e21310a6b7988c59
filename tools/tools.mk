# synthesis: gatesyn, by the script beside this file
SYNTH_TOOL := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_EFFORT ?= medium
synthesize = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# layout: laypnr, on the OpenROAD scripts in flow/
PNR_TOOL := laypnr
layout = $(PNR_TOOL) -exit -no_init -no_splash -threads $(THREADS) $(1)

# equivalence: eqcheck against a reference that gatesyn writes from the RTL
EQ_WALL_SECONDS ?= 3600
reference = $(SYNTH_TOOL) ref --top $(DESIGN_TOP) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) --threads $(THREADS) \
  --findings $(1).findings -o $(1) $(RTL_FILES)
EQUIVALENCE_SCRIPT := tools/eqcheck.sh
equivalence = $(EQUIVALENCE_SCRIPT)

# the target under the tool's own name
.PHONY: eqcheck
eqcheck: equivalence

# layout hooks: the router's own commands, which the scripts in flow/ call by proc
LAYOUT_HOOKS := tools/layout_hooks.tcl
export LAYOUT_HOOKS
