# The project's own sign-off checks on the final netlists and reports. Each
# prints PASS or FAIL and its figures, and fails when it cannot run. Each
# NAME-bad target shows the check failing on a small bad input.

CHECKS := $(BUILD)/checks
CELL_MODELS := $(CHECKS)/cells/asap7_cells.v
SRAM_MODEL := rtl/macros/fakeram7_128x64.sv
PARTITION_NETLIST := $(LP)/6_final.v
TOP_FINAL_NETLIST := $(TOP)/6_final.v
TOP_SYNTH_NETLIST := $(TOP)/1_synth.v

.PHONY: checks scan-shift scan-shift-bad reset-x reset-x-bad latency-netlist latency-netlist-bad \
        slvt-share slvt-share-bad ir-split ir-split-bad port-skew port-skew-bad

checks: scan-shift reset-x latency-netlist slvt-share ir-split port-skew

# Cell models from the kit's typical Liberty, with the clock gates and the
# physical cells that Liberty leaves out
$(CELL_MODELS): scripts/cell_models.py $(filter-out $(SRAM_LIB),$(LIBS_TT)) $(CELL_LEFS)
	python3 scripts/cell_models.py $@ $(CELL_LEFS) -- $(filter-out $(SRAM_LIB),$(LIBS_TT))

# Scan shift through every chain of both levels
SCAN_MODELS = CELL_MODELS=$(CELL_MODELS) SRAM_MODEL=$(SRAM_MODEL)

scan-shift: $(CELL_MODELS)
	@status=0; \
	$(SCAN_MODELS) PARTITION_NETLIST=$(PARTITION_NETLIST) bash scripts/scan_shift.sh lane_pair $(CHECKS)/scan || status=1; \
	$(SCAN_MODELS) PARTITION_NETLIST=$(PARTITION_NETLIST) TOP_NETLIST=$(TOP_FINAL_NETLIST) \
	  bash scripts/scan_shift.sh simd_array $(CHECKS)/scan || status=1; \
	exit $$status

# A partition of eight three-flop chains in which one flop of chain 5 has its
# scan enable tied low
scan-shift-bad: $(CELL_MODELS)
	@mkdir -p $(CHECKS)
	@if $(SCAN_MODELS) PARTITION_NETLIST=tests/cases/bad_scan_lane_pair.v \
	    bash scripts/scan_shift.sh lane_pair $(CHECKS)/scan_bad > $(CHECKS)/scan_bad.log 2>&1; then \
	  cat $(CHECKS)/scan_bad.log; echo "scan-shift passed a chain with a flop that does not shift"; exit 1; fi
	@grep -E '^FAIL' $(CHECKS)/scan_bad.log
	@echo "scan-shift refused tests/cases/bad_scan_lane_pair.v, as it must"

# Control outputs known after reset, from an all-X start: the top's RTL and
# the partition's final netlist
reset-x: $(CELL_MODELS)
	@status=0; \
	python3 scripts/reset_x.py simd_array $(CHECKS)/reset_x/simd_array.log $(TOP_RTL) $(SRAM_MODEL) \
	  tb/cells/ICGx2_ASAP7_75t_L.sv || status=1; \
	python3 scripts/reset_x.py lane_pair $(CHECKS)/reset_x/lane_pair.log $(CELL_MODELS) $(SRAM_MODEL) \
	  $(PARTITION_NETLIST) -DRESET_X_PARTITION || status=1; \
	exit $$status

# A partition whose red_valid register holds its value through reset
reset-x-bad: $(CELL_MODELS)
	@mkdir -p $(CHECKS)
	@if python3 scripts/reset_x.py lane_pair $(CHECKS)/reset_x_bad/lane_pair.log $(CELL_MODELS) \
	    tests/cases/bad_reset_lane_pair.v -DRESET_X_PARTITION > $(CHECKS)/reset_x_bad.log 2>&1; then \
	  cat $(CHECKS)/reset_x_bad.log; echo "reset-x passed a red_valid that no reset reaches"; exit 1; fi
	@grep -E '^FAIL' $(CHECKS)/reset_x_bad.log
	@echo "reset-x refused tests/cases/bad_reset_lane_pair.v, as it must"

