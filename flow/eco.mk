# Release 1.1 ECO on the routed top: the patched copy of the sources, its
# synthesis, the changed cones copied into release 1.0.3's final database,
# the final views and GDS, sign-off and the project's checks on the ECO top.
# Included by the Makefile after flow/top.mk and flow/checks.mk.

ECO := build/simd_array_eco
ECO_SRC := $(ECO)/src
ECO_PATCH := eco/wait_count.patch
ECO_SIGNOFF := build/signoff/simd_array_eco
ECO_SOURCES := design.json $(sort $(shell find rtl tb tests designs -type f))

.PHONY: eco-source eco-synth eco-layout eco-final eco-frozen eco-signoff eco-checks eco-flat-timing eco-unit

eco-source: $(ECO_SRC)/design.json
eco-synth: $(ECO)/1_synth.v
eco-layout: $(ECO)/5_eco.odb
eco-final: $(ECO)/6_final.gds

# Patched copy: the release's RTL, bench and tests with the patch applied.
# The patch must apply exactly, with no offset or fuzz.
$(ECO)/source.key: $(ECO_PATCH) $(ECO_SOURCES) FORCE
	$(call stage_key,)

$(ECO_SRC)/design.json: $(ECO)/source.key
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb tests designs design.json $(ECO_SRC)/
	patch -p1 --batch --forward --fuzz=0 -d $(ECO_SRC) -i $(abspath $(ECO_PATCH)) > $(ECO)/patch.log
	@if grep -E 'offset|fuzz|FAILED|reject' $(ECO)/patch.log; then echo "eco: the patch did not apply exactly"; exit 1; fi
	@grep -c '^patching file' $(ECO)/patch.log | xargs printf 'eco: patch applied to %s files\n'

ECO_RTL = $(if $(wildcard $(ECO_SRC)/design.json),$(call json_files,$(ECO_SRC)/design.json))

# Synthesis of the patched top, with the release's script and constraints
$(ECO)/1_synth.key: $(ECO_SRC)/design.json constraints/simd_array.sdc constraints/simd_array_crossings.sdc tools/synth.tcl \
                    flow/asap7.mk tools/tools.mk FORCE
	$(call stage_key,$(TOOL_VERSIONS) $(DONT_USE) $(shell cat $(ECO_RTL) 2>/dev/null | sha256sum))

$(ECO)/1_synth.v: $(ECO)/1_synth.key
	$(call timed,synth,TOP=simd_array OUT=$(ECO)/1_synth SDC=constraints/simd_array.sdc RTL="$(ECO_RTL)" BLACKBOX=lane_pair \
	  $(call synthesize,$(ECO)/1_synth.log))

# Changed registers and their cones, against the release's synthesis
# Changed registers and their cones, against the release's final netlist
ECO_REGISTERS := eco/wait_count.registers

$(ECO)/cones.key: $(TOP)/6_final.v $(ECO)/1_synth.v $(PARTITION_LIB_SS) $(ECO_REGISTERS) scripts/eco_cones.py FORCE
	$(call stage_key,$(LIBS_SS))

$(ECO)/cones.tcl: $(ECO)/cones.key
	python3 scripts/eco_cones.py $(TOP)/6_final.v $(ECO)/1_synth.v --liberty $(LIBS_SS) $(PARTITION_LIB_SS) \
	  --changed $(ECO_REGISTERS) --skip-port "scan_out" --out $@ > $(ECO)/cones.log
	@head -n 1 $(ECO)/cones.log

# The ECO on the release's final database
$(ECO)/5_eco.key: $(TOP)/6_final.odb $(ECO)/cones.tcl $(PARTITION_LIB_SS) $(PARTITION_LIB_FF) $(TOP_SDC) \
                  flow/simd_array/functional_eco.tcl flow/scan_swap.tcl flow/scan_stitch.tcl flow/simd_array/regions.tcl \
                  flow/simd_array/report.tcl $(TOP_FLOW) flow/eco.mk FORCE
	$(call stage_key,$(TOOL_VERSIONS) $(ROUTE_THREADS))

