# simd_array layout: floorplan, power grid, placement, clock tree, routing,
# final views, sign-off and flat timing. Included by the Makefile after
# flow/asap7.mk and tools/tools.mk.

TOP_FLOW := $(TOP_SETTINGS) flow/simd_array/constraints.tcl $(FLOW_COMMON) flow/top.mk
PARTITION_LEF := $(LP)/lane_pair.lef
PARTITION_GDS := $(LP)/6_final.gds

# The partition's timing views are inputs of every stage from the floorplan
# on, so a top built in one make call from a clean checkout is timed as one
# built after the partition.
PARTITION_LIB_SS := $(LP)/lane_pair_ss.lib
PARTITION_LIB_FF := $(LP)/lane_pair_ff.lib
TOP_VIEWS = PARTITION_LEF=$(PARTITION_LEF) PARTITION_LIB="$(PARTITION_LIB_SS)" PARTITION_LIB_FF="$(PARTITION_LIB_FF)" \
  SDC=$(TOP_SYNTH_SDC)

# Detailed routing is the one stage that runs on 8 threads. A THREADS
# argument to make leaves it, so that its key and its run agree; a
# ROUTE_THREADS argument moves it.
ROUTE_THREADS := 8

.PHONY: top-floorplan top-place top-cts top-route top-eco top-final top-image top-picture top-bumps top-bumps-bad partition-supply top-signoff top-flat-timing \
        top-flat-timing-bad eco-delay-cell-test

top-floorplan: $(TOP)/2_pdn.odb
top-place: $(TOP)/3_place.odb
top-cts: $(TOP)/4_cts.odb
top-route: $(TOP)/5_route.odb
top-eco: $(TOP)/5_eco.odb
top-final: $(TOP)/6_final.gds

# floorplan: L outline, partition sites, regions, pins, ties, scan swap
$(TOP)/2_floorplan.key: $(TOP)/1_synth.v $(PARTITION_LEF) $(PARTITION_LIB_SS) $(TOP_SDC) flow/simd_array/floorplan.tcl \
                        flow/scan_swap.tcl $(TOP_FLOW) FORCE
	$(call stage_key,$(TOOL_VERSIONS) $(THREADS))

$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.key
	$(call timed,floorplan,NETLIST=$(TOP)/1_synth.v $(TOP_VIEWS) OUT=$(TOP)/2_floorplan \
	  $(call layout,flow/simd_array/floorplan.tcl,$(TOP)/2_floorplan.log))

# power grid: rails, M5 straps, M8/M9 mesh onto the partitions
$(TOP)/2_pdn.key: $(TOP)/2_floorplan.odb flow/simd_array/pdn.tcl $(TOP_FLOW) FORCE
	$(call stage_key,$(TOOL_VERSIONS) $(THREADS))

$(TOP)/2_pdn.odb: $(TOP)/2_pdn.key
	$(call timed,pdn,FLOORPLAN=$(TOP)/2_floorplan.odb OUT=$(TOP)/2_pdn \
	  $(call layout,flow/simd_array/pdn.tcl,$(TOP)/2_pdn.log))

# placement: global placement, scan chains, repair, legal placement
$(TOP)/3_place.key: $(TOP)/2_pdn.odb $(PARTITION_LIB_SS) $(TOP_SDC) flow/simd_array/place.tcl flow/simd_array/report.tcl \
                    flow/scan_stitch.tcl $(TOP_FLOW) FORCE
	$(call stage_key,$(TOOL_VERSIONS) $(THREADS))

$(TOP)/3_place.odb: $(TOP)/3_place.key
	$(call timed,place,GRID=$(TOP)/2_pdn.odb $(TOP_VIEWS) OUT=$(TOP)/3_place \
	  $(call layout,flow/simd_array/place.tcl,$(TOP)/3_place.log))
	@grep '^figure' $(TOP)/3_place.log

# clock tree and timing repair at both corners
$(TOP)/4_cts.key: $(TOP)/3_place.odb $(PARTITION_LIB_SS) $(PARTITION_LIB_FF) $(TOP_SDC) flow/simd_array/cts.tcl \
                  flow/simd_array/insertion.tcl flow/simd_array/regions.tcl flow/simd_array/report.tcl $(TOP_FLOW) FORCE
	$(call stage_key,$(TOOL_VERSIONS) $(THREADS))