# Broadcast and reduction latency on the netlists
LATENCY_NETLISTS = TOP_FINAL=$(TOP_FINAL_NETLIST) TOP_SYNTH=$(TOP_SYNTH_NETLIST) PARTITION_NETLIST=$(PARTITION_NETLIST) \
  CELL_MODELS=$(CELL_MODELS) SRAM_MODEL=$(SRAM_MODEL)

latency-netlist: $(CELL_MODELS)
	@$(LATENCY_NETLISTS) OUT=$(CHECKS)/latency bash scripts/latency_netlist.sh

# The same netlists with the odd lanes' decode register read one stage late
latency-netlist-bad: $(CELL_MODELS)
	@mkdir -p $(CHECKS)
	@if $(LATENCY_NETLISTS) OUT=$(CHECKS)/latency_bad NAMES=tests/cases/bad_latency_names.sv \
	    bash scripts/latency_netlist.sh > $(CHECKS)/latency_bad.log 2>&1; then \
	  cat $(CHECKS)/latency_bad.log; echo "latency-netlist passed lanes that decode in different cycles"; exit 1; fi
	@grep -E 'decodes in cycle' $(CHECKS)/latency_bad.log | head -3
	@echo "latency-netlist refused tests/cases/bad_latency_names.sv, as it must"

# SLVT share against the limit, and the partition's utilization
SLVT_LAYOUTS = PARTITION_DEF=$(LP)/6_final.def TOP_DEF=$(TOP)/6_final.def LEFS="$(LEFS)" PARTITION_LEF=$(PARTITION_LEF)

slvt-share:
	@$(SLVT_LAYOUTS) OUT=$(CHECKS)/slvt bash scripts/slvt_share.sh

# A partition layout in which every second logic cell is SLVT
slvt-share-bad:
	@mkdir -p $(CHECKS)
	@if $(SLVT_LAYOUTS) PARTITION_DEF=tests/cases/bad_slvt_lane_pair.def OUT=$(CHECKS)/slvt_bad \
	    bash scripts/slvt_share.sh > $(CHECKS)/slvt_bad.log 2>&1; then \
	  cat $(CHECKS)/slvt_bad.log; echo "slvt-share passed a partition of 50% SLVT cells"; exit 1; fi
	@grep -E '^FAIL slvt-share lane_pair' $(CHECKS)/slvt_bad.log
	@echo "slvt-share refused tests/cases/bad_slvt_lane_pair.def, as it must"

# Static IR drop shared between the levels, from both sign-off reports
SIGNOFF_REPORTS := $(LP_RUN)/report.json $(TOP_RUN)/report.json

ir-split:
	@python3 scripts/ir_split.py $(SIGNOFF_REPORTS)

# A partition drop of 0.71%, over its 0.6% share, with a top drop of 2.35%
ir-split-bad:
	@mkdir -p $(CHECKS)
	@if python3 scripts/ir_split.py tests/cases/bad_ir_split/lane_pair.json tests/cases/bad_ir_split/simd_array.json \
	    > $(CHECKS)/ir_split_bad.log 2>&1; then \
	  cat $(CHECKS)/ir_split_bad.log; echo "ir-split passed a partition drop over its share"; exit 1; fi
	@grep -E '^FAIL' $(CHECKS)/ir_split_bad.log
	@echo "ir-split refused tests/cases/bad_ir_split, as it must"

# Skew at port registers and across the partition boundary, against the
# specification's limit. TOP_RUN names the top's sign-off run.
SKEW_INPUTS = DEF=$(TOP)/6_final.def LEFS="$(LEFS) $(PARTITION_LEF)" LIBS="$(filter-out $(SRAM_LIB),$(LIBS_SS))" \
  PARTITION_LIB=$(LP)/lane_pair_ss.lib PARTITION_FF_LIB=$(LP)/lane_pair_ff.lib SDC="$(SDC_DIR)/simd_array_func.sdc" \
  SPEF=$(TOP_RUN)/parasitics/SS.spef
SKEW_REPORTS = PARTITION_REPORT=$(LP_RUN)/report.json TOP_REPORT=$(TOP_RUN)/report.json

