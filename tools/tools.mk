# Tool commands

# Synthesis, stopping on any guess such as an SDC name that matches nothing.
# SYNTH_ALLOW lists codes that stay warnings (comma-separated), for trial runs only.
SYNTH_THREADS ?= 8
SYNTH_ALLOW ?=
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = gatesyn --no-guess $(if $(SYNTH_ALLOW),--allow $(SYNTH_ALLOW)) --run-record $(BUILD)/synth/$(1).run.json $(SYNTH_SCRIPT) $(1)

# Build the flat netlist, then count cells by unit in a build that keeps the modules
SYNTH = $(call SYNTH_RUN,netlist) && $(call SYNTH_RUN,units)

# Reference for the equivalence check
SYNTH_REF = gatesyn ref

# Place and route, one script a stage, exiting at its end
NUM_CORES ?= 4
PNR_VERSION := $(shell laypnr --version 2>/dev/null)
PNR = laypnr -no_init -no_splash -exit -threads $(NUM_CORES)

# Simulation, four-state, compiled and run in one call
SIM = poppy sim

# Equivalence from a job file
EQUIV = eqcheck --config

# Equivalence of a netlist with the RTL: reference, job file and proof
EQUIVALENCE = tools/equiv.sh

# Equivalence of two revisions' RTL, register for register
RTL_EQUIVALENCE = tools/rtl_equiv.sh

# Workload activity of a netlist for the power report: simulator build, workload run, SAIF
ACTIVITY_VERSION := $(shell verilator --version 2>/dev/null)
WORKLOAD_ACTIVITY = tools/workload_activity.sh

# Router options that OpenROAD lacks, for the layout scripts
export LAYOUT_HOOKS := $(CURDIR)/tools/layout_hooks.tcl
