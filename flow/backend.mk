# lane_pair back end: clock tree, routing, final database, GDS and hand-off views

ROUTE_THREADS := 8
LP_BACKEND := $(LP_SETTINGS) flow/lane_pair/backend_settings.tcl $(if $(GRADE),$(GRADE_SETTINGS)/lane_pair/backend_settings.tcl) flow/lane_pair/stage_common.tcl $(FLOW_COMMON)
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
KIT_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: cts global_route route final gds views image-final

cts: $(LP)/4_cts.odb
global_route: $(LP)/5_1_grt.odb
route: $(LP)/5_2_route.odb
final: $(LP)/6_final.odb
gds: $(LP)/6_final.gds
views: $(LP)/lane_pair_ss.lib $(LP)/lane_pair_tt.lib $(LP)/lane_pair_ff.lib $(LP)/lane_pair.lef
image-final: $(LP)/6_final.png

# Clock tree, with setup and hold repair against it
$(LP)/4_cts.key: $(LP)/3_place.odb $(LP_SDC_FILES) flow/lane_pair/cts.tcl $(LP_BACKEND) FORCE
	$(call stage_key,$(TOOL_VERSIONS) $(THREADS))

$(LP)/4_cts.odb: $(LP)/4_cts.key
	$(call timed,cts,PLACED=$(LP)/3_place.odb SDC=$(LP_SDC) OUT=$(LP)/4_cts \
	  $(call layout,flow/lane_pair/cts.tcl,$(LP)/4_cts.log))
	@grep '^figure' $(LP)/4_cts.log

# Global routing, with repair on the routes
$(LP)/5_1_grt.key: $(LP)/4_cts.odb $(LP_SDC_FILES) flow/lane_pair/global_route.tcl $(LP_BACKEND) FORCE
	$(call stage_key,$(TOOL_VERSIONS) $(THREADS))

$(LP)/5_1_grt.odb: $(LP)/5_1_grt.key
	$(call timed,global_route,CTS=$(LP)/4_cts.odb SDC=$(LP_SDC) OUT=$(LP)/5_1_grt \
	  $(call layout,flow/lane_pair/global_route.tcl,$(LP)/5_1_grt.log))
	@grep -E '^figure|$(ROUTE_CAPACITY_MESSAGE)' $(LP)/5_1_grt.log

# Detailed routing and repair on extracted wires
$(LP)/5_2_route.key: $(LP)/5_1_grt.odb $(LP_SDC_FILES) flow/lane_pair/route.tcl $(LP_BACKEND) FORCE
	$(call stage_key,$(TOOL_VERSIONS) $(ROUTE_THREADS))

$(LP)/5_2_route.odb: private override THREADS := $(ROUTE_THREADS)
$(LP)/5_2_route.odb: $(LP)/5_2_route.key
	$(call timed,route,GLOBAL_ROUTE=$(LP)/5_1_grt.odb SDC=$(LP_SDC) OUT=$(LP)/5_2_route \
	  $(call layout,flow/lane_pair/route.tcl,$(LP)/5_2_route.log))
	@grep -E '$(ROUTE_REPAIR_MESSAGES)' $(LP)/5_2_route.log

# Fill, hand-off netlist and parasitics, timing at both corners
$(LP)/6_final.key: $(LP)/5_2_route.odb $(LP_SDC_FILES) flow/lane_pair/final.tcl $(LP_BACKEND) FORCE
	$(call stage_key,$(TOOL_VERSIONS) $(THREADS))

$(LP)/6_final.odb: $(LP)/6_final.key
	$(call timed,final,ROUTED=$(LP)/5_2_route.odb SDC=$(LP_SDC) OUT=$(LP)/6_final \
	  $(call layout,flow/lane_pair/final.tcl,$(LP)/6_final.log))
	@grep '^figure' $(LP)/6_final.log

$(LP)/6_final.def $(LP)/6_final.v $(LP)/6_final.spef $(LP)/6_final.sdc: $(LP)/6_final.odb

# GDS: the kit's cell layouts as instances; the SRAM has no layout in the kit
# and stays a box
$(LP)/6_final.gds.key: $(LP)/6_final.def flow/lane_pair/stream.py $(KLAYOUT_TECH) $(KIT_GDS) flow/asap7.mk FORCE
	$(call stage_key,$(shell klayout -v 2>/dev/null) $(LEFS))

$(LP)/6_final.gds: $(LP)/6_final.gds.key
	$(call timed,gds,klayout -zz -rd tech=$(KLAYOUT_TECH) -rd def_file=$(LP)/6_final.def -rd lefs="$(LEFS)" \
	  -rd cells="$(KIT_GDS)" -rd black_boxes='fakeram7_.*' -rd top=lane_pair -rd out=$@ \
	  -r flow/lane_pair/stream.py > $(LP)/6_final_gds.log 2>&1)
	@grep '^stream' $(LP)/6_final_gds.log

# Timing views, one corner a session, from the constraints without their
# driving cell, which the model would add to every arc. The typical view
# serves the top's power and clock slew. The slow session also writes the LEF
# abstract, with its obstructions clipped to the outline, as the top reads it.
$(LP)/views.sdc: $(LP_SDC)
	grep -v '^set_driving_cell' $< > $@

$(LP)/views_ss.key $(LP)/views_tt.key $(LP)/views_ff.key: $(LP)/views_%.key: $(LP)/6_final.odb $(LP)/6_final.spef $(LP)/views.sdc \
                                                          flow/lane_pair/views.tcl $(LP_BACKEND) FORCE
	$(call stage_key,$(TOOL_VERSIONS) $(THREADS))

$(LP)/lane_pair_ss.lib $(LP)/lane_pair.lef &: $(LP)/views_ss.key
	$(call timed,views_ss,FINAL=$(LP)/6_final.odb SPEF=$(LP)/6_final.spef SDC=$(LP)/views.sdc CORNER=slow \
	  OUT=$(LP)/lane_pair_ss.lib ABSTRACT=$(LP)/lane_pair.lef $(call layout,flow/lane_pair/views.tcl,$(LP)/views_ss.log))
	@grep '^abstract' $(LP)/views_ss.log

$(LP)/lane_pair_tt.lib: $(LP)/views_tt.key
	$(call timed,views_tt,FINAL=$(LP)/6_final.odb SPEF=$(LP)/6_final.spef SDC=$(LP)/views.sdc CORNER=typical \
	  OUT=$@ $(call layout,flow/lane_pair/views.tcl,$(LP)/views_tt.log))

$(LP)/lane_pair_ff.lib: $(LP)/views_ff.key
	$(call timed,views_ff,FINAL=$(LP)/6_final.odb SPEF=$(LP)/6_final.spef SDC=$(LP)/views.sdc CORNER=fast \
	  OUT=$@ $(call layout,flow/lane_pair/views.tcl,$(LP)/views_ff.log))

# Picture of the routed partition
$(LP)/6_final.png: $(LP)/6_final.def flow/image.tcl
	DEF=$< IMAGE=$@ IMAGE_RESOLUTION=0.08 QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/image.tcl > $(LP)/6_final_image.log 2>&1
