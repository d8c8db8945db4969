# Lubango-SIMD: synthesis and layout of the lane_pair partition, the top's
# synthesis, and the checks that CI runs. Tool command lines are in tools/.

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

# Thread counts are set here, not taken from the environment, so that a
# shell's THREADS never reaches the stages and their keys.
THREADS := 4
export THREADS

include flow/asap7.mk
include tools/tools.mk

json_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
# Speed grade
#
# The 900 MHz grade builds in build/ from constraints/ and the settings under
# flow/. GRADE=1ghz builds the 1 GHz grade in build/1ghz/ from
# constraints/1ghz/, with the settings of flow/1ghz/ read after the 900 MHz
# ones. Both grades' tops come from the patched copy of the sources
# (flow/source.mk).
GRADE :=
ifeq ($(GRADE),)
BUILD := build
SDC_DIR := constraints
GRADE_NAME :=
GRADE_SDC :=
unexport GRADE_SETTINGS
else
BUILD := build/$(GRADE)
SDC_DIR := constraints/$(GRADE)
GRADE_NAME := _$(GRADE)
GRADE_SDC := $(SDC_DIR)/period.sdc
export GRADE_SETTINGS := flow/$(GRADE)
endif

include flow/source.mk

LANE_PAIR_RTL := $(call json_files,designs/lane_pair.json)
TOP_RTL = $(if $(wildcard $(PATCHED_SRC)/design.json),$(call json_files,$(PATCHED_SRC)/design.json))
TOP_SYNTH_INPUTS := $(PATCHED_SRC)/design.json

LP := $(BUILD)/lane_pair
TOP := $(BUILD)/simd_array
LP_SDC := $(SDC_DIR)/lane_pair.sdc
LP_SDC_FILES := $(LP_SDC) $(GRADE_SDC)
LP_SETTINGS := flow/lane_pair/settings.tcl $(if $(GRADE),$(GRADE_SETTINGS)/lane_pair/settings.tcl)
# The grade's synthesis and layout read its flow SDC, which adds to the
# shared file what only they need (constraints/1ghz/simd_array_flow.sdc).
TOP_MAIN_SDC := $(SDC_DIR)/simd_array.sdc
TOP_SYNTH_SDC := $(if $(GRADE),$(SDC_DIR)/simd_array_flow.sdc,$(TOP_MAIN_SDC))
TOP_SDC := $(TOP_MAIN_SDC) $(SDC_DIR)/simd_array_crossings.sdc $(GRADE_SDC) $(filter-out $(TOP_MAIN_SDC),$(TOP_SYNTH_SDC))
TOP_SETTINGS := flow/simd_array/settings.tcl $(if $(GRADE),$(GRADE_SETTINGS)/simd_array/settings.tcl)
LP_RUN := build/signoff/lane_pair$(GRADE_NAME)
TOP_RUN ?= build/signoff/simd_array$(GRADE_NAME)
FLOW_COMMON := flow/kit.tcl flow/strict_sdc.tcl flow/checks.tcl flow/asap7.mk tools/tools.mk tools/layout_hooks.tcl

.PHONY: all signoff pictures lane_pair synth floorplan place simd_array image check-floorplan check-floorplan-bad \
        equivalence early unit test-flow tools-present ci clean stage-figures \
        stage-figures-compare stage-figures-bad FORCE

all: lane_pair
lane_pair: $(LP)/3_place.odb
synth: $(LP)/1_synth.v
floorplan: $(LP)/2_floorplan.odb
place: $(LP)/3_place.odb
simd_array: $(TOP)/1_synth.v

# Stage keys
#
# A stage runs again only when the content of one of its inputs changes. Its
# key holds the hashes of the inputs and the settings given, and is rewritten
# only when they differ, so make compares the key's date with the stage's
# output and never looks at the inputs' dates.
define stage_key
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(1)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call timed,NAME,COMMAND): runs a stage and notes its wall time
timed = SECONDS=0; $(2); echo "$(1) $$SECONDS s" >> $(@D)/times.txt

# lane_pair synthesis
$(LP)/1_synth.key: $(LANE_PAIR_RTL) $(LP_SDC_FILES) tools/synth.tcl flow/asap7.mk tools/tools.mk FORCE
	$(call stage_key,$(TOOL_VERSIONS) $(DONT_USE))

$(LP)/1_synth.v: $(LP)/1_synth.key
	$(call timed,synth,TOP=lane_pair OUT=$(LP)/1_synth SDC=$(LP_SDC) RTL="$(LANE_PAIR_RTL)" BLACKBOX= \
	  $(call synthesize,$(LP)/1_synth.log))

# lane_pair floorplan: SRAM columns, rows and taps, power grid, pins, scan swap
$(LP)/2_floorplan.key: $(LP)/1_synth.v $(LP_SDC_FILES) $(LP_SETTINGS) flow/lane_pair/floorplan.tcl \
                       flow/scan_swap.tcl $(FLOW_COMMON) FORCE
	$(call stage_key,$(TOOL_VERSIONS) $(THREADS))

