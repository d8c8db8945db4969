# Hand-off views of both levels, the checks that they must pass, and the top's
# own timing views and abstract. Included by the Makefile after flow/top.mk.

LP_SIGNOFF := $(LP_RUN)
# Each grade hands off its own top and partition, the 1 GHz grade in a
# folder of its own.
HANDOFF := build/handoff$(if $(GRADE),/$(GRADE))
HANDOFF_TOP := $(TOP)
TOP_SIGNOFF := $(TOP_RUN)
HANDOFF_FLAT_TIMING := top-flat-timing

.PHONY: handoff handoff-files handoff-abstracts handoff-liberty top-views handoff-abstract-bad handoff-liberty-bad \
        handoff-liberty-writer handoff-side-arcs handoff-slew-coupling

top-views: $(HANDOFF_TOP)/simd_array_ss.lib $(HANDOFF_TOP)/simd_array_tt.lib $(HANDOFF_TOP)/simd_array_ff.lib $(HANDOFF_TOP)/simd_array.lef

# The hand-off reads what sign-off judged: its extraction and the constraints
# as it read them.
$(LP_SIGNOFF)/% $(TOP_SIGNOFF)/%:
	@echo "handoff: no $@; make signoff runs the sign-off command at both levels first"; exit 1

# Top views, one corner a session, as for the partition: from the constraints
# without their driving cell, on the sign-off extraction, with the
# partition's view of the same corner. The slow session also writes the LEF
# abstract.
$(HANDOFF_TOP)/views.sdc: $(TOP_MAIN_SDC)
	grep -v '^set_driving_cell' $< > $@

TOP_VIEW_INPUTS := $(HANDOFF_TOP)/6_final.odb $(TOP_SIGNOFF)/parasitics/SS.spef $(HANDOFF_TOP)/views.sdc $(filter-out $(TOP_MAIN_SDC),$(TOP_SDC)) \
  flow/simd_array/views.tcl flow/view_constraints.tcl $(TOP_SETTINGS) flow/simd_array/constraints.tcl $(FLOW_COMMON) \
  flow/handoff.mk
TOP_VIEW_RUN = FINAL=$(HANDOFF_TOP)/6_final.odb SPEF=$(TOP_SIGNOFF)/parasitics/SS.spef SDC=$(HANDOFF_TOP)/views.sdc

$(HANDOFF_TOP)/views_ss.key: $(TOP_VIEW_INPUTS) $(LP)/lane_pair_ss.lib FORCE
	$(call stage_key,$(TOOL_VERSIONS) $(THREADS))

$(HANDOFF_TOP)/views_tt.key: $(TOP_VIEW_INPUTS) $(LP)/lane_pair_tt.lib FORCE
	$(call stage_key,$(TOOL_VERSIONS) $(THREADS))

$(HANDOFF_TOP)/views_ff.key: $(TOP_VIEW_INPUTS) $(LP)/lane_pair_ff.lib FORCE
	$(call stage_key,$(TOOL_VERSIONS) $(THREADS))

$(HANDOFF_TOP)/simd_array_ss.lib $(HANDOFF_TOP)/simd_array.lef &: $(HANDOFF_TOP)/views_ss.key
	$(call timed,views_ss,$(TOP_VIEW_RUN) CORNER=slow PARTITION_LIB=$(LP)/lane_pair_ss.lib OUT=$(HANDOFF_TOP)/simd_array_ss.lib \
	  ABSTRACT=$(HANDOFF_TOP)/simd_array.lef $(call layout,flow/simd_array/views.tcl,$(HANDOFF_TOP)/views_ss.log))
	@grep '^abstract' $(HANDOFF_TOP)/views_ss.log

$(HANDOFF_TOP)/simd_array_tt.lib: $(HANDOFF_TOP)/views_tt.key
	$(call timed,views_tt,$(TOP_VIEW_RUN) CORNER=typical PARTITION_LIB=$(LP)/lane_pair_tt.lib OUT=$@ \
	  $(call layout,flow/simd_array/views.tcl,$(HANDOFF_TOP)/views_tt.log))

