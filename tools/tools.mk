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
reference_of = $(SYNTH_TOOL) ref --top $(DESIGN_TOP) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) --threads $(THREADS) \
  --findings $(1).findings -o $(1) $(2)
reference = $(call reference_of,$(1),$(RTL_FILES))
EQUIVALENCE_SCRIPT := tools/eqcheck.sh
equivalence = $(EQUIVALENCE_SCRIPT)

# equivalence with the RTL of a release: mode reset, from the state that both resets leave
RELEASE_EQ_WALL_SECONDS ?= 1800
RELEASE_RESET_CYCLES ?= 4
equivalence_release = env EQ_MODE=reset EQ_RESET_CYCLES=$(RELEASE_RESET_CYCLES) EQ_WALL_SECONDS=$(RELEASE_EQ_WALL_SECONDS) \
  EQ_GOLDEN_NAME="the RTL of $(RELEASE_GOLDEN) at its ports from reset" $(EQUIVALENCE_SCRIPT)

# the target under the tool's own name
.PHONY: eqcheck
eqcheck: equivalence

# layout hooks: the router's own commands, which the scripts in flow/ call by proc
LAYOUT_HOOKS := tools/layout_hooks.tcl
export LAYOUT_HOOKS