$(LP)/2_floorplan.odb: $(LP)/2_floorplan.key
	$(call timed,floorplan,NETLIST=$(LP)/1_synth.v SDC=$(LP_SDC) OUT=$(LP)/2_floorplan \
	  $(call layout,flow/lane_pair/floorplan.tcl,$(LP)/2_floorplan.log))

# lane_pair placement: global placement, scan chains, repair, legal placement
$(LP)/3_place.key: $(LP)/2_floorplan.odb $(LP_SDC_FILES) $(LP_SETTINGS) flow/lane_pair/place.tcl \
                   flow/lane_pair/report.tcl flow/scan_stitch.tcl $(FLOW_COMMON) FORCE
	$(call stage_key,$(TOOL_VERSIONS) $(THREADS))

$(LP)/3_place.odb: $(LP)/3_place.key
	$(call timed,place,FLOORPLAN=$(LP)/2_floorplan.odb SDC=$(LP_SDC) OUT=$(LP)/3_place \
	  $(call layout,flow/lane_pair/place.tcl,$(LP)/3_place.log))
	@grep '^figure' $(LP)/3_place.log

$(LP)/2_floorplan.def: $(LP)/2_floorplan.odb
$(LP)/3_place.def $(LP)/3_place.v: $(LP)/3_place.odb

# simd_array synthesis, with the partition as a box
$(TOP)/1_synth.key: $(TOP_SYNTH_INPUTS) $(TOP_SDC) tools/synth.tcl \
                    flow/asap7.mk tools/tools.mk FORCE
	$(call stage_key,$(TOOL_VERSIONS) $(DONT_USE) $(shell cat $(TOP_RTL) | sha256sum))

$(TOP)/1_synth.v: $(TOP)/1_synth.key
	$(call timed,synth,TOP=simd_array OUT=$(TOP)/1_synth SDC=$(TOP_SYNTH_SDC) RTL="$(TOP_RTL)" BLACKBOX=lane_pair \
	  $(call synthesize,$(TOP)/1_synth.log))

# The grade's design files for sign-off: the partition's bench and the top
# from the patched copy, the core clock at the grade's period
GRADE_DESIGNS := $(BUILD)/designs/lane_pair.json $(BUILD)/designs/simd_array.json

.PHONY: grade-designs
grade-designs: $(GRADE_DESIGNS)

$(BUILD)/designs/lane_pair.json: designs/lane_pair.json $(GRADE_SDC) scripts/grade_design.py $(PATCHED_SRC)/design.json
	@test -n "$(GRADE)" || { echo "grade-designs: name the grade, as GRADE=1ghz"; exit 1; }
	@mkdir -p $(@D)
	python3 scripts/grade_design.py $< $@ --period-sdc $(GRADE_SDC) --bench-prefix $(PATCHED_SRC)/

$(BUILD)/designs/simd_array.json: $(PATCHED_SRC)/design.json $(GRADE_SDC) scripts/grade_design.py
	@test -n "$(GRADE)" || { echo "grade-designs: name the grade, as GRADE=1ghz"; exit 1; }
	@mkdir -p $(@D)
	python3 scripts/grade_design.py $< $@ --period-sdc $(GRADE_SDC)

# Picture of the placed partition
image: $(LP)/3_place.png
$(LP)/3_place.png: $(LP)/3_place.def flow/image.tcl
	DEF=$< IMAGE=$@ IMAGE_RESOLUTION=0.08 QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/image.tcl > $(LP)/3_place_image.log 2>&1

# Floorplan and scan targets of the placed partition, and the check seen
# failing on a floorplan that breaks them
check-floorplan: $(LP)/2_floorplan.def $(LP)/3_place.def
	FLOORPLAN_DEF=$(LP)/2_floorplan.def PLACED_DEF=$(LP)/3_place.def \
	  openroad -exit -no_splash scripts/check_floorplan.tcl 2>&1 | tee $(LP)/check_floorplan.log

check-floorplan-bad:
	@mkdir -p build/tests
	@if FLOORPLAN_DEF=tests/cases/bad_floorplan.def PLACED_DEF=tests/cases/bad_floorplan.def \
	    openroad -exit -no_splash scripts/check_floorplan.tcl > build/tests/bad_floorplan.log 2>&1; then \
	  echo "check_floorplan passed a floorplan that breaks the targets"; exit 1; fi
	@grep -E '^(FAIL|floorplan check)' build/tests/bad_floorplan.log
	@echo "check_floorplan refused tests/cases/bad_floorplan.def, as it must"

# Equivalence of the placed netlist with the RTL
equivalence: $(LP)/equivalence.pass
$(LP)/equivalence.key: $(LP)/3_place.v $(LP)/1_synth.v $(LANE_PAIR_RTL) tools/equivalence.sh tools/tools.mk FORCE
	$(call stage_key,$(TOOL_VERSIONS))