$(HANDOFF_TOP)/simd_array_ff.lib: $(HANDOFF_TOP)/views_ff.key
	$(call timed,views_ff,$(TOP_VIEW_RUN) CORNER=fast PARTITION_LIB=$(LP)/lane_pair_ff.lib OUT=$@ \
	  $(call layout,flow/simd_array/views.tcl,$(HANDOFF_TOP)/views_ff.log))

# Hand-off files: TARGET=SOURCE, each level in its own folder
HANDOFF_FILES := \
  lane_pair/lane_pair.gds=$(LP)/6_final.gds \
  lane_pair/lane_pair.lef=$(LP)/lane_pair.lef \
  lane_pair/lane_pair_ss.lib=$(LP)/lane_pair_ss.lib \
  lane_pair/lane_pair_tt.lib=$(LP)/lane_pair_tt.lib \
  lane_pair/lane_pair_ff.lib=$(LP)/lane_pair_ff.lib \
  lane_pair/lane_pair.v=$(LP)/6_final.v \
  lane_pair/lane_pair_func.sdc=$(LP_SIGNOFF)/timing/func/SS/effective.sdc \
  lane_pair/lane_pair_shift.sdc=$(LP_SIGNOFF)/timing/shift/SS/effective.sdc \
  simd_array/simd_array.gds=$(HANDOFF_TOP)/6_final.gds \
  simd_array/simd_array.lef=$(HANDOFF_TOP)/simd_array.lef \
  simd_array/simd_array_ss.lib=$(HANDOFF_TOP)/simd_array_ss.lib \
  simd_array/simd_array_tt.lib=$(HANDOFF_TOP)/simd_array_tt.lib \
  simd_array/simd_array_ff.lib=$(HANDOFF_TOP)/simd_array_ff.lib \
  simd_array/simd_array.v=$(HANDOFF_TOP)/6_final.v \
  simd_array/simd_array_func.sdc=$(TOP_SIGNOFF)/timing/func/SS/effective.sdc \
  simd_array/simd_array_shift.sdc=$(TOP_SIGNOFF)/timing/shift/SS/effective.sdc

handoff_target = $(HANDOFF)/$(firstword $(subst =, ,$(1)))
handoff_source = $(lastword $(subst =, ,$(1)))
HANDOFF_TARGETS := $(foreach pair,$(HANDOFF_FILES),$(call handoff_target,$(pair)))

define handoff_copy
$(call handoff_target,$(1)): $(call handoff_source,$(1))
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach pair,$(HANDOFF_FILES),$(eval $(call handoff_copy,$(pair))))

# The kit's extraction rules have one corner, so sign-off's SS, TT and FF
# extractions must be the same file, and one SPEF goes out for all three.
define handoff_spef
$(HANDOFF)/$(1)/$(1).spef: $(2)/parasitics/SS.spef $(2)/parasitics/TT.spef $(2)/parasitics/FF.spef
	@for spef in $$(filter-out $$<,$$^); do cmp -s $$< $$$$spef || \
	  { echo "handoff: $$$$spef differs from $$<, so each corner needs its own SPEF"; exit 1; }; done
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(eval $(call handoff_spef,lane_pair,$(LP_SIGNOFF)))
$(eval $(call handoff_spef,simd_array,$(TOP_SIGNOFF)))
HANDOFF_TARGETS += $(HANDOFF)/lane_pair/lane_pair.spef $(HANDOFF)/simd_array/simd_array.spef

# Every file present and not empty
handoff-files: $(HANDOFF_TARGETS)
	@for file in $(HANDOFF_TARGETS); do test -s $$file || { echo "FAIL handoff: $$file is empty"; exit 1; }; done
	@echo "PASS handoff: $(words $(HANDOFF_TARGETS)) files in $(HANDOFF)"

# Each abstract held to its level's final DEF, the top's pins on the notch's
# edge. The sign-off command's own abstract check serves drawn cells on other
# kits only, so this one stands in.
CHECKS_HANDOFF := $(HANDOFF)/checks

