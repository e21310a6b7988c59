# simulation: poppy, four-state, compiled and run in one call
SIM_TOOL := poppy
SIM_THREADS ?= 4
SIM_SEED ?= 1
SIM_BUILD_THREADS ?= $(SIM_THREADS)

# $(1) top module, $(2) file list; netlists run on the kit's cell models without their specify blocks
simulate = $(SIM_TOOL) sim --threads $(SIM_THREADS) --build-threads $(SIM_BUILD_THREADS) --seed $(SIM_SEED) --timescale 1ns/1ps -nospecify --top $(1) -f $(2)

# $(1) top modules, $(2) source files, $(3) plusargs; the RTL and the testbench, four-state
simulate_rtl = $(SIM_TOOL) sim --threads $(SIM_THREADS) --build-threads $(SIM_BUILD_THREADS) --seed $(SIM_SEED) $(addprefix --top ,$(1)) $(2) $(3)

# $(1) top module, $(2) include folders, $(3) source files, $(4) plusargs; a unit bench on one thread
simulate_unit = $(SIM_TOOL) sim --threads 1 --build-threads 1 --seed $(SIM_SEED) --top $(1) $(addprefix -I ,$(2)) $(3) $(4)

# $(1) top module, $(2) file list, $(3) SAIF file, $(4) instance path of the traced scope, $(5) plusargs; a netlist run
# that writes the switching activity of one scope
simulate_trace = $(call simulate,$(1),$(2)) --activity $(3) --activity-scope $(4) $(5)