$(LP)/equivalence.pass: $(LP)/equivalence.key
	$(call timed,equivalence,$(call equivalence,lane_pair,$(LP)/3_place.v,$(LP)/1_synth_stages,$(LP)/equivalence,$(LANE_PAIR_RTL),$(LP)/equivalence.log))
	touch $@

# Sign-off: constraints and taps before routing, and the design and bench.
# The top's early run takes the partition as its RTL ports unless
# EARLY_PARTITION_VIEWS names a folder with its routed views.
EARLY_PARTITION_VIEWS ?= $(LP)/unrouted

early: $(LP)/3_place.def $(TOP)/1_synth.v $(if $(GRADE),$(GRADE_DESIGNS))
	signoff run signoff/lane_pair$(GRADE_NAME).toml --early $(LP)/3_place.def --out build/signoff/early_lane_pair$(GRADE_NAME)
	signoff run signoff/simd_array$(GRADE_NAME).toml --early $(TOP)/1_synth.v -D lane_pair_views=$(EARLY_PARTITION_VIEWS) \
	  --out build/signoff/early_simd_array$(GRADE_NAME)

# The reference model's self-test; the unit tests and the latency bench run
# on the patched copy (flow/source.mk)
UNIT_TESTS := fp issue io ctrl lane

unit: source-unit
	python3 model/test_model.py
	python3 model/gen_cases.py --check

# Tests of the flow's own scripts that need no build
test-flow:
	tclsh tests/flow/view_constraints_test.tcl
	tclsh tests/flow/router_report_test.tcl

# A tool that is missing stops the build before anything runs.
tools-present:
	@for tool in $(REQUIRED_TOOLS) openroad signoff python3 tclsh; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

ci: tools-present
	$(MAKE) source-design
	$(MAKE) unit
	$(MAKE) test-flow
	$(MAKE) lane_pair
	$(MAKE) equivalence
	$(MAKE) early
	$(MAKE) GRADE=1ghz early
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-bad
	$(MAKE) top-bumps-bad

clean:
	rm -rf $(LP) $(TOP) build/tests

FORCE:

# Every level from the checkout to GDS, the sign-off command at each level and
# the project's own checks
signoff:
	SIGNOFF_ARGS='$(SIGNOFF_ARGS)' bash scripts/signoff_all.sh

# Figures of every stage of both levels (build/stage_figures.tsv), and their
# comparison with another build folder or table, which fails on any
# difference: make stage-figures-compare OTHER=../other/build
STAGE_FIGURES = python3 scripts/stage_figures.py $(STAGE_MARKERS)

stage-figures:
	$(STAGE_FIGURES) table build build/stage_figures.tsv

stage-figures-compare:
	@test -n "$(OTHER)" || { echo "stage-figures-compare: name the other build as OTHER=FOLDER or OTHER=TABLE"; exit 1; }
	$(STAGE_FIGURES) compare build $(OTHER)

# The comparison seen failing on two copies of this build: one whose top
# route log gives 1 ps less setup slack, one whose partition clock-tree log
# lacks its hold figure. The copies link every other file.
BAD_FIGURES := build/tests/stage_figures

stage-figures-bad:
	@rm -rf $(BAD_FIGURES)
	@for copy in changed missing; do for level in lane_pair simd_array; do \
	  mkdir -p $(BAD_FIGURES)/$$copy/$$level; ln -s $(abspath build/$$level)/* $(BAD_FIGURES)/$$copy/$$level/; \
	done; done
	@rm $(BAD_FIGURES)/changed/simd_array/5_route.log
	@awk '$$1 == "figure" && $$2 == "setup_wns_ps" { $$3 = $$3 - 1 } { print }' $(TOP)/5_route.log \
	  > $(BAD_FIGURES)/changed/simd_array/5_route.log
	@rm $(BAD_FIGURES)/missing/lane_pair/4_cts.log
	@grep -v '^figure hold_wns_ps' $(LP)/4_cts.log > $(BAD_FIGURES)/missing/lane_pair/4_cts.log
	@if $(STAGE_FIGURES) compare build $(BAD_FIGURES)/changed > $(BAD_FIGURES)/changed.log 2>&1; then \
	  echo "stage-figures passed a build whose setup slack differs"; exit 1; fi
	@grep -E '^(!=|FAIL)' $(BAD_FIGURES)/changed.log
	@if $(STAGE_FIGURES) table $(BAD_FIGURES)/missing > $(BAD_FIGURES)/missing.log 2>&1; then \
	  echo "stage-figures passed a build without a hold figure"; exit 1; fi
	@grep '^FAIL' $(BAD_FIGURES)/missing.log
	@echo "stage-figures refused a changed and a missing figure, as it must"

# Small layout picture of the routed partition for the documents
pictures: doc/images/lane_pair.png
doc/images/lane_pair.png: $(LP)/6_final.def flow/image.tcl
	DEF=$< IMAGE=$@ IMAGE_RESOLUTION=0.2 QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/image.tcl > $(LP)/picture.log 2>&1

# Back end of the partition and the top level
include flow/backend.mk
include flow/top.mk
include flow/checks.mk

# The hand-off views and their checks
include flow/handoff.mk