handoff-abstracts: $(HANDOFF)/lane_pair/lane_pair.lef $(HANDOFF)/simd_array/simd_array.lef $(LP)/6_final.def $(HANDOFF_TOP)/6_final.def
	@mkdir -p $(CHECKS_HANDOFF)
	@status=0; \
	python3 scripts/check_abstract.py $(HANDOFF)/lane_pair/lane_pair.lef $(LP)/6_final.def \
	  > $(CHECKS_HANDOFF)/abstract_lane_pair.log || status=1; \
	python3 scripts/check_abstract.py $(HANDOFF)/simd_array/simd_array.lef $(HANDOFF_TOP)/6_final.def --pins-on notch \
	  > $(CHECKS_HANDOFF)/abstract_simd_array.log || status=1; \
	grep -h -E '^(PASS|FAIL)' $(CHECKS_HANDOFF)/abstract_lane_pair.log $(CHECKS_HANDOFF)/abstract_simd_array.log | head -20; \
	exit $$status

# The top's abstract with its obstructions over the bounding box, notch and all
handoff-abstract-bad: $(HANDOFF)/simd_array/simd_array.lef $(HANDOFF_TOP)/6_final.def
	@mkdir -p $(CHECKS_HANDOFF)
	awk '/^  SIZE/ { right = $$2 } /^  OBS/ { obs = 1 } obs && /RECT  0 0 / { $$4 = right } { print }' $< > $(CHECKS_HANDOFF)/bad_simd_array.lef
	@if python3 scripts/check_abstract.py $(CHECKS_HANDOFF)/bad_simd_array.lef $(HANDOFF_TOP)/6_final.def --pins-on notch \
	    > $(CHECKS_HANDOFF)/abstract_bad.log; then \
	  cat $(CHECKS_HANDOFF)/abstract_bad.log; echo "check_abstract passed obstructions over the notch"; exit 1; fi
	@grep -m 3 -E '^FAIL' $(CHECKS_HANDOFF)/abstract_bad.log
	@echo "check_abstract refused the top's abstract with the notch obstructed, as it must"

# The top's Liberty views read back in the timer: the slack of a few ports'
# paths through the views against flat timing of the same paths
LIBERTY_TOLERANCE_PS := 5
LIBERTY_CORNERS := slow typical fast
LIBERTY_VIEWS = slow $(1)/simd_array_ss.lib typical $(1)/simd_array_tt.lib fast $(1)/simd_array_ff.lib
LIBERTY_VIEW_RUN = TOP_SDC="$(TOP_SDC)" SIDE=view CORNERS="$(LIBERTY_CORNERS)" TECH_LEF=$(TECH_LEF) ABSTRACT=$(HANDOFF)/simd_array/simd_array.lef \
  NETLIST=$(HANDOFF)/simd_array/simd_array.v FLAT=$(CHECKS_HANDOFF)/liberty_flat.txt TOLERANCE=$(LIBERTY_TOLERANCE_PS)

$(CHECKS_HANDOFF)/liberty_flat.txt: $(TOP_SIGNOFF)/layout/final.v $(LP_SIGNOFF)/layout/final.v $(TOP_SIGNOFF)/parasitics/SS.spef \
                                    $(LP_SIGNOFF)/parasitics/SS.spef scripts/liberty_arcs.tcl flow/simd_array/flat_design.tcl \
                                    $(TOP_SDC)
	@mkdir -p $(@D)
	TOP_SDC="$(TOP_SDC)" SIDE=flat CORNERS="$(LIBERTY_CORNERS)" TOP_RUN=$(TOP_SIGNOFF) PARTITION_RUN=$(LP_SIGNOFF) OUT=$@ \
	  $(call layout,scripts/liberty_arcs.tcl,$(CHECKS_HANDOFF)/liberty_flat.log)