$(TOP)/4_cts.odb: $(TOP)/4_cts.key
	$(call timed,cts,PLACED=$(TOP)/3_place.odb $(TOP_VIEWS) OUT=$(TOP)/4_cts \
	  $(call layout,flow/simd_array/cts.tcl,$(TOP)/4_cts.log))
	@grep '^figure' $(TOP)/4_cts.log

# partition grid shapes past the outline, which the routing stages block
EDGE_SHAPES := $(LP)/edge_shapes.tcl
EDGE_FLOW := $(EDGE_SHAPES) flow/simd_array/edge_obstructions.tcl

.PHONY: edge-shapes
edge-shapes: $(EDGE_SHAPES)

$(LP)/edge_shapes.key: $(LP)/6_final.odb flow/lane_pair/edge_shapes.tcl $(FLOW_COMMON) FORCE
	$(call stage_key,$(TOOL_VERSIONS))

$(EDGE_SHAPES): $(LP)/edge_shapes.key
	FINAL=$(LP)/6_final.odb OUT=$@ $(call layout,flow/lane_pair/edge_shapes.tcl,$(LP)/edge_shapes.log)
	@grep '^edge shapes' $(LP)/edge_shapes.log

# global and detailed routing
$(TOP)/5_route.key: $(TOP)/4_cts.odb $(PARTITION_LIB_SS) $(PARTITION_LIB_FF) $(TOP_SDC) flow/simd_array/route.tcl \
                    flow/simd_array/regions.tcl flow/simd_array/report.tcl $(EDGE_FLOW) $(TOP_FLOW) FORCE
	$(call stage_key,$(TOOL_VERSIONS) $(ROUTE_THREADS))

$(TOP)/5_route.odb: private override THREADS := $(ROUTE_THREADS)
$(TOP)/5_route.odb: $(TOP)/5_route.key
	$(call timed,route,TREE=$(TOP)/4_cts.odb EDGE_SHAPES=$(EDGE_SHAPES) $(TOP_VIEWS) OUT=$(TOP)/5_route \
	  $(call layout,flow/simd_array/route.tcl,$(TOP)/5_route.log))
	@grep '^figure' $(TOP)/5_route.log

# ECO on the routed database: stations and nodes clocked level with their
# partitions, slew, setup and hold repair; their nets routed again
$(TOP)/5_eco.key: $(TOP)/5_route.odb $(PARTITION_LIB_SS) $(PARTITION_LIB_FF) $(TOP_SDC) flow/simd_array/eco.tcl \
                  flow/simd_array/regions.tcl flow/simd_array/report.tcl flow/simd_array/insertion.tcl \
                  $(EDGE_FLOW) $(TOP_FLOW) FORCE
	$(call stage_key,$(TOOL_VERSIONS) $(ROUTE_THREADS))

$(TOP)/5_eco.odb: private override THREADS := $(ROUTE_THREADS)
$(TOP)/5_eco.odb: $(TOP)/5_eco.key
	$(call timed,eco,ROUTED=$(TOP)/5_route.odb EDGE_SHAPES=$(EDGE_SHAPES) $(TOP_VIEWS) OUT=$(TOP)/5_eco \
	  $(call layout,flow/simd_array/eco.tcl,$(TOP)/5_eco.log))
	@grep -E '^eco: [0-9]|^figure' $(TOP)/5_eco.log

# The ECO's delay-cell branch on the routed top, with the slew target cut so
# that it runs: the stage must buffer at least one delay cell and route every
# net it touched again without a marker. Not a stage of the flow; it writes
# build/tests/eco_delay_cell/ only.
ECO_TEST_SLEW_PS := 100
ECO_TEST := build/tests/eco_delay_cell
eco-delay-cell-test: private override THREADS := $(ROUTE_THREADS)
eco-delay-cell-test: $(TOP)/5_route.odb $(EDGE_SHAPES)
	@mkdir -p $(ECO_TEST)
	ECO_SLEW_TARGET=$(ECO_TEST_SLEW_PS) ROUTED=$(TOP)/5_route.odb EDGE_SHAPES=$(EDGE_SHAPES) $(TOP_VIEWS) OUT=$(ECO_TEST)/5_eco \
	  $(call layout,flow/simd_array/eco.tcl,$(ECO_TEST)/5_eco.log) || { echo "FAIL eco delay cells: the stage stopped"; exit 1; }
	@grep -E '^eco: [0-9]|drives its wire through|^figure router_violations' $(ECO_TEST)/5_eco.log
	@grep -q 'drives its wire through' $(ECO_TEST)/5_eco.log || \
	  { echo "FAIL eco delay cells: no delay cell was buffered at $(ECO_TEST_SLEW_PS) ps"; exit 1; }
	@grep -q '^figure router_violations 0$$' $(ECO_TEST)/5_eco.log || \
	  { echo "FAIL eco delay cells: the router left markers"; exit 1; }
	@echo "PASS eco delay cells: buffered and routed without a marker at $(ECO_TEST_SLEW_PS) ps"