$(ECO)/5_eco.odb: private override THREADS := $(ROUTE_THREADS)
$(ECO)/5_eco.odb: $(ECO)/5_eco.key
	$(call timed,eco,START=$(TOP)/6_final.odb CONES=$(ECO)/cones.tcl $(TOP_VIEWS) OUT=$(ECO)/5_eco \
	  $(call layout,flow/simd_array/functional_eco.tcl,$(ECO)/5_eco.log))
	@grep -E '^eco: [0-9]|^figure' $(ECO)/5_eco.log

# Final views and GDS, as the base flow makes them, with the release's
# partition GDS
$(ECO)/6_final.key: $(ECO)/5_eco.odb $(PARTITION_GDS) flow/simd_array/final.tcl flow/simd_array/stream.py $(TOP_FLOW) FORCE
	$(call stage_key,$(TOOL_VERSIONS) $(THREADS))

$(ECO)/6_final.odb: $(ECO)/6_final.key
	$(call timed,final,ROUTED=$(ECO)/5_eco.odb OUT=$(ECO)/6_final \
	  $(call layout,flow/simd_array/final.tcl,$(ECO)/6_final.log))

$(ECO)/6_final.def $(ECO)/6_final.v: $(ECO)/6_final.odb

$(ECO)/6_final.gds.key: $(ECO)/6_final.def $(PARTITION_GDS) $(PARTITION_LEF) flow/simd_array/stream.py $(KLAYOUT_TECH) \
                        $(sort $(wildcard $(PLATFORM_DIR)/gds/*.gds)) flow/asap7.mk FORCE
	$(call stage_key,$(shell klayout -v 2>/dev/null) $(LEFS))

$(ECO)/6_final.gds: $(ECO)/6_final.gds.key
	$(call timed,stream,klayout -zz -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd def_file=$(ECO)/6_final.def \
	  -rd lefs="$(LEFS) $(abspath $(PARTITION_LEF))" -rd cells="$(sort $(wildcard $(PLATFORM_DIR)/gds/*.gds)) $(PARTITION_GDS)" \
	  -rd black_boxes='fakeram7_.*' -rd partition=lane_pair -rd partitions=8 \
	  -rd top=simd_array -rd out=$@ -r flow/simd_array/stream.py > $(ECO)/6_final_stream.log 2>&1)
	@grep '^stream' $(ECO)/6_final_stream.log

# The except list of the ECO's [frozen] table, from the ECO stage's record;
# the configuration is committed after this has rewritten it
eco-frozen: $(ECO)/5_eco.odb
	python3 scripts/eco_frozen.py $(ECO)/5_eco_changes.txt signoff/simd_array_eco.toml

# Sign-off of the ECO top, after the partition's own run
eco-signoff: $(ECO)/6_final.gds
	@test -f build/signoff/lane_pair/report.json || \
	  { echo "eco-signoff: no build/signoff/lane_pair/report.json; run the partition's sign-off first"; exit 1; }
	signoff run signoff/simd_array_eco.toml -j 8 $(SIGNOFF_ARGS) --out $(ECO_SIGNOFF)

# Flat timing and the project's checks on the ECO top, by the base targets
# with the ECO's netlists, layout and sign-off run in place of the release's
ECO_CHECKS := TOP=$(ECO) CHECKS=build/checks_eco TOP_RUN=$(ECO_SIGNOFF) TOP_SYNTH_NETLIST=$(ECO)/1_synth.v \
  SIGNOFF_REPORTS="build/signoff/lane_pair/report.json $(ECO_SIGNOFF)/report.json" \
  FLAT_RUNS="TOP_RUN=$(ECO_SIGNOFF) PARTITION_RUN=build/signoff/lane_pair"

eco-flat-timing:
	$(MAKE) top-flat-timing $(ECO_CHECKS)

eco-checks: $(ECO_SRC)/design.json
	$(MAKE) checks $(ECO_CHECKS) TOP_RTL="$(ECO_RTL)"

# The unit tests that the patch extends, on the patched copy
eco-unit: eco-source
	BUILD_DIR=$(abspath build/unit/eco_ctrl) bash $(ECO_SRC)/tests/unit/ctrl/run.sh