handoff-liberty: $(CHECKS_HANDOFF)/liberty_flat.txt $(HANDOFF)/simd_array/simd_array_ss.lib $(HANDOFF)/simd_array/simd_array_tt.lib \
                 $(HANDOFF)/simd_array/simd_array_ff.lib $(HANDOFF)/simd_array/simd_array.lef $(HANDOFF)/simd_array/simd_array.v
	@$(LIBERTY_VIEW_RUN) VIEWS="$(call LIBERTY_VIEWS,$(HANDOFF)/simd_array)" OUT=$(CHECKS_HANDOFF)/liberty_arcs.txt \
	  $(call layout,scripts/liberty_arcs.tcl,$(CHECKS_HANDOFF)/liberty_view.log) || status=1; \
	grep -E '^(PASS|FAIL)' $(CHECKS_HANDOFF)/liberty_view.log || echo "FAIL liberty arcs: no verdict in $(CHECKS_HANDOFF)/liberty_view.log"; \
	exit $${status:-0}

# The slow view with the tables of op_valid's arcs scaled by 1.5
handoff-liberty-bad: $(CHECKS_HANDOFF)/liberty_flat.txt $(HANDOFF)/simd_array/simd_array_ss.lib $(HANDOFF)/simd_array/simd_array_tt.lib \
                     $(HANDOFF)/simd_array/simd_array_ff.lib $(HANDOFF)/simd_array/simd_array.lef $(HANDOFF)/simd_array/simd_array.v
	@mkdir -p $(CHECKS_HANDOFF)/bad_views
	cp $(HANDOFF)/simd_array/simd_array_tt.lib $(HANDOFF)/simd_array/simd_array_ff.lib $(CHECKS_HANDOFF)/bad_views/
	python3 scripts/scale_liberty_pin.py $(HANDOFF)/simd_array/simd_array_ss.lib op_valid 1.5 $(CHECKS_HANDOFF)/bad_views/simd_array_ss.lib
	@if $(LIBERTY_VIEW_RUN) VIEWS="$(call LIBERTY_VIEWS,$(CHECKS_HANDOFF)/bad_views)" OUT=$(CHECKS_HANDOFF)/liberty_arcs_bad.txt \
	    $(call layout,scripts/liberty_arcs.tcl,$(CHECKS_HANDOFF)/liberty_bad.log); then \
	  grep -E '^(PASS|FAIL)' $(CHECKS_HANDOFF)/liberty_bad.log; echo "liberty arcs passed a view with op_valid's arcs scaled"; exit 1; fi
	@grep -E '^FAIL' $(CHECKS_HANDOFF)/liberty_bad.log
	@echo "liberty arcs refused the slow view with op_valid's arcs scaled, as it must"

