# Metal-only ECO on the released top (flow/simd_array/metal_eco.tcl): the
# 900 MHz grade starts from release 1.1's ECO top, a speed grade from its
# own final top. The partition's grid shapes past its outline come from its
# final database. Included by the Makefile after flow/eco.mk.

METAL := $(BUILD)/simd_array_metal
METAL_START := $(if $(GRADE),$(BUILD)/simd_array,$(ECO))
METAL_SETTINGS := flow/simd_array/metal_eco_settings.tcl \
  $(if $(GRADE),$(GRADE_SETTINGS)/simd_array/metal_eco_settings.tcl)

.PHONY: edge-shapes metal-layout metal-final metal-signoff metal-flat-timing metal-checks

edge-shapes: $(LP)/edge_shapes.tcl
metal-layout: $(METAL)/6_final.odb
metal-final: $(METAL)/6_final.gds

# partition grid shapes past the outline
$(LP)/edge_shapes.key: $(LP)/6_final.odb flow/lane_pair/edge_shapes.tcl $(FLOW_COMMON) FORCE
	$(call stage_key,$(TOOL_VERSIONS))

$(LP)/edge_shapes.tcl: $(LP)/edge_shapes.key
	FINAL=$(LP)/6_final.odb OUT=$@ $(call layout,flow/lane_pair/edge_shapes.tcl,$(LP)/edge_shapes.log)
	@grep '^edge shapes' $(LP)/edge_shapes.log

# nets at the markers routed again; the netlist must stay the start's
$(METAL)/6_final.key: $(METAL_START)/6_final.odb $(METAL_START)/6_final.v $(LP)/edge_shapes.tcl $(PARTITION_LIB_SS) \
                      $(PARTITION_LIB_FF) $(TOP_SDC) flow/simd_array/metal_eco.tcl $(METAL_SETTINGS) $(TOP_FLOW) \
                      flow/metal_eco.mk FORCE
	$(call stage_key,$(TOOL_VERSIONS) $(ROUTE_THREADS))

$(METAL)/6_final.odb: private override THREADS := $(ROUTE_THREADS)
$(METAL)/6_final.odb: $(METAL)/6_final.key
	$(call timed,metal_eco,START=$(METAL_START)/6_final.odb EDGE_SHAPES=$(LP)/edge_shapes.tcl $(TOP_VIEWS) \
	  OUT=$(METAL)/6_final $(call layout,flow/simd_array/metal_eco.tcl,$(METAL)/6_final.log))
	@grep -E '^metal eco|^figure' $(METAL)/6_final.log
	@cmp -s $(METAL)/6_final.v $(METAL_START)/6_final.v || { echo "metal eco: the netlist differs from the start's"; exit 1; }

$(METAL)/6_final.def $(METAL)/6_final.v: $(METAL)/6_final.odb

$(METAL)/6_final.gds.key: $(METAL)/6_final.def $(PARTITION_GDS) $(PARTITION_LEF) flow/simd_array/stream.py $(KLAYOUT_TECH) \
                          $(sort $(wildcard $(PLATFORM_DIR)/gds/*.gds)) flow/asap7.mk FORCE
	$(call stage_key,$(shell klayout -v 2>/dev/null) $(LEFS))

$(METAL)/6_final.gds: $(METAL)/6_final.gds.key
	$(call timed,stream,klayout -zz -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd def_file=$(METAL)/6_final.def \
	  -rd lefs="$(LEFS) $(abspath $(PARTITION_LEF))" -rd cells="$(sort $(wildcard $(PLATFORM_DIR)/gds/*.gds)) $(PARTITION_GDS)" \
	  -rd black_boxes='fakeram7_.*' -rd partition=lane_pair -rd partitions=8 \
	  -rd top=simd_array -rd out=$@ -r flow/simd_array/stream.py > $(METAL)/6_final_stream.log 2>&1)
	@grep '^stream' $(METAL)/6_final_stream.log

# Sign-off of the mended top, after the partition's own run
METAL_SIGNOFF := build/signoff/simd_array$(GRADE_NAME)_metal

metal-signoff: $(METAL)/6_final.gds
	@test -f $(LP_RUN)/report.json || \
	  { echo "metal-signoff: no $(LP_RUN)/report.json; run the partition's sign-off first"; exit 1; }
	signoff run signoff/simd_array$(GRADE_NAME)_metal.toml -j 8 $(SIGNOFF_ARGS) --out $(METAL_SIGNOFF)

# Flat timing and the project's checks on the mended top, by the base
# targets with its layout and sign-off run in place of the start's
METAL_CHECKS := TOP=$(METAL) CHECKS=$(BUILD)/checks_metal TOP_RUN=$(METAL_SIGNOFF) TOP_SYNTH_NETLIST=$(METAL_START)/1_synth.v \
  SIGNOFF_REPORTS="$(LP_RUN)/report.json $(METAL_SIGNOFF)/report.json" \
  FLAT_RUNS="TOP_RUN=$(METAL_SIGNOFF) PARTITION_RUN=$(LP_RUN)"

metal-flat-timing:
	$(MAKE) top-flat-timing $(METAL_CHECKS)

metal-checks: $(ECO_SRC)/design.json
	$(MAKE) checks $(METAL_CHECKS) TOP_RTL="$(ECO_RTL)"
