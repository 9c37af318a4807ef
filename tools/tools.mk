# ------------------------------------------------------------------------------
# tools.mk  Tool names for synthesis, equivalence, simulation and layout
# ------------------------------------------------------------------------------

# Synthesis
SYNTH            ?= gatesyn
SYNTH_SCRIPT     ?= tools/synth.tcl

# Equivalence
EQCHECK          ?= eqcheck
EQCHECK_SCRIPT   ?= tools/eqcheck.tcl
TCLSH            ?= tclsh

# Simulation
SIMULATOR        ?= poppy

# Layout flow, which takes OpenROAD's commands and variables
export OPENROAD_EXE ?= $(shell command -v laypnr)

# Commands the root Makefile runs
RUN_SYNTHESIS   = $(SYNTH) $(SYNTH_SCRIPT)
RUN_EQUIVALENCE = SYNTH=$(SYNTH) EQCHECK=$(EQCHECK) $(TCLSH) $(EQCHECK_SCRIPT)