# final views: fill, DEF, netlist, and the GDS with the partition's merged in
$(TOP)/6_final.key: $(TOP)/5_eco.odb $(PARTITION_GDS) flow/simd_array/final.tcl flow/simd_array/stream.py $(TOP_FLOW) FORCE
	$(call stage_key,$(TOOL_VERSIONS) $(THREADS))

$(TOP)/6_final.odb: $(TOP)/6_final.key
	$(call timed,final,ROUTED=$(TOP)/5_eco.odb OUT=$(TOP)/6_final \
	  $(call layout,flow/simd_array/final.tcl,$(TOP)/6_final.log))

$(TOP)/6_final.def $(TOP)/6_final.v: $(TOP)/6_final.odb

$(TOP)/6_final.gds.key: $(TOP)/6_final.def $(PARTITION_GDS) $(PARTITION_LEF) flow/simd_array/stream.py $(KLAYOUT_TECH) \
                        $(sort $(wildcard $(PLATFORM_DIR)/gds/*.gds)) flow/asap7.mk FORCE
	$(call stage_key,$(shell klayout -v 2>/dev/null) $(LEFS))

$(TOP)/6_final.gds: $(TOP)/6_final.gds.key
	$(call timed,stream,klayout -zz -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd def_file=$(TOP)/6_final.def \
	  -rd lefs="$(LEFS) $(abspath $(PARTITION_LEF))" -rd cells="$(sort $(wildcard $(PLATFORM_DIR)/gds/*.gds)) $(PARTITION_GDS)" \
	  -rd black_boxes='fakeram7_.*' -rd partition=lane_pair -rd partitions=8 \
	  -rd top=simd_array -rd out=$@ -r flow/simd_array/stream.py > $(TOP)/6_final_stream.log 2>&1)
	@grep '^stream' $(TOP)/6_final_stream.log

# Pictures of the floorplan with its grid hidden, and of the placement
top-image: $(TOP)/2_floorplan.png $(TOP)/3_place.png
$(TOP)/%.png: $(TOP)/%.def flow/image.tcl
	DEF=$< LEFS="$(LEFS) $(PARTITION_LEF)" IMAGE=$@ IMAGE_RESOLUTION=0.3 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/image.tcl > $(TOP)/$*_image.log 2>&1

# Picture of the whole routed L for the documents, about 800 pixels wide
top-picture: doc/images/simd_array.png
doc/images/simd_array.png: $(TOP)/6_final.def $(PARTITION_LEF) flow/image.tcl
	@mkdir -p $(@D)
	DEF=$< LEFS="$(LEFS) $(PARTITION_LEF)" IMAGE=$@ IMAGE_RESOLUTION=0.66 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/image.tcl > $(TOP)/6_final_image.log 2>&1

$(TOP)/2_floorplan.def: $(TOP)/2_floorplan.odb
$(TOP)/2_pdn.def: $(TOP)/2_pdn.odb
$(TOP)/3_place.def $(TOP)/3_place.v: $(TOP)/3_place.odb

# Bump map for the drop analysis, written from the grid as signoff's [power]
# table, which replaces the generated end of the tops' shared configuration.
# The bump step checks the map's spacing and stops on a fault.
BUMP_CONFIG := signoff/simd_array_common.toml
BUMP_MARKER := ^\# Bump map, generated by

top-bumps: $(TOP)/power_sources.toml
	sed '/$(BUMP_MARKER)/,$$d' $(BUMP_CONFIG) > $(TOP)/common.toml
	cat $< >> $(TOP)/common.toml
	mv $(TOP)/common.toml $(BUMP_CONFIG)
	@grep -E '^(PASS|FAIL) bump-spacing|^bumps:' $(TOP)/bumps.log

$(TOP)/power_sources.toml: $(TOP)/2_pdn.odb $(LP)/2_floorplan.def flow/simd_array/bumps.tcl flow/simd_array/check_bumps.tcl \
                           $(TOP_SETTINGS)
	GRID=$< PARTITION_DEF=$(LP)/2_floorplan.def OUT=$@ TABLE=$(TOP)/bumps.tsv \
	  $(call layout,flow/simd_array/bumps.tcl,$(TOP)/bumps.log) || { grep -E '^FAIL' $(TOP)/bumps.log; exit 1; }

# The spacing check seen failing on release 1.0.3's bumps at u_part4's west
# SRAM column, where a column's VDD pad overlaps a VSS grid pad
top-bumps-bad:
	@mkdir -p build/tests
	@if tclsh flow/simd_array/check_bumps.tcl tests/cases/bad_bumps.tsv > build/tests/bad_bumps.log 2>&1; then \
	  cat build/tests/bad_bumps.log; echo "the bump check passed pads of VDD and VSS that overlap"; exit 1; fi
	@grep -E '^FAIL' build/tests/bad_bumps.log
	@echo "the bump check refused tests/cases/bad_bumps.tsv, as it must"

# Supply points of the partition's own drop analysis, where the top's stacks
# land on its M5 straps: one table for each row of the array, which the
# partition's sign-off configuration includes
PARTITION_SUPPLY := signoff/lane_pair$(GRADE_NAME)_supply

partition-supply: $(TOP)/2_pdn.odb flow/simd_array/partition_supply.tcl $(TOP_SETTINGS)
	GRID=$< OUT=$(PARTITION_SUPPLY) $(call layout,flow/simd_array/partition_supply.tcl,$(TOP)/partition_supply.log) || \
	  { tail -n 3 $(TOP)/partition_supply.log; exit 1; }
	@grep '^partition supply' $(TOP)/partition_supply.log

# The partition's own sign-off run comes first: its power is what the top's
# drop analysis puts on each partition.
top-signoff: $(TOP)/6_final.gds $(LP)/lane_pair_tt.lib
	@test -f $(LP_RUN)/report.json || \
	  { echo "top-signoff: no $(LP_RUN)/report.json; run the partition's sign-off first"; exit 1; }
	signoff run signoff/simd_array$(GRADE_NAME).toml -j 8 $(SIGNOFF_ARGS) --out $(TOP_RUN)

# Flat timing of the top and its eight partitions from both levels' sign-off
# runs, in each mode. The second target shows it failing on a bad input: the
# functional SDC with the core clock cut from 1111 to 700 ps.
FLAT_RUNS := TOP_RUN=$(TOP_RUN) PARTITION_RUN=$(LP_RUN)
FLAT_REPORTS := build/handoff$(if $(GRADE),/$(GRADE))/simd_array

top-flat-timing:
	@mkdir -p $(TOP)
	for mode in func shift; do \
	  $(FLAT_RUNS) MODE=$$mode MODE_SDC=$(SDC_DIR)/simd_array_$$mode.sdc FLAT_REPORTS=$(FLAT_REPORTS) \
	    $(call layout,flow/simd_array/flat_timing.tcl,$(TOP)/flat_timing_$$mode.log) || status=1; \
	  grep -E '^flat' $(TOP)/flat_timing_$$mode.log; \
	done; exit $${status:-0}

top-flat-timing-bad:
	@mkdir -p $(TOP)/flat_bad
	sed 's/-period 1111/-period 700/' constraints/simd_array.sdc > $(TOP)/flat_bad/simd_array.sdc
	sed 's|constraints/simd_array.sdc|$(TOP)/flat_bad/simd_array.sdc|' constraints/simd_array_func.sdc > $(TOP)/flat_bad/simd_array_func.sdc
	@if $(FLAT_RUNS) MODE=func MODE_SDC=$(TOP)/flat_bad/simd_array_func.sdc FLAT_REPORTS=$(TOP)/flat_bad \
	    $(call layout,flow/simd_array/flat_timing.tcl,$(TOP)/flat_timing_bad.log); then \
	  echo "flat timing passed a core clock cut to 700 ps"; exit 1; fi
	@grep -E '^flat' $(TOP)/flat_timing_bad.log