# The model writer's own views, without the input tables from the timer
# (VIEW_TABLES=writer): the check must refuse them, on axi_rvalid's side arcs
# and on scan_in[23] at its second slew. Not part of make handoff.
WRITER_VIEWS := $(CHECKS_HANDOFF)/writer_views
handoff-liberty-writer: $(TOP_VIEW_INPUTS) $(LP)/lane_pair_ss.lib $(LP)/lane_pair_tt.lib $(LP)/lane_pair_ff.lib \
                        $(CHECKS_HANDOFF)/liberty_flat.txt $(HANDOFF)/simd_array/simd_array.lef $(HANDOFF)/simd_array/simd_array.v
	@mkdir -p $(WRITER_VIEWS)
	for view in slow:ss typical:tt fast:ff; do corner=$${view%:*}; suffix=$${view#*:}; \
	  $(TOP_VIEW_RUN) VIEW_TABLES=writer CORNER=$$corner PARTITION_LIB=$(LP)/lane_pair_$$suffix.lib \
	    OUT=$(WRITER_VIEWS)/simd_array_$$suffix.lib $(call layout,flow/simd_array/views.tcl,$(WRITER_VIEWS)/views_$$suffix.log) || exit 1; \
	  grep -q '^view constraints: the model writer' $(WRITER_VIEWS)/views_$$suffix.log || \
	    { echo "handoff-liberty-writer: the $$corner view was not left as written"; exit 1; }; done
	@if $(LIBERTY_VIEW_RUN) VIEWS="$(call LIBERTY_VIEWS,$(WRITER_VIEWS))" OUT=$(CHECKS_HANDOFF)/liberty_arcs_writer.txt \
	    $(call layout,scripts/liberty_arcs.tcl,$(CHECKS_HANDOFF)/liberty_writer.log); then \
	  grep -E '^(PASS|FAIL)' $(CHECKS_HANDOFF)/liberty_writer.log; echo "liberty arcs passed the model writer's own views"; exit 1; fi
	@grep -E '^FAIL' $(CHECKS_HANDOFF)/liberty_writer.log
	@echo "liberty arcs refused the model writer's own views, as it must"

# Where the slow view departs from the timer on one input port: the model's
# setup arc against the timer's, as built and with the side inputs of the
# worst paths' gates turned off (a probe; it judges nothing)
SIDE_ARCS_PORT := axi_rvalid
handoff-side-arcs: $(HANDOFF_TOP)/6_final.odb $(TOP_SIGNOFF)/parasitics/SS.spef $(LP)/lane_pair_ss.lib scripts/view_side_arcs.tcl $(TOP_SDC)
	@mkdir -p $(CHECKS_HANDOFF)
	TOP_SDC="$(TOP_SDC)" FINAL=$(HANDOFF_TOP)/6_final.odb SPEF=$(TOP_SIGNOFF)/parasitics/SS.spef PARTITION_LIB=$(LP)/lane_pair_ss.lib \
	  PORT=$(SIDE_ARCS_PORT) OUT=$(CHECKS_HANDOFF)/side_arcs $(call layout,scripts/view_side_arcs.tcl,$(CHECKS_HANDOFF)/side_arcs.log)
	@grep -E '^side arcs: [a-z ]+: ' $(CHECKS_HANDOFF)/side_arcs.log

# How far a port's figures depend on the other inputs' slews, at the views'
# largest data slew (a probe; it judges nothing)
SLEW_COUPLING_PS := 316
handoff-slew-coupling: $(HANDOFF_TOP)/6_final.odb $(TOP_SIGNOFF)/parasitics/SS.spef $(HANDOFF_TOP)/views.sdc $(LP)/lane_pair_ss.lib \
                       scripts/view_slew_coupling.tcl
	@mkdir -p $(CHECKS_HANDOFF)
	$(TOP_VIEW_RUN) PARTITION_LIB=$(LP)/lane_pair_ss.lib SLEW=$(SLEW_COUPLING_PS) \
	  $(call layout,scripts/view_slew_coupling.tcl,$(CHECKS_HANDOFF)/slew_coupling.log)
	@grep -E '^slew coupling: ' $(CHECKS_HANDOFF)/slew_coupling.log

# Every view present and checked, then the flat timing reports. The layout's
# final stages are taken as make signoff left them. Their keys hold the
# thread count, and another count would route both levels again, so the
# hand-off stops unless THREADS is the one that built them.
HANDOFF_LAYOUT := $(LP)/6_final.gds $(LP)/6_final.def $(LP)/6_final.v $(LP)/lane_pair.lef $(LP)/lane_pair_ss.lib \
  $(LP)/lane_pair_tt.lib $(LP)/lane_pair_ff.lib $(HANDOFF_TOP)/6_final.odb $(HANDOFF_TOP)/6_final.def $(HANDOFF_TOP)/6_final.v $(HANDOFF_TOP)/6_final.gds

handoff:
	@for file in $(HANDOFF_LAYOUT); do \
	  test -s $$file || { echo "handoff: no $$file; make signoff builds both levels first"; exit 1; }; done
	@for key in $(LP)/6_final.key $(TOP)/6_final.key; do \
	  built=$$(tail -n 1 $$key | awk '{print $$NF}'); \
	  test "$$built" = "$(THREADS)" || { echo "handoff: $$key was built with THREADS=$$built; run make handoff THREADS=$$built"; exit 1; }; done
	@status=0; \
	$(MAKE) handoff-files || status=1; \
	$(MAKE) handoff-abstracts || status=1; \
	$(MAKE) handoff-liberty || status=1; \
	$(MAKE) $(HANDOFF_FLAT_TIMING) || status=1; \
	exit $$status