port-skew:
	@$(SKEW_INPUTS) $(SKEW_REPORTS) OUT=$(CHECKS)/skew bash scripts/port_skew.sh

# A partition view without its insertion delay with reports without skew
# figures, then the fast view read in place of the slow one, which puts the
# partitions' registers about 95 ps early against the stations, and then a
# fast view whose red_valid changes 10% earlier, which lowers the limit
# under the measured skew
port-skew-bad:
	@mkdir -p $(CHECKS)
	@if $(SKEW_INPUTS) PARTITION_LIB=tests/cases/bad_skew/lane_pair_ss.lib PARTITION_REPORT=tests/cases/bad_skew/lane_pair.json \
	    TOP_REPORT=tests/cases/bad_skew/simd_array.json OUT=$(CHECKS)/skew_bad bash scripts/port_skew.sh \
	    > $(CHECKS)/skew_bad.log 2>&1; then \
	  cat $(CHECKS)/skew_bad.log; echo "port-skew passed without the skew figures"; exit 1; fi
	@grep -E '^FAIL' $(CHECKS)/skew_bad.log
	@if $(SKEW_INPUTS) PARTITION_LIB=$(LP)/lane_pair_ff.lib $(SKEW_REPORTS) OUT=$(CHECKS)/skew_fast_view \
	    bash scripts/port_skew.sh > $(CHECKS)/skew_fast_view.log 2>&1; then \
	  cat $(CHECKS)/skew_fast_view.log; echo "port-skew passed the fast view read as the slow one"; exit 1; fi
	@grep -E '^FAIL' $(CHECKS)/skew_fast_view.log
	@mkdir -p $(CHECKS)/skew_early_view
	python3 scripts/scale_liberty_pin.py $(LP)/lane_pair_ff.lib red_valid 0.9 $(CHECKS)/skew_early_view/lane_pair_ff.lib
	@if $(SKEW_INPUTS) PARTITION_FF_LIB=$(CHECKS)/skew_early_view/lane_pair_ff.lib $(SKEW_REPORTS) OUT=$(CHECKS)/skew_early_view \
	    bash scripts/port_skew.sh > $(CHECKS)/skew_early_view.log 2>&1; then \
	  cat $(CHECKS)/skew_early_view.log; echo "port-skew passed a fast view whose red_valid changes 10% earlier"; exit 1; fi
	@grep -E '^(boundary skew limit|FAIL)' $(CHECKS)/skew_early_view.log
	@echo "port-skew refused tests/cases/bad_skew, the fast view read as the slow one and an earlier red_valid, as it must"

# Tables of the documents
#
# The bus plan, the integration notes and the pin map take their tables from
# the final build, written into the documents by the targets below. The build
# cannot tell which commit made it, so BUILD_COMMIT must name it (make
# doc-tables BUILD_COMMIT=1e1c134).
BUILD_COMMIT ?=
TOP_SIGNOFF_RUN := $(TOP_RUN)
PARTITION_SIGNOFF_RUN := $(LP_RUN)
BUS_TABLES := $(TOP)/bus_report
LAYER_TABLES := $(TOP)/layer_use
PORT_TABLES := $(TOP)/port_report
doc_note = note=$$(python3 scripts/doc_tables.py note $(TOP)/6_final.def $(TOP_SIGNOFF_RUN)/report.json "$(BUILD_COMMIT)") \
  || { echo "$$note"; exit 1; }

.PHONY: doc-tables pin-map bus-report layer-use bus-plan port-report integration-tables
doc-tables: pin-map bus-plan integration-tables

# Pin map of the final top by interface
pin-map:
	@$(doc_note); \
	LAYOUT=$(TOP)/6_final.def PARTITION_LEF=$(PARTITION_LEF) OUT=doc/pin_map.rst SOURCE_NOTE="$$note" \
	  $(call layout,scripts/pin_map.tcl,$(TOP)/pin_map.log) || { tail -n 3 $(TOP)/pin_map.log; exit 1; }
	@grep '^pin map' $(TOP)/pin_map.log

