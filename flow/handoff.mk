# Hand-off views of both levels, the checks that they must pass, and the top's
# own timing views and abstract. Included by the Makefile after flow/top.mk.

HANDOFF := build/handoff
LP_SIGNOFF := build/signoff/lane_pair
TOP_SIGNOFF := build/signoff/simd_array

.PHONY: top-views

top-views: $(TOP)/simd_array_ss.lib $(TOP)/simd_array_tt.lib $(TOP)/simd_array_ff.lib $(TOP)/simd_array.lef

# The hand-off reads what sign-off judged: its extraction and the constraints
# as it read them.
$(LP_SIGNOFF)/% $(TOP_SIGNOFF)/%:
	@echo "handoff: no $@; make signoff runs the sign-off command at both levels first"; exit 1

# Top views, one corner a session, as for the partition: from the constraints
# without their driving cell, on the sign-off extraction, with the
# partition's view of the same corner. The slow session also writes the LEF
# abstract.
$(TOP)/views.sdc: constraints/simd_array.sdc
	grep -v '^set_driving_cell' $< > $@

TOP_VIEW_INPUTS := $(TOP)/6_final.odb $(TOP_SIGNOFF)/parasitics/SS.spef $(TOP)/views.sdc constraints/simd_array_crossings.sdc \
  flow/simd_array/views.tcl flow/simd_array/settings.tcl flow/simd_array/constraints.tcl $(FLOW_COMMON) flow/handoff.mk
TOP_VIEW_RUN = FINAL=$(TOP)/6_final.odb SPEF=$(TOP_SIGNOFF)/parasitics/SS.spef SDC=$(TOP)/views.sdc

$(TOP)/views_ss.key: $(TOP_VIEW_INPUTS) $(LP)/lane_pair_ss.lib FORCE
	$(call stage_key,$(TOOL_VERSIONS) $(THREADS))

$(TOP)/views_tt.key: $(TOP_VIEW_INPUTS) $(LP)/lane_pair_tt.lib FORCE
	$(call stage_key,$(TOOL_VERSIONS) $(THREADS))

$(TOP)/views_ff.key: $(TOP_VIEW_INPUTS) $(LP)/lane_pair_ff.lib FORCE
	$(call stage_key,$(TOOL_VERSIONS) $(THREADS))

$(TOP)/simd_array_ss.lib $(TOP)/simd_array.lef &: $(TOP)/views_ss.key
	$(call timed,views_ss,$(TOP_VIEW_RUN) CORNER=slow PARTITION_LIB=$(LP)/lane_pair_ss.lib OUT=$(TOP)/simd_array_ss.lib \
	  ABSTRACT=$(TOP)/simd_array.lef $(call layout,flow/simd_array/views.tcl,$(TOP)/views_ss.log))
	@grep '^abstract' $(TOP)/views_ss.log

$(TOP)/simd_array_tt.lib: $(TOP)/views_tt.key
	$(call timed,views_tt,$(TOP_VIEW_RUN) CORNER=typical PARTITION_LIB=$(LP)/lane_pair_tt.lib OUT=$@ \
	  $(call layout,flow/simd_array/views.tcl,$(TOP)/views_tt.log))

$(TOP)/simd_array_ff.lib: $(TOP)/views_ff.key
	$(call timed,views_ff,$(TOP_VIEW_RUN) CORNER=fast PARTITION_LIB=$(LP)/lane_pair_ff.lib OUT=$@ \
	  $(call layout,flow/simd_array/views.tcl,$(TOP)/views_ff.log))
