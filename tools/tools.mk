# Command lines of synthesis (gatesyn), layout (laypnr), simulation (poppy)
# and equivalence (eqcheck); the Makefile names only what is defined here.

SYNTHESIS_VERSION := $(shell gatesyn --version 2>/dev/null)
LAYOUT_VERSION := $(shell laypnr --version 2>/dev/null)
EQUIVALENCE_VERSION := $(shell eqcheck --version 2>/dev/null)
TOOL_VERSIONS := $(SYNTHESIS_VERSION) / $(LAYOUT_VERSION) / $(EQUIVALENCE_VERSION)

# $(call synthesize,LOG), with TOP OUT SDC RTL BLACKBOX in the environment
synthesize = gatesyn tools/synth.tcl > $(1) 2>&1

# $(call layout,SCRIPT,LOG): the stage scripts call laypnr's own commands only
# through the procs of layout_hooks.tcl
layout = LAYOUT_HOOKS=tools/layout_hooks.tcl laypnr -exit -no_splash -threads $(THREADS) $(1) > $(2) 2>&1

# $(call equivalence,TOP,NETLIST,STAGES,WORK,RTL,LOG)
equivalence = tools/equivalence.sh $(1) $(2) $(3) $(4) $(5) > $(6) 2>&1

# Tools that a build cannot go without
REQUIRED_TOOLS := gatesyn laypnr eqcheck poppy

# laypnr's summary lines that make prints after a stage: the global route's
# use of the adjusted capacity, and the detailed route's and each repair
# round's outcome
ROUTE_CAPACITY_MESSAGE := GRT-9010
ROUTE_REPAIR_MESSAGES := DRT-9905|RCX-091[01]

# laypnr's lines that the stage figures take, by kind: the global route's
# overflow, the timing of the route and of each repair round, and the wiring
# check
STAGE_MARKERS := --marker overflow=GRT-9010 --marker 'repair=RCX-091[0-2]' --marker wiring=DRT-9905