# Stations, and length and slack of every hop of the long buses. The hops are
# timed on the sign-off run's parasitics where that run took this DEF, else
# on the layout's own extraction.
bus-report:
	@if python3 scripts/doc_tables.py signed $(TOP)/6_final.def $(TOP_SIGNOFF_RUN)/report.json; then \
	  parasitics="SPEF_SLOW=$(TOP_SIGNOFF_RUN)/parasitics/SS.spef SPEF_FAST=$(TOP_SIGNOFF_RUN)/parasitics/FF.spef"; fi; \
	env LAYOUT=$(TOP)/6_final.odb TABLES=$(BUS_TABLES) $$parasitics $(TOP_VIEWS) \
	  $(call layout,flow/simd_array/bus_report.tcl,$(TOP)/bus_report.log) || { tail -n 3 $(TOP)/bus_report.log; exit 1; }
	@grep -E '^(bus|unit)' $(TOP)/bus_report.log

# Routing layers of the long buses, and the share of the M6 and M7 tracks
# over each partition that the top's wires take
layer-use:
	python3 scripts/layer_use.py $(TOP)/6_final.def $(PARTITION_LEF) --tsv $(LAYER_TABLES)

# The bus plan's tables: the two reports above and the latency bench on the
# final netlists
bus-plan: bus-report layer-use latency-netlist
	@$(doc_note); \
	python3 scripts/doc_tables.py bus-plan doc/bus_plan.rst "$$note" $(BUS_TABLES) $(LAYER_TABLES) \
	  $(CHECKS)/latency/latency.log $(TOP_FINAL_NETLIST) $(PARTITION_NETLIST)

# Port timing by interface and the clock pins, on the sign-off run's parasitics
port-report:
	@python3 scripts/doc_tables.py signed $(TOP)/6_final.def $(TOP_SIGNOFF_RUN)/report.json || \
	  { echo "port-report: the sign-off run in $(TOP_SIGNOFF_RUN) did not take $(TOP)/6_final.def"; exit 1; }
	@LAYOUT=$(TOP)/6_final.odb TABLES=$(PORT_TABLES) $(TOP_VIEWS) SDC=$(SDC_DIR)/simd_array_func.sdc \
	  SPEF_SLOW=$(TOP_SIGNOFF_RUN)/parasitics/SS.spef SPEF_FAST=$(TOP_SIGNOFF_RUN)/parasitics/FF.spef \
	  $(call layout,flow/simd_array/port_report.tcl,$(TOP)/port_report.log) || { tail -n 3 $(TOP)/port_report.log; exit 1; }
	@grep -E '^(port|clock pin)' $(TOP)/port_report.log

# The integration notes' tables: sign-off reports of both levels, port
# timing, flat timing and the scan chains
integration-tables: port-report top-flat-timing scan-shift
	@$(doc_note); \
	python3 scripts/doc_tables.py integration doc/integration.rst "$$note" $(TOP_SIGNOFF_RUN)/report.json \
	  $(PARTITION_SIGNOFF_RUN)/report.json signoff/simd_array$(GRADE_NAME).toml $(PORT_TABLES) \
	  $(TOP)/flat_timing_func.log $(TOP)/flat_timing_shift.log $(CHECKS)/scan/simd_array_chains.log \
	  $(CHECKS)/scan/shift_simd_array.log

# The table of every saved drc draw (runs/drc_windows/draws.rst), from the
# saved lists of runs/drc_windows/
.PHONY: drc-draws-table
drc-draws-table:
	@{ echo ".. Generated by 'make drc-draws-table' (scripts/drc_windows.py --table runs/drc_windows/*.txt); do not edit."; \
	  echo; echo "drc draws"; echo "========="; echo; \
	  echo "Each row is one finished drc run of a layout, as saved in its list: the"; \
	  echo "windows it drew, how many no earlier run of that layout had drawn, its"; \
	  echo "markers and the drc check's seconds. A run folder is CHECKOUT:NAME under"; \
	  echo "that checkout's build folder."; echo; \
	  $(PYTHON_EXE) scripts/drc_windows.py --table $(sort $(wildcard runs/drc_windows/*.txt)); } > runs/drc_windows/draws.rst.new
	@mv runs/drc_windows/draws.rst.new runs/drc_windows/draws.rst
	@echo "drc draws: runs/drc_windows/draws.rst"
